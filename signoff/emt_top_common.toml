# Top level: modes, the front-end and SRAM models, scan, port budgets and crossings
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

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.mask_hit_error"]
reason = "CONTROL bit 0, a level written by the register port, through a two-flop synchronizer onto clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.core_settling"]
reason = "level on clk from a core reset until the counters settle, through a two-flop synchronizer onto reg_clk"
