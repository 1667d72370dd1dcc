include = ["signoff/emt_bank.limits.toml", "signoff/emt_bank_common.toml"]
design = "designs/emt_bank.json"

[files]
synth = "build/emt_bank/synth.v"
def = "build/emt_bank/final.def"
gds = "build/emt_bank/final.gds"
