# Front-end clock trees and timing repair at the slow and fast corners
set layout $::env(RESULTS_DIR)/placed.def
source flow/common/read_layout.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}

# The platform's clock wire value (51 ohm/um) is that of the lower layers. The trees' wires run
# on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# port buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement

# Trees of both clocks, the register files' clock pins among the flops. With RVT buffers the
# core clock's five levels over 15,000 sinks took 338 ps from the clock pin at SS, and SLVT
# buffers brought it to 184 ps before the clock gates. Without a skew bound the tree builder
# clocked the register files' write side 90 ps before the register clock's flops, which puts
# them outside the port registers' spread, so skew is bounded.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -max_skew 20
report_cts -out_file $results/cts_tree.txt

# Root delays. Behind the clock gates the core clock's tree alone reaches its sinks 257 ps after
# the clock pin by the estimate here and 231 to 249 ps on the routed layout (late at SS), so it
# needs no delay to meet the partition's budget of 250 ps. The register clock's tree of 416 sinks
# reaches them about 60 ps sooner, and three buffers ahead of its root bring it near 250 ps too. The estimates read the trees
# about 25 ps later than the extracted wires do. Each new cell goes in next to the port, so a
# chain is inserted from the root outward.
set root_cells {}
foreach {net name cell} {
    reg_clk reg_clk_delay_2 BUFx4_ASAP7_75t_R
    reg_clk reg_clk_delay_1 BUFx2_ASAP7_75t_R
    reg_clk reg_clk_delay_0 BUFx2_ASAP7_75t_R
} {
    lappend root_cells [insert_buffer -net $net -buffer_cell $cell -buffer_name $name -net_name ${name}_net]
}
set_dont_touch $root_cells
detailed_placement

# Behind the trees the constraints count the port budgets from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/emt_frontend/repair.tcl
detailed_placement
check_placement

# reports
estimate_parasitics -placement
set stage cts
source flow/common/stage_report.tcl

global_connect
write_def $results/cts.def
write_db $results/cts.odb
