# Timing ECO on the routed layout. The last setup misses at SS run through hold cells that the
# repair put in for FF, and the repair never takes one out again. Each hold cell on a failing
# path is swapped for a faster one where the path's hold at FF keeps its margin, or taken out
# where even the fastest is too slow and hold allows, then the delay
# cells that repair put on the path under other names (rebuffer*), and the path's other cells
# are sized where that is not enough. Only the changed cells' nets are routed again, and rounds
# go on, on the extracted wires, until no end is under the target.
set ::clock_tree_built 1
set layout $::env(RESULTS_DIR)/routed.odb
source flow/common/read_layout.tcl
read_spef $results/routed.spef
read_sdc flow/constraints/$level.sdc
set_propagated_clock [all_clocks]

# hold cells from slowest to fastest, in the threshold flavour that hold repair uses
set faster {HB4xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set hold_margin 1.0
# A swapped cell's nets come back from the router up to 6 ps slower than they were read, so the
# ECO takes 3 ps of margin and goes round again on the extracted wires.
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

# The database's instance of a cell. The timer's names of flops carry escapes that the
# database's lookup by name does not take, so the instance is mapped across directly.
proc db_inst {cell} {
    sta::sta_to_db_inst $cell
}

# The timer's path ends go stale once a cell changes, so ends are kept by name and found again.
proc end_names {ends} {
    lmap end $ends {get_full_name [$end pin]}
}

proc end_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    return $pin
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

# A cell of the clock trees: sizing one would move the arrival at every register below it.
proc drives_clock {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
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

# Swaps a cell along a list of faster cells while the end's setup gains and its hold at FF keeps
# the margin. Returns 1 if the cell changed.
proc swap_faster {cell pin candidates changes_var log} {
    global hold_margin
    upvar 1 $changes_var changes
    set name [get_full_name $cell]
    set inst [db_inst $cell]
    set master [[$inst getMaster] getName]
    set origin [eco_origin $inst]
    set swapped 0
    foreach candidate $candidates {
        set setup_before [worst_ps $pin max ss]
        replace_cell $cell $candidate
        if {[worst_ps $pin min ff] >= $hold_margin && [worst_ps $pin max ss] > $setup_before} {
            puts $log [format "%s %s -> %s: setup %.2f -> %.2f ps" $name $master $candidate \
                $setup_before [worst_ps $pin max ss]]
            set master $candidate
            eco_note changes $name $origin
            set swapped 1
        } else {
            replace_cell $cell $master
            break
        }
    }
    return $swapped
}

# Takes a hold cell out where the end's setup gains and its hold at FF keeps the margin. Its loads
# go to its input's net, whose wires the round then routes again. Returns 1 if the cell went.
proc remove_hold_cell {cell pin removed_var log} {
    global hold_margin
    upvar 1 $removed_var removed
    set name [get_full_name $cell]
    set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    set output_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set loads [get_pins -of_objects $output_net -filter "direction == input"]
    if {![string match hold* $name] || [llength $input_net] != 1 || [llength $output_net] != 1} {
        return 0
    }
    if {[llength [get_ports -quiet -of_objects $input_net]] || [llength [get_ports -quiet -of_objects $output_net]]} {
        return 0
    }
    set setup_before [worst_ps $pin max ss]
    foreach load $loads {
        disconnect_pin $output_net $load
        connect_pin $input_net $load
    }
    set setup [worst_ps $pin max ss]
    if {[worst_ps $pin min ff] >= $hold_margin && $setup > $setup_before} {
        puts $log [format "%s taken out: setup %.2f -> %.2f ps" $name $setup_before $setup]
        set net_name [get_full_name $input_net]
        delete_instance $cell
        delete_net $output_net
        lappend removed $net_name
        return 1
    }
    foreach load $loads {
        disconnect_pin $input_net $load
        connect_pin $output_net $load
    }
    return 0
}

# The ends under the setup target at SS, each with the cells on its worst path that the filter
# takes ({cell} -> 0 or 1), by name, since the timer's paths go stale once a cell changes. An end
# with none of them is left out.
proc short_ends_and_cells {filter} {
    global setup_target
    set work {}
    foreach end [find_timing_paths -path_delay max -corner ss -slack_max $setup_target -group_path_count 10000 -endpoint_path_count 1] {
        set names {}
        foreach path_pin [[$end path] pins] {
            set cell [get_cells -quiet -of_objects $path_pin]
            if {[llength $cell] == 1 && [apply $filter $cell]} {
                lappend names [get_full_name $cell]
            }
        }
        if {[llength $names]} {
            lappend work [get_full_name [$end pin]] [lsort -unique $names]
        }
    }
    return $work
}

# cells that the flow never uses
set banned {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}

# A flop keeps its size and changes only its threshold, since wider ones pushed their locked
# neighbours' wiring about and left other read-back outputs 11 ps short.
proc variants {master} {
    global banned
    if {![regexp {^([A-Z0-9]+?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive]} {
        return {}
    }
    set sizes {x[0-9p]+f?}
    if {[regexp {^(SDF|DFF)} $base]} {
        set sizes $drive
    }
    set names {}
    foreach cell [get_lib_cells -quiet */${base}x*] {
        set name [get_name $cell]
        if {![regexp "^${base}${sizes}_ASAP7_75t_(R|L|SL)\$" $name]} continue
        set allowed 1
        foreach pattern $banned {
            if {[string match $pattern $name]} {
                set allowed 0
            }
        }
        if {$allowed} {
            lappend names $name
        }
    }
    lsort -unique $names
}

# One round: swaps and sizing on the paths under the target, then the changed cells legalized
# and their nets routed again
proc eco_round {round log} {
    global setup_target faster hold_margin block results
    set changed {}
    set removed {}
    global_route -start_incremental
    foreach pass {1 2 3} {
        set ends [find_timing_paths -path_delay max -corner ss -slack_max $setup_target -group_path_count 10000 -endpoint_path_count 1]
        puts "eco: round $round pass $pass, [llength $ends] ends under $setup_target ps of setup slack at SS"
        if {![llength $ends]} break
        foreach end_name [end_names $ends] {
            set pin [end_pin $end_name]
            foreach cell [hold_cells_before $pin] {
                set master [get_property $cell ref_name]
                set from [lsearch $faster $master]
                if {$from < 0} continue
                swap_faster $cell $pin [lrange $faster [expr {$from + 1}] end] changed $log
                if {[worst_ps $pin max ss] >= $setup_target} break
                if {[get_property $cell ref_name] eq [lindex $faster end] && ![dict exists $changed [get_full_name $cell]]} {
                    remove_hold_cell $cell $pin removed $log
                }
                if {[worst_ps $pin max ss] >= $setup_target} break
            }
        }
    }

    # Delay cells that repair put on the paths under names of its own, clock trees aside
    set work [short_ends_and_cells {{cell} {
        expr {[string match HB* [get_property $cell ref_name]] && ![string match hold* [get_full_name $cell]]
              && ![drives_clock [db_inst $cell]]}
    }}]
    puts "eco: [expr {[llength $work] / 2}] ends under $setup_target ps run through delay cells"
    foreach {end_name names} $work {
        set pin [end_pin $end_name]
        foreach name $names {
            if {[worst_ps $pin max ss] >= $setup_target} break
            set cell [get_cells -quiet $name]
            if {[llength $cell] != 1} continue
            swap_faster $cell $pin [faster_than [get_property $cell ref_name]] changed $log
        }
    }

    # Where hold cells alone do not do it, the other cells on the path are sized, in any threshold
    # flavour, while hold at both corners stays where it was or above the margin. The clock trees'
    # cells keep their size, since each sets the arrival at every register below it.
    set hold_floor_ff [expr {min($hold_margin, [worst_slack -min -scene ff])}]
    set hold_floor_ss [expr {min($hold_margin, [worst_slack -min -scene ss])}]
    set work [short_ends_and_cells {{cell} {expr {![string match hold* [get_full_name $cell]]}}}]
    puts "eco: [expr {[llength $work] / 2}] ends left for sizing"
    foreach {end_name names} $work {
        set pin [end_pin $end_name]
        foreach name $names {
            if {[worst_ps $pin max ss] >= $setup_target} break
            set cell [get_cells -quiet $name]
            if {[llength $cell] != 1} continue
            set inst [db_inst $cell]
            if {[drives_clock $inst]} continue
            set master [[$inst getMaster] getName]
            set origin [eco_origin $inst]
            set best $master
            set best_setup [worst_ps $pin max ss]
            foreach candidate [variants $master] {
                if {$candidate eq $master} continue
                replace_cell $cell $candidate
                set setup [worst_ps $pin max ss]
                if {$setup > $best_setup + 0.2 && [worst_slack -min -scene ff] >= $hold_floor_ff \
                        && [worst_slack -min -scene ss] >= $hold_floor_ss} {
                    set best $candidate
                    set best_setup $setup
                }
            }
            replace_cell $cell $best
            if {$best ne $master} {
                puts $log [format "%s %s -> %s: setup at the end %.2f ps" $name $master $best $best_setup]
                eco_note changed $name $origin
            }
        }
    }
    puts "eco: round $round, [dict size $changed] cells swapped or sized, [llength $removed] hold cells taken out"
    if {![dict size $changed] && ![llength $removed]} {
        global_route -end_incremental
        return 0
    }

    # Only the changed cells move in legalization, and only nets whose pins moved are routed again,
    # with the nets that took over a removed cell's loads.
    eco_legalize_and_unwire $changed $block
    foreach net_name $removed {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $results/congestion_eco.rpt
    detailed_route -output_drc $results/eco_drc.rpt -verbose 1
    return [expr {[dict size $changed] + [llength $removed]}]
}

set log [open $results/eco_changes.txt w]
foreach round {1 2 3 4 5} {
    puts $log "round $round"
    if {![eco_round $round $log]} break
    set stage eco
    source flow/common/extract.tcl
}
close $log
check_antennas -report_file $results/eco_antenna.rpt

global_connect
write_def $results/eco.def
write_db $results/eco.odb

# timing on extracted wires
set stage eco
source flow/common/extract.tcl
source flow/common/stage_report.tcl
