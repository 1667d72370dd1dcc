# Setup and hold across the levels, flat, at one corner and in one mode

set capturing 0

proc fail_to_run {message} {
    if {$::capturing} {
        puts -nonewline [sta::redirect_string_end]
    }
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

# Runs a step with its messages captured and echoed. Any warning or error fails the run,
# because a name that the timer could not place leaves part of the design untimed.
proc strictly {step body} {
    progress $step
    sta::redirect_string_begin
    set ::capturing 1
    set status [catch {uplevel 1 $body} result]
    set ::capturing 0
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        fail_to_run "$step: $result"
    }
    set messages [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
    if {[llength $messages]} {
        fail_to_run "$step: [llength $messages] messages, first: [lindex $messages 0]"
    }
    return $result
}

proc progress {text} {
    puts "[clock format [clock seconds] -format %T]  $text"
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc has_loads {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}

# partition instance of a pin, or "top" or "port"
proc level_of {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        return port
    }
    set parts [split $name /]
    if {[llength $parts] > 2} {
        return [lindex $parts 0]
    }
    return top
}

# Every error below is caught, so that a run that stops short exits 2 and never passes.
if {[catch {
    set corner [need_env CORNER]
    set mode [need_env SIGNOFF_MODE]
    set top [need_env TOP]
    set report_file [need_env REPORT_FILE]
    set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 5}]
    if {[info exists ::env(THREADS)]} {
        sta::set_thread_count $::env(THREADS)
    }

    # SRAM masters and their early and late derate
    set typical_masters [need_env TYPICAL_CELLS]
    lassign [need_env TYPICAL_DERATE] typical_early typical_late
    if {![string is double -strict $typical_early] || ![string is double -strict $typical_late]} {
        fail_to_run "TYPICAL_DERATE needs an early and a late factor"
    }

    # The kit's own cells have timing groups from output pins, which the reader skips.
    suppress_msg 1212
    foreach lib [need_env LIB_FILES] {
        strictly "library $lib" {read_liberty [need_file $lib]}
    }

    # design, flat across the levels
    foreach netlist [need_env NETLISTS] {
        strictly "netlist $netlist" {read_verilog [need_file $netlist]}
    }
    if {![strictly "link of $top" {link_design $top}]} {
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

    # Each partition's SPEF is read at its instance path, the top's with no path, and every
    # partition instance needs its own.
    set partitions {}
    foreach instance [get_cells *] {
        if {![$instance is_leaf]} {
            dict set partitions [get_full_name $instance] ""
        }
    }
    set top_spef ""
    foreach entry [need_env SPEF_FILES] {
        if {[regexp {^([^=]+)=(.+)$} $entry -> instance path]} {
            if {![dict exists $partitions $instance]} {
                fail_to_run "$instance is no partition instance of $top"
            }
            if {[dict get $partitions $instance] ne ""} {
                fail_to_run "$instance has two SPEF files"
            }
            dict set partitions $instance [need_file $path]
        } elseif {$top_spef ne ""} {
            fail_to_run "two SPEF files for the top: $top_spef $entry"
        } else {
            set top_spef [need_file $entry]
        }
    }
    if {$top_spef eq ""} {
        fail_to_run "no SPEF file for the top $top"
    }
    dict for {instance path} $partitions {
        if {$path eq ""} {
            fail_to_run "no SPEF file for the partition instance $instance"
        }
    }
    # The top's SPEF goes first, because the partitions' nets join the top's networks at their
    # ports only when the top's network is there already.
    strictly "parasitics of $top" {read_spef $top_spef}
    dict for {instance path} $partitions {
        strictly "parasitics of $instance" {read_spef -path $instance $path}
    }

    # The top's constraints never meet an SRAM, which sits inside a partition's view at the top.
    # Flat, the SRAMs get the partitions' derate for a typical-only view here.
    set typical_cells {}
    foreach master $typical_masters {
        set cells [get_lib_cells -quiet */$master]
        if {![llength $cells]} {
            fail_to_run "no library cell $master"
        }
        lappend typical_cells {*}$cells
    }
    set_timing_derate -early $typical_early -cell_delay $typical_cells
    set_timing_derate -late $typical_late -cell_delay $typical_cells

    # The constraints are read as on the routed design, so the port budgets follow the tree.
    set ::clock_tree_built 1
    foreach sdc [need_env SDC_FILES] {
        strictly "constraints $sdc" {read_sdc [need_file $sdc]}
    }
    if {![llength [all_clocks]]} {
        fail_to_run "the constraints define no clock"
    }
    set_propagated_clock [all_clocks]

    progress "timing update"
    sta::find_timing_cmd 1

    # Every loaded net must carry parasitics, or its delay reads short. Clock nets are named first.
    progress "annotation"
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set bare_clock {}
    set bare_data {}
    foreach line [split $annotation "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set driver [sta::find_pin $name]
        if {$driver in {"" NULL}} {
            fail_to_run "unannotated driver $name is no pin or port"
        }
        if {![has_loads $driver]} {
            continue
        }
        if {[sta::is_clock $driver]} {
            lappend bare_clock $name
        } else {
            lappend bare_data $name
        }
    }
    if {[regexp {Found (\d+) partially unannotated} $annotation -> partial] && $partial} {
        fail_to_run "$partial drivers have parasitics that reach only some of their loads"
    }
    if {[llength $bare_clock]} {
        fail_to_run "[llength $bare_clock] clock drivers have no parasitics, first [lrange $bare_clock 0 2]"
    }
    if {[llength $bare_data]} {
        fail_to_run "[llength $bare_data] loaded drivers have no parasitics, first [lrange $bare_data 0 2]"
    }

    # Every register clock pin must see a clock edge, so that a clock gate that stops it shows
    # here rather than as missing checks. The pin keeps its clock in the properties even then, so
    # the arrival is tested.
    progress "clocked registers"
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival < -1e9} {
            lappend unclocked [get_full_name $pin]
        }
    }
    if {[llength $unclocked]} {
        fail_to_run "[llength $unclocked] register clock pins see no clock edge, first [lrange $unclocked 0 2]"
    }

    # Shift mode leaves scan_en free. Its setup and hold are judged at every scan flop's select
    # pin and every clock gate's test pin, each of which must be reached from the port.
    set enable_figures {}
    if {$mode eq "shift"} {
        progress "scan enable"
        set enable_port [get_ports -quiet scan_en]
        if {![llength $enable_port]} {
            fail_to_run "shift mode finds no scan_en port"
        }
        set enable_pins {select {} test {}}
        foreach {kind pattern} {select SDF* test ICG*} {
            foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
                dict lappend enable_pins $kind {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
            }
        }
        if {![llength [dict get $enable_pins select]] && ![llength [dict get $enable_pins test]]} {
            fail_to_run "shift mode finds no scan flop and no clock gate"
        }
        foreach {check side} {setup max hold min} {
            set reached {}
            foreach path_end [find_timing_paths -from $enable_port -to [concat {*}[dict values $enable_pins]] \
                                  -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
                dict set reached [get_full_name [get_property $path_end endpoint]] [$path_end slack]
            }
            foreach kind {select test} {
                set count 0
                set worst ""
                set missing {}
                foreach pin [dict get $enable_pins $kind] {
                    set name [get_full_name $pin]
                    if {![dict exists $reached $name]} {
                        lappend missing $name
                        continue
                    }
                    incr count
                    set slack [dict get $reached $name]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
                dict set enable_figures $check $kind [list [llength [dict get $enable_pins $kind]] $count $worst $missing]
            }
        }
    }

    # slack and failing ends
    progress "slack"
    set figures {}
    foreach {check side} {setup max hold min} {
        set worst [sta::worst_slack_cmd $side]
        if {$worst > 1e-3} {
            fail_to_run "no $check check was timed"
        }
        dict set figures $check worst $worst
        dict set figures $check total [sta::total_negative_slack_cmd $side]
        dict set figures $check failing [sta::endpoint_violation_count $side]
    }

    # Ends within 50 ps of failing are grouped by the level of their start and end, so that a
    # budget that does not add up across a boundary shows as one line.
    progress "ends by level"
    set near 50e-12
    set crossings {}
    foreach {check side} {setup max hold min} {
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                              -slack_max [sta::time_sta_ui $near]] {
            set slack [$path_end slack]
            set key [list $check [level_of [get_property $path_end startpoint]] [level_of [get_property $path_end endpoint]]]
            lassign [expr {[dict exists $crossings $key] ? [dict get $crossings $key] : {0 0 1}}] count failing worst
            dict set crossings $key [list [incr count] [expr {$failing + ($slack < 0)}] [expr {min($worst, $slack)}]]
        }
    }

    # report
    progress "report"
    set report [open $report_file w]
    puts $report "Flat timing of $top at $corner in $mode mode, in ps"
    puts $report ""
    puts $report [format "%-6s %10s %12s %8s" check worst total failing]
    foreach check {setup hold} {
        puts $report [format "%-6s %10s %12s %8d" $check [ps [dict get $figures $check worst]] \
            [ps [dict get $figures $check total]] [dict get $figures $check failing]]
    }
    puts $report ""
    puts $report "Ends within [ps $near] ps of failing, by level"
    puts $report [format "%-6s %-12s %-12s %8s %8s %10s" check from to ends failing worst]
    foreach key [lsort [dict keys $crossings]] {
        lassign [dict get $crossings $key] count failing worst
        puts $report [format "%-6s %-12s %-12s %8d %8d %10s" {*}$key $count $failing [ps $worst]]
    }
    if {[dict size $enable_figures]} {
        puts $report ""
        puts $report "Paths from scan_en"
        puts $report [format "%-6s %-18s %8s %8s %10s" check pins all timed worst]
        dict for {check kinds} $enable_figures {
            dict for {kind counts} $kinds {
                lassign $counts total count worst
                puts $report [format "%-6s %-18s %8d %8d %10s" $check [dict get {select "scan flop SE" test "clock gate SE"} $kind] \
                    $total $count [expr {$worst eq "" ? "-" : [ps $worst]}]]
            }
        }
    }
    close $report
    foreach {check side} {setup max hold min} {
        report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
            -format full_clock_expanded -fields {input_pin net slew capacitance fanout} -digits 1 >> $report_file
    }

    set failures 0
    foreach check {setup hold} {
        set worst [dict get $figures $check worst]
        set failing [dict get $figures $check failing]
        set text [format "%s ps worst, %s ps total, %d failing ends" [ps $worst] \
            [ps [dict get $figures $check total]] $failing]
        if {$worst >= 0 && $failing == 0} {
            puts "PASS  $check $corner $mode: $text"
        } else {
            puts "FAIL  $check $corner $mode: $text"
            incr failures
        }
    }
    dict for {check kinds} $enable_figures {
        set parts {}
        set passed 1
        set worst ""
        set missing {}
        dict for {kind counts} $kinds {
            lassign $counts total count kind_worst kind_missing
            lappend parts "$count of $total [dict get {select {scan flop select pins} test {clock gate test pins}} $kind]"
            if {$count < $total} {
                set passed 0
                lappend missing {*}$kind_missing
            }
            if {$kind_worst ne "" && ($worst eq "" || $kind_worst < $worst)} {
                set worst $kind_worst
            }
        }
        set text "[join $parts { and }] timed from scan_en"
        if {$worst ne ""} {
            append text ", [ps $worst] ps worst"
            if {$worst < 0} {
                set passed 0
            }
        }
        if {[llength $missing]} {
            append text ", first untimed [lrange $missing 0 2]"
        }
        puts "[expr {$passed ? "PASS" : "FAIL"}]  scan enable $check $corner $mode: $text"
        incr failures [expr {!$passed}]
    }
    set verdict [expr {$failures ? "FAIL" : "PASS"}]
    puts "flat timing $top $corner $mode: $verdict; paths in $report_file"
    exit [expr {$failures ? 1 : 0}]
} message]} {
    fail_to_run $message
}
