# Clock insertion, skew and partition latencies on the flat routed design, at the slow corner

proc fail_to_run {message} {
    puts "ERROR  $message"
    exit 2
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_to_run "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        fail_to_run "$path cannot be read"
    }
    return $path
}

# Every error below is caught, so that a run that stops short exits 2 and never passes.
if {[catch {
    # level table
    set table_file [need_file [need_env CHECK_TABLE]]
    set table {}
    set handle [open $table_file]
    foreach line [split [read $handle] "\n"] {
        set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
        if {[llength $words]} {
            dict lappend table [lindex $words 0] [lrange $words 1 end]
        }
    }
    close $handle

    proc table_value {key {index 0}} {
        global table table_file
        if {![dict exists $table $key] || [llength [dict get $table $key]] != 1} {
            fail_to_run "$table_file needs exactly one '$key' line"
        }
        set value [lindex [dict get $table $key] 0 $index]
        if {$value eq ""} {
            fail_to_run "$table_file: '$key' has no value in place [expr {$index + 1}]"
        }
        return $value
    }

    # Every clock named is held to the same insertion and skew. The partition latency budgets are
    # those of the first.
    if {![dict exists $table clock_name] || [llength [dict get $table clock_name]] != 1
        || ![llength [lindex [dict get $table clock_name] 0]]} {
        fail_to_run "$table_file needs exactly one 'clock_name' line with at least one clock"
    }
    set clock_names [lindex [dict get $table clock_name] 0]
    set budget_clock [lindex $clock_names 0]
    set insertion_max [table_value clock_insertion_max]
    set skew_max [table_value clock_skew_max]
    set derate [table_value clock_derate_late]
    set tolerance [table_value partition_latency_tolerance]
    set budgets {}
    if {[dict exists $table partition_latency]} {
        foreach entry [dict get $table partition_latency] {
            dict set budgets [lindex $entry 0] [lindex $entry 1]
        }
    }

    # design, flat across the levels
    foreach lib [need_env LIB_FILES] {
        read_liberty [need_file $lib]
    }
    foreach netlist [need_env NETLISTS] {
        read_verilog [need_file $netlist]
    }
    set top [need_env TOP]
    if {![link_design $top]} {
        fail_to_run "$top does not link"
    }
    set boxes {}
    foreach instance [get_cells -hierarchical *] {
        if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
            lappend boxes [get_full_name $instance]
        }
    }
    if {[llength $boxes]} {
        fail_to_run "[llength $boxes] instances have no Liberty, first [lrange $boxes 0 2]"
    }
    foreach sdc [need_env SDC_FILES] {
        read_sdc [need_file $sdc]
    }
    foreach clock_name $clock_names {
        if {[get_clocks -quiet $clock_name] eq ""} {
            fail_to_run "no clock $clock_name in the constraints"
        }
    }

    # Each partition's SPEF is read at its instance path, the top's with no path.
    foreach entry [need_env SPEF_FILES] {
        if {[regexp {^([^=]+)=(.+)$} $entry -> instance path]} {
            read_spef -path $instance [need_file $path]
        } else {
            read_spef [need_file $entry]
        }
    }

    # Every net into a clock sink must carry parasitics, or its delay reads short.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            dict set unannotated $name 1
        }
    }
    set bare {}
    foreach pin [all_registers -clock_pins] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            if {[dict exists $unannotated [get_full_name $driver]]} {
                lappend bare [get_full_name $driver]
            }
        }
    }
    if {[llength $bare]} {
        fail_to_run "[llength [lsort -unique $bare]] clock drivers have no parasitics, first [lrange [lsort -unique $bare] 0 2]"
    }

    set_propagated_clock [all_clocks]
    set_timing_derate -late -cell_delay $derate
    set_timing_derate -late -net_delay $derate
    sta::find_timing_cmd 1

    # rising arrival of the clock at a pin, in ps
    proc arrival {pin} {
        set value ""
        foreach vertex [$pin vertices] {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
            if {$path ne "NULL"} {
                set value [expr {[$path arrival] * 1e12}]
            }
        }
        return $value
    }

    set report_file [need_env REPORT_FILE]
    set report [open $report_file w]
    puts $report [format "%-8s %-14s %-14s %6s %9s %9s %9s %9s %7s %9s %7s %8s" \
        clock instance module sinks clock_pin first mean last skew latency budget off]
    set passes 0
    set failures 0
    proc item {passed name text} {
        global passes failures
        if {$passed} {
            puts "PASS  $name: $text"
            incr passes
        } else {
            puts "FAIL  $name: $text"
            incr failures
        }
    }

    foreach clock_name $clock_names {
        set port_pin [sta::find_pin $clock_name]
        if {$port_pin eq "NULL" || $port_pin eq ""} {
            fail_to_run "$clock_name is no port of $top"
        }
        set source [arrival $port_pin]
        if {$source eq ""} {
            fail_to_run "no arrival at the port $clock_name"
        }

        # sinks by partition instance, the top's own under "top"
        set groups {}
        set unclocked {}
        foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
            set name [get_full_name $pin]
            set value [arrival $pin]
            if {$value eq ""} {
                lappend unclocked $name
                continue
            }
            set group top
            set parts [split $name /]
            if {[llength $parts] > 2} {
                set outer [get_cells [lindex $parts 0]]
                if {[dict exists $budgets [get_name [$outer cell]]]} {
                    set group [lindex $parts 0]
                }
            }
            dict lappend groups $group [list $name [expr {$value - $source}]]
        }
        if {[llength $unclocked]} {
            fail_to_run "[llength $unclocked] clock pins of $clock_name have no arrival, first [lrange $unclocked 0 2]"
        }
        if {![dict size $groups]} {
            fail_to_run "no register is clocked by $clock_name"
        }

        # per-instance table
        set all_values {}
        set worst_name ""
        foreach group [lsort [dict keys $groups]] {
            set sinks [dict get $groups $group]
            set values [lmap sink $sinks {lindex $sink 1}]
            lappend all_values {*}$values
            set first [tcl::mathfunc::min {*}$values]
            set last [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            foreach sink $sinks {
                if {[lindex $sink 1] == $last && ($worst_name eq "" || $last >= $worst_value)} {
                    set worst_name [lindex $sink 0]
                    set worst_value $last
                }
            }

            set module [expr {$group eq "top" ? $top : [get_name [[get_cells $group] cell]]}]
            if {$group eq "top" || $clock_name ne $budget_clock} {
                puts $report [format "%-8s %-14s %-14s %6d %9s %9.1f %9.1f %9.1f %7.1f %9s %7s %8s" \
                    $clock_name $group $module [llength $values] - $first $mean $last [expr {$last - $first}] - - -]
                continue
            }

            # The partition's clock pin is taken at the first cells that its clock port drives.
            set entry {}
            foreach pin [get_pins -quiet -of_objects [get_nets -quiet $group/$clock_name]] {
                set value [arrival $pin]
                if {$value ne ""} {
                    lappend entry [expr {$value - $source}]
                }
            }
            if {![llength $entry]} {
                fail_to_run "no arrival at the clock pin $group/$clock_name"
            }
            set pin_arrival [tcl::mathfunc::min {*}$entry]
            set latency [expr {$mean - $pin_arrival}]
            set budget [dict get $budgets $module]
            set off [expr {$latency - $budget}]
            puts $report [format "%-8s %-14s %-14s %6d %9.1f %9.1f %9.1f %9.1f %7.1f %9.1f %7s %+8.1f" \
                $clock_name $group $module [llength $values] $pin_arrival $first $mean $last [expr {$last - $first}] \
                $latency $budget $off]
            item [expr {abs($off) <= $tolerance}] "latency $group" \
                [format "%.1f ps from its clock pin (sinks %.1f to %.1f), budget %s +-%s" \
                    $latency [expr {$first - $pin_arrival}] [expr {$last - $pin_arrival}] $budget $tolerance]
        }

        set first [tcl::mathfunc::min {*}$all_values]
        set last [tcl::mathfunc::max {*}$all_values]
        item [expr {$last <= $insertion_max}] "insertion $clock_name" \
            [format "%.1f ps at most, at %s, over %d sinks; limit %s" $last $worst_name [llength $all_values] $insertion_max]
        item [expr {$last - $first <= $skew_max}] "skew $clock_name" \
            [format "%.1f ps (%.1f to %.1f); limit %s" [expr {$last - $first}] $first $last $skew_max]
    }
    close $report

    set verdict [expr {$failures ? "FAIL" : "PASS"}]
    puts "clock insertion $top: $verdict ($passes passed, $failures failed); table in $report_file"
    exit [expr {$failures ? 1 : 0}]
} message]} {
    fail_to_run $message
}
