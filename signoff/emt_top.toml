include = "signoff/emt_top.limits.toml"
design = "design.json"

[files]
synth = "build/emt_top/synth.v"
def = "build/emt_top/final.def"
gds = "build/emt_top/final.gds"

# The top's supply comes from the bumps that the floorplan places on M9: 16 um pads, each on its
# own supply's strap, fed here at three points along the strap under the pad.
[power]
sources.VDD = [
    ["M9", 26.200, 7.230], ["M9", 26.200, 13.230], ["M9", 26.200, 19.230], ["M9", 69.400, 7.230],
    ["M9", 69.400, 13.230], ["M9", 69.400, 19.230], ["M9", 112.600, 7.230], ["M9", 112.600, 13.230],
    ["M9", 112.600, 19.230], ["M9", 155.800, 7.230], ["M9", 155.800, 13.230], ["M9", 155.800, 19.230],
    ["M9", 199.000, 7.230], ["M9", 199.000, 13.230], ["M9", 199.000, 19.230], ["M9", 242.200, 7.230],
    ["M9", 242.200, 13.230], ["M9", 242.200, 19.230], ["M9", 285.400, 7.230], ["M9", 285.400, 13.230],
    ["M9", 285.400, 19.230], ["M9", 328.600, 7.230], ["M9", 328.600, 13.230], ["M9", 328.600, 19.230],
    ["M9", 371.800, 7.230], ["M9", 371.800, 13.230], ["M9", 371.800, 19.230], ["M9", 415.000, 7.230],
    ["M9", 415.000, 13.230], ["M9", 415.000, 19.230], ["M9", 26.200, 60.150], ["M9", 26.200, 66.150],
    ["M9", 26.200, 72.150], ["M9", 69.400, 60.150], ["M9", 69.400, 66.150], ["M9", 69.400, 72.150],
    ["M9", 112.600, 60.150], ["M9", 112.600, 66.150], ["M9", 112.600, 72.150], ["M9", 155.800, 60.150],
    ["M9", 155.800, 66.150], ["M9", 155.800, 72.150], ["M9", 199.000, 60.150], ["M9", 199.000, 66.150],
    ["M9", 199.000, 72.150], ["M9", 242.200, 60.150], ["M9", 242.200, 66.150], ["M9", 242.200, 72.150],
    ["M9", 285.400, 60.150], ["M9", 285.400, 66.150], ["M9", 285.400, 72.150], ["M9", 328.600, 60.150],
    ["M9", 328.600, 66.150], ["M9", 328.600, 72.150], ["M9", 371.800, 60.150], ["M9", 371.800, 66.150],
    ["M9", 371.800, 72.150], ["M9", 415.000, 60.150], ["M9", 415.000, 66.150], ["M9", 415.000, 72.150],
    ["M9", 26.200, 113.070], ["M9", 26.200, 119.070], ["M9", 26.200, 125.070], ["M9", 69.400, 113.070],
    ["M9", 69.400, 119.070], ["M9", 69.400, 125.070], ["M9", 112.600, 113.070], ["M9", 112.600, 119.070],
    ["M9", 112.600, 125.070], ["M9", 155.800, 113.070], ["M9", 155.800, 119.070], ["M9", 155.800, 125.070],
    ["M9", 199.000, 113.070], ["M9", 199.000, 119.070], ["M9", 199.000, 125.070], ["M9", 242.200, 113.070],
    ["M9", 242.200, 119.070], ["M9", 242.200, 125.070], ["M9", 285.400, 113.070], ["M9", 285.400, 119.070],
    ["M9", 285.400, 125.070], ["M9", 328.600, 113.070], ["M9", 328.600, 119.070], ["M9", 328.600, 125.070],
    ["M9", 371.800, 113.070], ["M9", 371.800, 119.070], ["M9", 371.800, 125.070], ["M9", 415.000, 113.070],
    ["M9", 415.000, 119.070], ["M9", 415.000, 125.070], ["M9", 26.200, 165.990], ["M9", 26.200, 171.990],
    ["M9", 26.200, 177.990], ["M9", 69.400, 165.990], ["M9", 69.400, 171.990], ["M9", 69.400, 177.990],
    ["M9", 112.600, 165.990], ["M9", 112.600, 171.990], ["M9", 112.600, 177.990], ["M9", 155.800, 165.990],
    ["M9", 155.800, 171.990], ["M9", 155.800, 177.990], ["M9", 199.000, 165.990], ["M9", 199.000, 171.990],
    ["M9", 199.000, 177.990], ["M9", 242.200, 165.990], ["M9", 242.200, 171.990], ["M9", 242.200, 177.990],
    ["M9", 285.400, 165.990], ["M9", 285.400, 171.990], ["M9", 285.400, 177.990], ["M9", 328.600, 165.990],
    ["M9", 328.600, 171.990], ["M9", 328.600, 177.990], ["M9", 371.800, 165.990], ["M9", 371.800, 171.990],
    ["M9", 371.800, 177.990], ["M9", 415.000, 165.990], ["M9", 415.000, 171.990], ["M9", 415.000, 177.990],
]
sources.VSS = [
    ["M9", 45.200, 33.690], ["M9", 45.200, 39.690], ["M9", 45.200, 45.690], ["M9", 88.400, 33.690],
    ["M9", 88.400, 39.690], ["M9", 88.400, 45.690], ["M9", 131.600, 33.690], ["M9", 131.600, 39.690],
    ["M9", 131.600, 45.690], ["M9", 174.800, 33.690], ["M9", 174.800, 39.690], ["M9", 174.800, 45.690],
    ["M9", 218.000, 33.690], ["M9", 218.000, 39.690], ["M9", 218.000, 45.690], ["M9", 261.200, 33.690],
    ["M9", 261.200, 39.690], ["M9", 261.200, 45.690], ["M9", 304.400, 33.690], ["M9", 304.400, 39.690],
    ["M9", 304.400, 45.690], ["M9", 347.600, 33.690], ["M9", 347.600, 39.690], ["M9", 347.600, 45.690],
    ["M9", 390.800, 33.690], ["M9", 390.800, 39.690], ["M9", 390.800, 45.690], ["M9", 45.200, 86.610],
    ["M9", 45.200, 92.610], ["M9", 45.200, 98.610], ["M9", 88.400, 86.610], ["M9", 88.400, 92.610],
    ["M9", 88.400, 98.610], ["M9", 131.600, 86.610], ["M9", 131.600, 92.610], ["M9", 131.600, 98.610],
    ["M9", 174.800, 86.610], ["M9", 174.800, 92.610], ["M9", 174.800, 98.610], ["M9", 218.000, 86.610],
    ["M9", 218.000, 92.610], ["M9", 218.000, 98.610], ["M9", 261.200, 86.610], ["M9", 261.200, 92.610],
    ["M9", 261.200, 98.610], ["M9", 304.400, 86.610], ["M9", 304.400, 92.610], ["M9", 304.400, 98.610],
    ["M9", 347.600, 86.610], ["M9", 347.600, 92.610], ["M9", 347.600, 98.610], ["M9", 390.800, 86.610],
    ["M9", 390.800, 92.610], ["M9", 390.800, 98.610], ["M9", 45.200, 139.530], ["M9", 45.200, 145.530],
    ["M9", 45.200, 151.530], ["M9", 88.400, 139.530], ["M9", 88.400, 145.530], ["M9", 88.400, 151.530],
    ["M9", 131.600, 139.530], ["M9", 131.600, 145.530], ["M9", 131.600, 151.530], ["M9", 174.800, 139.530],
    ["M9", 174.800, 145.530], ["M9", 174.800, 151.530], ["M9", 218.000, 139.530], ["M9", 218.000, 145.530],
    ["M9", 218.000, 151.530], ["M9", 261.200, 139.530], ["M9", 261.200, 145.530], ["M9", 261.200, 151.530],
    ["M9", 304.400, 139.530], ["M9", 304.400, 145.530], ["M9", 304.400, 151.530], ["M9", 347.600, 139.530],
    ["M9", 347.600, 145.530], ["M9", 347.600, 151.530], ["M9", 390.800, 139.530], ["M9", 390.800, 145.530],
    ["M9", 390.800, 151.530], ["M9", 45.200, 192.450], ["M9", 45.200, 198.450], ["M9", 45.200, 204.450],
    ["M9", 88.400, 192.450], ["M9", 88.400, 198.450], ["M9", 88.400, 204.450], ["M9", 131.600, 192.450],
    ["M9", 131.600, 198.450], ["M9", 131.600, 204.450], ["M9", 174.800, 192.450], ["M9", 174.800, 198.450],
    ["M9", 174.800, 204.450], ["M9", 218.000, 192.450], ["M9", 218.000, 198.450], ["M9", 218.000, 204.450],
    ["M9", 261.200, 192.450], ["M9", 261.200, 198.450], ["M9", 261.200, 204.450], ["M9", 304.400, 192.450],
    ["M9", 304.400, 198.450], ["M9", 304.400, 204.450], ["M9", 347.600, 192.450], ["M9", 347.600, 198.450],
    ["M9", 347.600, 204.450], ["M9", 390.800, 192.450], ["M9", 390.800, 198.450], ["M9", 390.800, 204.450],
]

[[mode]]
name = "func"
sdc = ["flow/constraints/emt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/emt_top.sdc"]

[[macro]]
name = "emt_frontend"
lef = "build/emt_frontend/views/emt_frontend.lef"
gds = "build/emt_frontend/final.gds"
lib = { slow = "build/emt_frontend/views/emt_frontend_SS.lib", typical = "build/emt_frontend/views/emt_frontend_TT.lib", fast = "build/emt_frontend/views/emt_frontend_FF.lib" }

[[macro]]
name = "emt_bank"
lef = "build/emt_bank/views/emt_bank.lef"
gds = "build/emt_bank/final.gds"
lib = { slow = "build/emt_bank/views/emt_bank_SS.lib", typical = "build/emt_bank/views/emt_bank_TT.lib", fast = "build/emt_bank/views/emt_bank_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

# Scan pins have no functional budget in the specification: they take the lookups' on the core
# clock (chains 13 and 15 the register port's, which is longer)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.380]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "the raw reset pins, each sampled by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.snapshot_request", "u_counters.snapshot_ack"]
reason = "levels of the counter snapshot handshake"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
reason = "counter snapshot, held from the acknowledge until the next request"
