# Bank clock tree and timing repair at the slow and fast corners
set layout $::env(RESULTS_DIR)/placed.def
source flow/common/read_layout.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}

# The platform's clock wire value (51 ohm/um) is that of the lower layers. The tree's wires run
# on M5 (19 ohm/um), and with the platform's value the insertion reads about half too long.
set_wire_rc -clock -layer M5

# Every port gets a buffer of its own, which sign-off asks of each port that switches. LVT
# keeps the SLVT share of cells under its 35% with the hold cells added.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement

# Tree: SLVT buffers, which behind the clock gates reach the sinks about 90 ps sooner than RVT
# ones. The four key SRAMs, the bucket and the indirection SRAM are sinks of the same tree as the
# flops, so their clock pins stand within the flops' spread.
# With no skew bound given, timing repair keeps the tree as it is built here.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
report_cts -out_file $results/cts_tree.txt

# Root delay: the tree alone reaches the sinks about 15 ps short of the partition's latency
# budget of 250 ps at SS, counted late from the clock pin on the routed layout. One buffer
# between the clock port and the tree's root makes up the difference, and repair keeps it.
set root_buffer [insert_buffer -net clk -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name clkbuf_root -net_name clk_root]
set_dont_touch $root_buffer

# Behind the tree the constraints count the port budgets from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/emt_bank/repair.tcl
detailed_placement
check_placement

# reports
estimate_parasitics -placement
set stage cts
source flow/common/stage_report.tcl

global_connect
write_def $results/cts.def
write_db $results/cts.odb
