include = "signoff/emt_frontend.limits.toml"
design = "designs/emt_frontend.json"

[files]
synth = "build/emt_frontend/synth.v"
def = "build/emt_frontend/final.def"
gds = "build/emt_frontend/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/emt_frontend.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/emt_frontend.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_queue.u_cmd_write.write_gray", "u_cmd_queue.u_cmd_read.read_gray"]
reason = "Gray-coded queue pointers, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_queue.u_cmd_read.flush_req", "u_cmd_queue.u_cmd_write.flush_ack", "u_cmd_queue.u_cmd_write.flush_want"]
reason = "levels of the flush handshake between the domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_queue.u_cmd_read.report_send", "u_cmd_queue.u_cmd_write.report_taken"]
reason = "levels of the completion report handshake"

[[crossing]]
scheme = "synchroniser"
from = ["reset_n"]
reason = "the core reset level, registered at the partition's pin, through its own two-flop synchronizer on reg_clk to tell the register side that a power-up flush is due"

[[allow]]
what = "unread_input"
names = ["rb_op"]
reason = "the read-back op echo is part of the chain's format for raw reads of the chain; the engine pairs responses with its ops by count and order, so it reads none of it"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_queue.u_cmd_read.report_code", "u_cmd_queue.u_cmd_read.report_number", "u_cmd_queue.u_cmd_read.report_events", "u_cmd_queue.u_cmd_read.report_raw"]
reason = "completion report fields, held from report_send until report_taken returns"

# Port budgets of the partition: 20% of each clock's period inside, so 80% outside (754 ps of
# the core clock, 3200 ps of the register clock), and every port's data changes no sooner
# than 20 ps after the mean clock arrival
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.754]
output_ns = [-0.020, 0.754]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.020, 3.2]
output_ns = [-0.020, 3.2]

[[timing.port]]
name = "raw_rdata*"
modes = ["func"]
output_ns = [-0.020, 3.2]

[[timing.port]]
name = "reg_rst_n"
modes = ["func"]
input_ns = [0.020, 3.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 3.0]
output_ns = [-0.020, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
