# Release 1.2 on the bank: the base's final layout with the function change made in metal on its
# spare cells. The bench, model and RTL are the patched copy that make eco-source writes.
include = ["signoff/emt_bank.limits.toml", "signoff/emt_bank_common.toml"]
design = "build/eco/source/emt_bank.json"

[files]
synth = "build/eco/emt_bank/synth.v"
def = "build/eco/emt_bank/final.def"
gds = "build/eco/emt_bank/final.gds"

[frozen]
start = "build/emt_bank/final.def"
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
