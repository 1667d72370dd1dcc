# Badger-EMT front-end partition: targets from the statement of work
kind = "block"
kit = "asap7"
cells = 42000                  # twice the front-end's estimate of 21,000

[limits]
ir_drop_pct = 1.5              # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_64x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Outline at RTL freeze: 55% utilization of the core less the register files, 138.348 x 138.510 um
[[goal]]
figure = "die_area_um2"
max = 19163
