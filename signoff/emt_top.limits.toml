# Badger-EMT top level: targets from the statement of work
kind = "block"
kit = "asap7"
cells = 24000                  # twice the top's own estimate of 12,000

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = "lkp*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "res*"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_lookup_rate_pct"
min = 99.0

[[goal]]
figure = "bench_latency_cycles"
max = 16

# Outline at RTL freeze: a 2:1 die over the bank row, the front-end and 10 um channels, 436.860 x 218.430 um
[[goal]]
figure = "die_area_um2"
max = 95424
