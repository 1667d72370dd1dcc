# Top clock trees and timing repair at the slow and fast corners
set layout $::env(RESULTS_DIR)/placed.def
source flow/common/read_layout.tcl
source flow/emt_top/clock_report.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}

# The platform's clock wire value (51 ohm/um) is that of the lower layers. The trees' wires run
# on M5 and above (19 ohm/um or less).
set_wire_rc -clock -layer M5

# port buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement

# Trees of both clocks. Each partition's view gives the tree inside it as its clock pin's
# insertion delay, so the tree builder clocks the partitions' pins that much ahead of the
# top's own flops, which then stand level with the partitions' internal sinks. With RVT
# buffers the trunk of four levels along the south bay alone took 290 ps at SS, over the
# top's share of 270 ps, so the trees use SLVT buffers as the front-end's do. Without a skew
# bound the four banks' pins came 16 ps apart, and with it within 6 ps.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -max_skew 20
report_cts -out_file $results/cts_tree.txt

# Behind the trees the constraints count the port budgets from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# root delay, on the estimated wires
set share 270.0
set update {estimate_parasitics -placement}
source flow/emt_top/root_delay.tcl

source flow/emt_top/repair.tcl
detailed_placement
check_placement

# reports
estimate_parasitics -placement
set stage cts
source flow/common/stage_report.tcl
source flow/emt_top/clock_report.tcl

global_connect
write_def $results/cts.def
write_db $results/cts.odb
