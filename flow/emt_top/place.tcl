# Top placement: the partitions as macros, scan, timing-driven placement and repair at SS
source flow/common/read.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}

source flow/emt_top/floorplan.tcl
source flow/common/scan_swap.tcl

# first placement, for the chain order
global_placement -density 0.65
set scan_chains {clk {14} reg_clk {15}}
source flow/common/scan_stitch.tcl

# Timing-driven placement from the first one's places. From a fresh start, the spreading
# carried the reorder buffers into the north bay, 170 um from their pins.
global_placement -timing_driven -skip_initial_place -density 0.65

# Bank 3's read-back input is tied off. Each of its pins gets a tie of its own in the strip
# east of the bank, in place of one tie that would fan out over the bank's whole height.
foreach tie {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
    repair_tie_fanout -separation 0.5 $tie
}
estimate_parasitics -placement
repair_design
if {[info exists ::env(PRE_REPAIR_TIMING_TCL)]} {
    source $::env(PRE_REPAIR_TIMING_TCL)
}
repair_timing -setup
detailed_placement
check_placement

# reports
estimate_parasitics -placement
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/placed_paths.txt
report_checks -path_delay min -group_path_count 5 > $results/placed_hold.txt

# utilization of the die less the partitions
set cell_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set partition_area [expr {$partition_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "placed: utilization %.1f%%, cells %.1f um2, core %.1f um2, partitions %.1f um2" \
    [expr {100 * $cell_area / ($core_area - $partition_area)}] $cell_area $core_area $partition_area]

write_def $results/placed.def
write_verilog $results/placed.v

# checks that end the run
if {[info exists ::env(POST_PLACE_TCL)]} {
    source $::env(POST_PLACE_TCL)
}
