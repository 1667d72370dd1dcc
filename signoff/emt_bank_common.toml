# Bank partition: modes, SRAM models, scan and port budgets
[[mode]]
name = "func"
sdc = ["flow/constraints/emt_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/emt_bank.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement"

# Port budgets of the partition: 20% of the period inside, so 80% outside (754 ps at 943), and
# every port's data changes no sooner than 20 ps after the mean clock arrival
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.754]
output_ns = [-0.020, 0.754]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 3.0]
output_ns = [-0.020, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
