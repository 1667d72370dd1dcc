# Clock arrival from the top's clock pins at the partitions' clock pins and at the top's own
# flops. Arrivals are late, derates included, and count from the pin itself, so the input
# driver's delay is in them.

proc pin_arrival {corner pin clock} {
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        return $late
    }
    return ""
}

# partition clock pins of one clock, as a list of pin and arrival
proc partition_arrivals {corner clock} {
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet * -filter "ref_name =~ emt_*"]] {
        if {![get_property $pin is_clock]} continue
        if {$clock ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} continue
        set late [pin_arrival $corner [get_full_name $pin] $clock]
        if {$late ne ""} {
            lappend arrivals [get_full_name $pin] $late
        }
    }
    return $arrivals
}

proc flop_arrivals {corner clock} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match emt_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set late [pin_arrival $corner [get_full_name $pin] $clock]
        if {$late ne ""} {
            lappend arrivals $late
        }
    }
    return $arrivals
}

# middle of the spread of the partitions' core clock pins, late at SS
proc pin_middle {} {
    set pins [dict values [partition_arrivals ss clk]]
    expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2.0}
}

proc arrival_line {corner clock kind values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "%s %-7s %-10s %4d pins, from the clock pin %6.1f to %6.1f ps, mean %6.1f ps" \
        $corner $clock $kind [llength $values] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] $mean
}

# The caller sets stage to have the figures written.
if {[info exists stage]} {
    set lines {}
    foreach corner {ss ff} {
        foreach clock {clk reg_clk} {
            set pins [partition_arrivals $corner $clock]
            lappend lines [arrival_line $corner $clock partitions [dict values $pins]]
            lappend lines [arrival_line $corner $clock flops [flop_arrivals $corner $clock]]
            dict for {pin late} $pins {
                lappend lines [format "%s %-7s %-24s %6.1f ps" $corner $clock $pin $late]
            }
        }
    }
    set report [open $results/${stage}_clocks.txt w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}
