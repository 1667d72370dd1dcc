# Constraints of the top's ports for the chip in one mode, evaluated from the top's own
# usage: tclsh top_constraints.tcl MODE SOURCE_SDC OUTPUT ARRIVAL_FILE...
lassign $argv mode source_sdc output
set arrival_files [lrange $argv 3 end]
if {$mode ni {func shift} || ![llength $arrival_files]} {
    puts stderr "usage: tclsh top_constraints.tcl func|shift SOURCE_SDC OUTPUT ARRIVAL_FILE..."
    exit 2
}

# clock arrivals at the register that the budgets count from, by corner, from flat timing
set clocks {clk reg_clk}
set arrivals {}
foreach path $arrival_files {
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[string match #* [string trim $line]] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 6} {
            puts stderr "$path: not CORNER CLOCK REGISTER EARLY LATE MEAN: $line"
            exit 2
        }
        lassign $line corner clock register early late mean
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            puts stderr "$path: arrivals not understood: $line"
            exit 2
        }
        if {[dict exists $arrivals $corner $clock]} {
            puts stderr "$path: a second arrival of $clock at $corner: $line"
            exit 2
        }
        dict set arrivals $corner $clock [list $early $late $register]
    }
    close $handle
}
dict for {corner found} $arrivals {
    foreach clock $clocks {
        if {![dict exists $found $clock]} {
            puts stderr "no arrival of $clock at $corner in $arrival_files"
            exit 2
        }
    }
}

# The top's constraints are run with their commands recorded, not applied. Object queries give
# their own text back, marked so that it is written unquoted.
set commands {}
set mark \u0001

proc query {name args} {
    set words [list $name]
    foreach value $args {
        lappend words [expr {[llength $value] > 1 ? "{[join $value]}" : [list $value]}]
    }
    return "$::mark\[[join $words]\]"
}

proc record {name args} {
    set words [list $name]
    foreach value $args {
        if {[string index $value 0] eq $::mark} {
            lappend words [string range $value 1 end]
        } else {
            lappend words [list $value]
        }
    }
    lappend ::commands [join $words]
}

foreach name {create_clock set_clock_uncertainty set_clock_latency set_false_path
              set_case_analysis set_timing_derate set_driving_cell set_load set_multicycle_path} {
    proc $name {args} "record $name {*}\$args"
}
foreach name {get_ports get_clocks all_inputs all_outputs all_clocks} {
    proc $name {args} "query $name {*}\$args"
}

# Every port budget counts from the clock arrival at the register nearest the mean over every
# register of the copy, as flat timing counts it, and the view hides that register behind its
# clock pin. Such a delay is written from the clock pin instead: the budget plus that register's
# arrival on an input, the budget less it on an output, the late arrival in setup checks and the
# early one in hold checks, as a reference pin gives them.
proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin $::mark$clock]
}

proc port_delay {name args} {
    if {[lsearch -exact $args -reference_pin] < 0} {
        record $name {*}$args
        return
    }
    set options {}
    set sides {}
    set values {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -clock {lappend options -clock [lindex $args [incr i]]}
            -reference_pin {set clock [string range [lindex $args [incr i]] 1 end]}
            -max - -min {lappend sides $word}
            default {
                if {[string index $word 0] eq "-"} {
                    lappend options $word
                } else {
                    lappend values $word
                }
            }
        }
    }
    lassign $values budget ports
    if {[llength $values] != 2 || ![string is double -strict $budget]} {
        error "$name: no delay value and ports in $args"
    }
    set sign [expr {$name eq "set_input_delay" ? "+" : "-"}]
    foreach side [expr {[llength $sides] ? $sides : {-max -min}}] {
        set arrival [expr {$side eq "-max" ? "late" : "early"}]
        record $name {*}$options $side "$::mark\[expr {$budget $sign \$::emt_top_${arrival}($clock)}\]" $ports
    }
}

proc set_input_delay {args} {
    port_delay set_input_delay {*}$args
}

proc set_output_delay {args} {
    port_delay set_output_delay {*}$args
}

