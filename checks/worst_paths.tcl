# Ten worst paths of one level at one corner, from the outputs of its whole sign-off run

proc fail_to_run {message} {
    puts "ERROR  $message"
    exit 2
}

foreach name {LEVEL CORNER MODE CHECK RUN_DIR LIB_FILES REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_to_run "$name is not set"
    }
}
set run $::env(RUN_DIR)
set corner $::env(CORNER)
set netlist $run/layout/final.v
set spef $run/parasitics/$corner.spef
set mode $::env(MODE)
set constraints $run/timing/$mode/$corner/effective.sdc
foreach path [list $netlist $spef $constraints] {
    if {![file readable $path]} {
        fail_to_run "$path cannot be read"
    }
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $netlist
link_design $::env(LEVEL)
read_spef $spef

# The run's own constraints, as the timer wrote them out in ns, carry its derates and clocks.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $constraints

set delay [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
    fail_to_run "no $::env(CHECK) path was found"
}

# The SRAMs and register files have typical views only, and a partition's view stands for its
# own paths at the top, so a path through either is an estimate.
proc path_through {path_end} {
    set through {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $cell] || [string match fakeregfile* $cell] || $cell in {emt_bank emt_frontend}} {
            lappend through $cell
        }
    }
    return [lsort -unique $through]
}

proc path_line {label path_end} {
    set slack [format %.1f [expr {[get_property $path_end slack] * 1e3}]]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set through [path_through $path_end]
    if {$through eq ""} {
        set through "-"
    }
    return [format "%-4s %9s  %-48s %-48s %s" $label $slack $start $end [join $through ", "]]
}

set report [open $::env(REPORT_FILE) w]
puts $report [format "# %s, %s at %s, %s mode, from %s" $::env(LEVEL) $::env(CHECK) $corner $mode $run]
puts $report [format "%-4s %9s  %-48s %-48s %s" rank "slack ps" startpoint endpoint "through (estimate)"]
set rank 0
foreach path_end [lrange $ends 0 9] {
    incr rank
    puts $report [path_line $rank $path_end]
}

# the worst path from and to a memory or partition view, wherever it ranks
set estimated [get_cells -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile* || ref_name == emt_bank || ref_name == emt_frontend" *]
if {[llength $estimated]} {
    foreach direction {from to} {
        set worst [find_timing_paths -path_delay $delay -$direction $estimated -group_path_count 1 -sort_by_slack]
        if {[llength $worst]} {
            puts $report [path_line $direction [lindex $worst 0]]
        }
    }
}
close $report
puts "wrote $::env(REPORT_FILE): $rank paths"
