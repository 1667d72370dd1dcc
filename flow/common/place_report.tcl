# Reports, utilization of the core less the macros, and the placed design. The level sets
# macro_kind, which names its macros in the utilization line.
estimate_parasitics -placement
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/placed_paths.txt
report_checks -path_delay min -group_path_count 5 > $results/placed_hold.txt

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "placed: utilization %.1f%%, cells %.1f um2, core %.1f um2, %s %.1f um2" \
    [expr {100 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_kind $macro_area]

write_def $results/placed.def
write_verilog $results/placed.v

# checks that end the run
if {[info exists ::env(POST_PLACE_TCL)]} {
    source $::env(POST_PLACE_TCL)
}
