# Slack at the register inputs that a metal ECO rewired, on a layout and its extracted wires, at
# SS and FF. Run on the base and on the ECO's result with the same list.
set ::clock_tree_built 1
set layout $::env(LAYOUT)
source flow/common/read_layout.tcl
read_spef $::env(SPEF)
read_sdc flow/constraints/$level.sdc
set_propagated_clock [all_clocks]

proc slack_ps {pin kind corner} {
    set paths [find_timing_paths -to $pin -path_delay $kind -corner $corner]
    if {![llength $paths]} {
        return "untimed"
    }
    format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]
}

set report [open $::env(REPORT) w]
puts $report [format "%-48s %9s %9s %9s %9s" "end ($layout)" "setup SS" "setup FF" "hold SS" "hold FF"]
set ends_file [open $::env(ENDS)]
foreach name [split [string trim [read $ends_file]] \n] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        puts $report [format "%-48s %s" $name "not in this layout"]
        continue
    }
    puts $report [format "%-48s %9s %9s %9s %9s" $name [slack_ps $pin max ss] [slack_ps $pin max ff] \
        [slack_ps $pin min ss] [slack_ps $pin min ff]]
}
close $ends_file
close $report
