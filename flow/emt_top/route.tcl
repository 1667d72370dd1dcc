# Top routing: global and detailed route, a round of repair on the extracted wires
set ::clock_tree_built 1
set layout $::env(RESULTS_DIR)/cts.odb
source flow/common/read_layout.tcl
source flow/emt_top/clock_report.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}
set_wire_rc -clock -layer M5

# Signals use M2 to M7. The partitions block M1 to M6 over their outlines, so a wire crosses
# a partition on M7 alone and every east-west run stays in the bays and the west region. The
# clock trunks go on M4 to M7, as the trees were timed.
set_routing_layers -signal M2-M7 -clock M4-M7

# global route
global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
set stage global_route
source flow/common/stage_report.tcl
source flow/emt_top/clock_report.tcl
write_def $results/global_route.def
write_db $results/global_route.odb

# detailed route
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set stage first_route
source flow/common/extract.tcl
source flow/common/stage_report.tcl
source flow/emt_top/clock_report.tcl

# Root delay again. The estimates read the tree some 50 ps later than the extracted wires, so
# the shortfall on the extracted wires is made up here, counted on the estimate, and the nets of
# any new buffer are routed again with the repairs.
global_route -start_incremental
set extracted [pin_middle]
estimate_parasitics -placement
set share [expr {270.0 + [pin_middle] - $extracted}]
set update {estimate_parasitics -placement}
source flow/emt_top/root_delay.tcl
set block [ord::get_db_block]
foreach cell $added {
    foreach term [[$block findInst [get_name $cell]] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Repair waits for the extracted wires, as in the partitions, and the changed nets are
# routed again.
read_spef $results/first_route.spef
read_sdc flow/constraints/$level.sdc
set_propagated_clock [all_clocks]
source flow/emt_top/repair.tcl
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
source flow/emt_top/clock_report.tcl
