# Figures of a stage: slack at each corner, clock arrival at the flops and the SRAMs, cell area.
# The caller sets stage; paths go to the results folder.

# worst and total negative slack, and failing ends, of one corner
proc corner_slack {corner delay} {
    with_output_to_variable text {
        report_checks -path_delay $delay -scenes $corner -slack_max 0 -format end \
            -group_path_count 100000 -endpoint_path_count 1
    }
    set total 0.0
    set count 0
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+) \(VIOLATED\)} $line -> slack]} {
            set total [expr {$total + $slack}]
            incr count
        }
    }
    set worst [worst_slack -$delay -scene $corner]
    return [format "worst %7.2f ps, total %9.2f ps, %d ends" $worst $total $count]
}

proc late_arrival {corner pin {clock clk}} {
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        return $late
    }
    return ""
}

# Late arrival of the rising clock at every clock pin, flops and SRAMs apart. The latency counts
# from the first cell behind the clock port, as the top's clock check counts it. A level with
# several clocks gets lines for each, named.
proc clock_arrivals {corner {clock clk}} {
    set port_loads [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
    set port [tcl::mathfunc::min {*}[lmap pin $port_loads {late_arrival $corner $pin $clock}]]
    set label [expr {[llength [all_clocks]] > 1 ? "$corner $clock" : $corner}]
    set arrivals {flops {} srams {}}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_memory]} continue
        set late [late_arrival $corner $pin $clock]
        if {$late ne ""} {
            dict lappend arrivals flops $late
        }
    }

    # The timer keeps one register clock pin for each memory, so a memory with a clock for each
    # port is found by its pins on the clock network.
    set memories [get_cells -quiet -hierarchical -filter is_memory]
    foreach pin [get_pins -quiet -of_objects $memories -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        if {$clock ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} continue
        set late [late_arrival $corner $pin $clock]
        if {$late ne ""} {
            dict lappend arrivals srams $late
        }
    }
    set lines {}
    dict for {kind values} $arrivals {
        if {![llength $values]} continue
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend lines [format "%s %-5s %4d pins, late arrival %6.1f to %6.1f ps, mean %6.1f ps, from the clock pin %6.1f ps" \
            $label $kind [llength $values] [tcl::mathfunc::min {*}$values] \
            [tcl::mathfunc::max {*}$values] $mean [expr {$mean - $port}]]
    }
    return [join $lines \n]
}

set lines {}
foreach corner {ss ff} {
    lappend lines "$corner setup: [corner_slack $corner max]"
    lappend lines "$corner hold:  [corner_slack $corner min]"
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach corner {ss ff} {
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            lappend lines [clock_arrivals $corner $clock]
        }
    }
}
with_output_to_variable area {report_design_area}
lappend lines [string trim $area]

set figures [open $results/${stage}_figures.txt w]
puts $figures [join $lines \n]
close $figures
puts [join $lines \n]

foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
        > $results/${stage}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
        > $results/${stage}_hold_$corner.txt
}