# A bound from a pin that ignores clock latency ends at a register inside the view, whose setup
# arc has that register's clock arrival taken off already. The bound is cut by the early arrival
# of the register's clock, so that it holds from the pin as before: rst_n ends at the core
# reset's synchronizer, on clk.
set bound_clocks {rst_n clk}

# The views are written in functional mode and have no arc from the scan enable, so its bound
# in shift mode would match no path of the macro. It is left out here, and the enable's tree
# inside the macro is timed by the flat constraints only.
set viewless_ports {scan_en}

proc set_max_delay {args} {
    set from [lindex $args [lsearch -exact $args -from]+1]
    if {"-ignore_clock_latency" ni $args || [string first "$::mark\[get_ports " $from] != 0} {
        record set_max_delay {*}$args
        return
    }
    if {[regexp {^.\[get_ports (\S+)\]$} $from -> port] && $port in $::viewless_ports} {
        lappend ::commands "# set_max_delay from $port left out: the view has no arc from it"
        return
    }
    if {![regexp {^.\[get_ports (\S+)\]$} $from -> port] || ![dict exists $::bound_clocks $port]} {
        error "set_max_delay from [string range $from 1 end]: the clock of the register where it ends is not known here"
    }
    set clock [dict get $::bound_clocks $port]
    set bound [lindex $args 0]
    if {![string is double -strict $bound]} {
        error "set_max_delay: the bound is not the first word of $args"
    }
    record set_max_delay "$::mark\[expr {$bound - \$::emt_top_early($clock)}\]" {*}[lrange $args 1 end]
}

# the layout's helper for the reference register, which the arrivals stand for
rename source tcl_source
proc source {path} {
    if {[file tail $path] ne "sdc.tcl"} {
        error "source $path: not expected in the constraints"
    }
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {
    set handle [open $source_sdc]
    set text [read $handle]
    close $handle
    uplevel #0 $text
} message]} {
    puts stderr "$source_sdc in $mode mode: $message"
    exit 2
}

# output
set lines [list \
    "# Generated by flow/handoff/top_constraints.tcl from flow/constraints/emt_top.sdc in $mode mode; do not edit." \
    "# Constraints of the emt_top macro's ports, to be read with one corner's emt_top timing view." \
    "" \
    "# The port budgets count from the mean clock arrival at the registers inside the macro, taken" \
    "# at the register nearest the mean over all of them, partitions included, as the flat" \
    "# constraints count them. Each delay below is written from the macro's clock pin instead, as" \
    "# the budget plus that register's arrival on an input, and the budget less it on an output." \
    "# The late arrival serves setup checks and the early one hold checks. A bound from a pin that" \
    "# ignores clock latency is cut by the early arrival, since the view's setup arc has taken it" \
    "# off already. Arrivals are in ps from the clock pin, early and late, with the register, at" \
    "# each corner of the views, from flat timing." \
    "set ::emt_top_arrivals {"]
foreach corner [lsort [dict keys $arrivals]] {
    lappend lines "    $corner \{"
    foreach clock $clocks {
        lappend lines "        [list $clock [dict get $arrivals $corner $clock]]"
    }
    lappend lines "    \}"
}
lappend lines "}" {*}[split [string trim {
# The corner is that of the loaded view, unless the reader sets ::emt_top_corner first.
if {![info exists ::emt_top_corner]} {
    set ::emt_top_corner {}
    foreach corner [dict keys $::emt_top_arrivals] {
        if {[llength [get_libs -quiet emt_top_$corner]]} {
            lappend ::emt_top_corner $corner
        }
    }
}
if {[llength $::emt_top_corner] != 1 || ![dict exists $::emt_top_arrivals $::emt_top_corner]} {
    error "load one corner's emt_top view, or set ::emt_top_corner to one of [dict keys $::emt_top_arrivals]"
}
foreach {clock times} [dict get $::emt_top_arrivals $::emt_top_corner] {
    lassign $times ::emt_top_early($clock) ::emt_top_late($clock)
}
}] \n] ""
lappend lines {*}$commands

set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts "$output: [llength $commands] commands in $mode mode, arrivals at [join [lsort [dict keys $arrivals]] {, }]"
