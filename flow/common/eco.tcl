# Timing ECO on the routed layout. The last setup misses at SS run through hold cells that the
# repair put in for FF, and the repair never takes one out again. Each hold cell on a failing
# path is swapped for a faster one where the path's hold at FF keeps its margin, and only the
# nets of the swapped cells are routed again.
set ::clock_tree_built 1
set layout $::env(RESULTS_DIR)/routed.odb
source flow/common/read_layout.tcl
read_spef $results/routed.spef
read_sdc flow/constraints/$level.sdc
set_propagated_clock [all_clocks]

# hold cells from slowest to fastest, in the threshold flavour that hold repair uses
set faster {HB4xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set hold_margin 1.0
# Routing the swapped cells' nets again moved slack by up to 3 ps either way on the bank.
set setup_target 3.0
set block [ord::get_db_block]

proc worst_ps {pin kind corner} {
    set paths [find_timing_paths -to $pin -path_delay $kind -corner $corner]
    if {![llength $paths]} {
        return 1e9
    }
    expr {[[lindex $paths 0] slack] * 1e12}
}

# The hold cells that drive an end, through port buffers too.
proc hold_cells_before {pin} {
    set found {}
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {![regexp {^(hold|input|output)[0-9]+$} $name]} break
        if {[string match hold* $name]} {
            lappend found $cell
        }
        set pin [get_pins -quiet $name/A]
        if {$pin eq ""} break
    }
    return $found
}

global_route -start_incremental
set changed {}
set log [open $results/eco_changes.txt w]
foreach round {1 2 3} {
    set ends [find_timing_paths -path_delay max -corner ss -slack_max $setup_target -group_path_count 10000 -endpoint_path_count 1]
    puts "eco: round $round, [llength $ends] ends under $setup_target ps of setup slack at SS"
    if {![llength $ends]} break
    foreach end $ends {
        set pin [$end pin]
        foreach cell [hold_cells_before $pin] {
            set name [get_full_name $cell]
            set master [get_name [get_lib_cells -of_objects $cell]]
            set from [lsearch $faster $master]
            if {$from < 0} continue
            foreach candidate [lrange $faster [expr {$from + 1}] end] {
                set setup_before [worst_ps $pin max ss]
                replace_cell $cell $candidate
                if {[worst_ps $pin min ff] >= $hold_margin && [worst_ps $pin max ss] > $setup_before} {
                    puts $log [format "%s %s -> %s: setup %.2f -> %.2f ps" $name $master $candidate \
                        $setup_before [worst_ps $pin max ss]]
                    set master $candidate
                    dict set changed $name 1
                } else {
                    replace_cell $cell $master
                    break
                }
            }
            if {[worst_ps $pin max ss] >= $setup_target} break
        }
    }
}
close $log
puts "eco: [dict size $changed] hold cells swapped"

# Only the swapped cells move in legalization, and their nets are routed again.
set swapped [lmap name [dict keys $changed] {$block findInst $name}]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $swapped $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
foreach inst $swapped {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental -congestion_report_file $results/congestion_eco.rpt
detailed_route -output_drc $results/eco_drc.rpt -verbose 1
check_antennas -report_file $results/eco_antenna.rpt

global_connect
write_def $results/eco.def
write_db $results/eco.odb

# timing on extracted wires
set stage eco
source flow/common/extract.tcl
source flow/common/stage_report.tcl
