# The feed points of the static IR analysis, generated from the floorplan's bumps
include = ["signoff/emt_top.limits.toml", "signoff/emt_top.power.toml", "signoff/emt_top_common.toml"]
design = "design.json"

[files]
synth = "build/emt_top/synth.v"
def = "build/emt_top/final.def"
gds = "build/emt_top/final.gds"

[[macro]]
name = "emt_bank"
lef = "build/emt_bank/views/emt_bank.lef"
gds = "build/emt_bank/final.gds"
lib = { slow = "build/emt_bank/views/emt_bank_SS.lib", typical = "build/emt_bank/views/emt_bank_TT.lib", fast = "build/emt_bank/views/emt_bank_FF.lib" }
