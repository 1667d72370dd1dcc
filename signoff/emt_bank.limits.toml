# Badger-EMT bank partition: targets from the statement of work
kind = "block"
kit = "asap7"
cells = 40000                  # twice the bank's estimate of 20,000

[limits]
ir_drop_pct = 1.5              # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 5.0
fakeram7_256x34 = 2.0
fakeram7_256x32 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Outline at RTL freeze: 54% utilization of the core less the SRAMs, 60.804 x 172.260 um
[[goal]]
figure = "die_area_um2"
max = 10475
