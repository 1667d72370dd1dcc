# Front-end fill and final database
set ::clock_tree_built 1
set layout $::env(RESULTS_DIR)/eco.odb
source flow/common/read_layout.tcl

# Every gap in the rows is filled, with fillers of each threshold so that each cell's implant
# runs on to its neighbour's.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_def $results/final.def
write_db $results/final.odb
write_verilog $results/final.v

# timing on extracted wires
set stage final
source flow/common/extract.tcl
source flow/common/stage_report.tcl
