# Front-end routing: global and detailed route, a round of repair on the extracted wires, antennas
set ::clock_tree_built 1
set layout $::env(RESULTS_DIR)/cts.odb
source flow/common/read_layout.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}
set_wire_rc -clock -layer M5

# Signals stay on M2 to M6, which the partition owns. The trees' upper nets go on M4 to M6, so
# their wires are those that the trees were timed with.
set_routing_layers -signal M2-M6 -clock M4-M6

# global route
global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
set stage global_route
source flow/common/stage_report.tcl
write_def $results/global_route.def
write_db $results/global_route.odb

# detailed route
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set stage first_route
source flow/common/extract.tcl
source flow/common/stage_report.tcl

# Hold repair on the global routes would pad the inputs for a clock that reads later and
# wider spread than the extracted trees, so repair waits for the extracted wires, and the
# changed nets are routed again.
global_route -start_incremental
source flow/emt_frontend/repair.tcl
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/congestion_repair.rpt
detailed_route -output_drc $results/route_drc.rpt -verbose 1
check_antennas -report_file $results/antenna.rpt

global_connect
write_def $results/routed.def
write_db $results/routed.odb

# timing on extracted wires
set stage routed
source flow/common/extract.tcl
source flow/common/stage_report.tcl
