# Release 1.2 at the top: the base's final layout with CONTROL, its synchronizer and the result
# mask made in metal on its spare cells, over the changed bank. The bench, model and RTL are the
# patched copy that make eco-source writes.
include = ["signoff/emt_top.limits.toml", "signoff/emt_top.power.toml", "signoff/emt_top_common.toml"]
design = "build/eco/source/emt_top.json"

[files]
synth = "build/eco/emt_top/synth.v"
def = "build/eco/emt_top/final.def"
gds = "build/eco/emt_top/final.gds"

[[macro]]
name = "emt_bank"
lef = "build/eco/emt_bank/views/emt_bank.lef"
gds = "build/eco/emt_bank/final.gds"
lib = { slow = "build/eco/emt_bank/views/emt_bank_SS.lib", typical = "build/eco/emt_bank/views/emt_bank_TT.lib", fast = "build/eco/emt_bank/views/emt_bank_FF.lib" }
report = "build/signoff/emt_bank_eco/report.json"

# CONTROL is a spare flop on reg_clk beside the register port, and its two synchronizer stages
# are spare flops on clk beside the reorder buffers, neither of them at a chain's end.
[[crossing]]
scheme = "synchroniser"
from = ["spare_001_sdfhx1_11"]
reason = "CONTROL bit 0, a level written by the register port, through a two-flop synchronizer onto clk"

[frozen]
start = "build/emt_top/final.def"
keep = ["placement", "base_layers", "pins", "outline"]
reason = "a metal-only change on the base's spare and tie cells: every cell, filler and tap of the base stays where it was"

# no cell of the base added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
