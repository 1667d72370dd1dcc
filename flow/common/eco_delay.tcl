# Second timing ECO on the routed layout. Repair also buffers with delay cells under names of
# its own (rebuffer*), which the first ECO does not take for hold cells, and on the front-end
# the last setup misses at SS ran through such cells. Every delay cell on a path under the
# target is swapped for a faster one where the path's hold at FF keeps its margin.
set ::clock_tree_built 1
set layout $::env(RESULTS_DIR)/eco.odb
source flow/common/read_layout.tcl
read_spef $results/eco.spef
read_sdc flow/constraints/$level.sdc
set_propagated_clock [all_clocks]

set hold_margin 1.0
set setup_target 3.0
set block [ord::get_db_block]
source flow/common/eco_route.tcl

proc worst_ps {pin kind corner} {
    set paths [find_timing_paths -to $pin -path_delay $kind -corner $corner]
    if {![llength $paths]} {
        return 1e9
    }
    expr {[[lindex $paths 0] slack] * 1e12}
}

# delay cells from slowest to fastest in the cell's own threshold flavour
proc faster_than {master} {
    if {![regexp {^HB([1-4])xp67_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        return {}
    }
    set names {}
    for {set smaller [expr {$size - 1}]} {$smaller >= 1} {incr smaller -1} {
        lappend names HB${smaller}xp67_ASAP7_75t_$vt
    }
    lappend names BUFx2_ASAP7_75t_$vt
}

# The ends and the delay cells on their worst paths, by name, since the timer's paths go stale
# once a cell changes.
set work {}
foreach end [find_timing_paths -path_delay max -corner ss -slack_max $setup_target -group_path_count 10000 -endpoint_path_count 1] {
    set names {}
    foreach path_pin [[$end path] pins] {
        set cell [get_cells -quiet -of_objects $path_pin]
        if {[llength $cell] == 1 && [string match HB* [get_property $cell ref_name]]} {
            lappend names [get_full_name $cell]
        }
    }
    if {[llength $names]} {
        lappend work [get_full_name [$end pin]] [lsort -unique $names]
    }
}
puts "eco: [expr {[llength $work] / 2}] ends under $setup_target ps of setup slack at SS run through delay cells"

global_route -start_incremental
set changed {}
set log [open $results/eco_delay_changes.txt w]
foreach {end_name names} $work {
    set pin [get_pins -quiet $end_name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $end_name]
    }
    foreach name $names {
        if {[worst_ps $pin max ss] >= $setup_target} break
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} continue
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set origin [eco_origin $inst]
        foreach candidate [faster_than $master] {
            set setup_before [worst_ps $pin max ss]
            replace_cell $cell $candidate
            if {[worst_ps $pin min ff] >= $hold_margin && [worst_ps $pin max ss] > $setup_before} {
                puts $log [format "%s %s -> %s: setup %.2f -> %.2f ps" $name $master $candidate \
                    $setup_before [worst_ps $pin max ss]]
                set master $candidate
                eco_note changed $name $origin
            } else {
                replace_cell $cell $master
                break
            }
        }
    }
}
close $log
puts "eco: [dict size $changed] delay cells swapped"

# Only the changed cells move in legalization, and only nets whose pins moved are routed again.
eco_legalize_and_unwire $changed $block
global_route -end_incremental -congestion_report_file $results/congestion_eco_delay.rpt
detailed_route -output_drc $results/eco_delay_drc.rpt -verbose 1
check_antennas -report_file $results/eco_delay_antenna.rpt

global_connect
write_def $results/eco_delay.def
write_db $results/eco_delay.odb

# timing on extracted wires
set stage eco_delay
source flow/common/extract.tcl
source flow/common/stage_report.tcl
