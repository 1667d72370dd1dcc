# Constraints of one mode and corner written out as plain SDC, with the mean clock arrivals resolved

source [file join [file dirname [info script]] sta_load.tcl]

if {[catch {
    set out_file [need_env OUT_FILE]
    set tree_built [need_env CLOCK_TREE_BUILT]
    set top [load_design]

    set ::clock_tree_built $tree_built
    foreach sdc [need_env SDC_FILES] {
        read_quietly "constraints $sdc" {read_sdc $sdc}
    }
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }

    set scratch $out_file.tmp
    write_sdc -no_timestamp $scratch
    set handle [open $scratch]
    set lines [split [read $handle] "\n"]
    close $handle
    file delete $scratch

    # The writer lists the derates of library cells in no fixed order. They are sorted in place,
    # so that the same constraints always give the same file and checksum.
    set places [lsearch -all -regexp $lines {^set_timing_derate .*\[get_lib_cells }]
    set sorted [lsort [lmap place $places {lindex $lines $place}]]
    foreach place $places line $sorted {
        lset lines $place $line
    }
    set body [join $lines "\n"]
    set handle [open $out_file w]
    set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
    set corner [expr {[info exists ::env(CORNER)] ? " at $::env(CORNER)" : ""}]
    set stage [expr {$tree_built ? "after the clock tree" : "before the clock tree"}]
    puts $handle "# $top constraints in $mode mode$corner, $stage; times in ps, loads in fF"
    puts $handle "# Written by flow/handoff/write_constraints.tcl from $::env(SDC_FILES)"
    puts -nonewline $handle $body
    close $handle
    puts "wrote $out_file"

    # Each clock's port budgets count from one register clock pin, whose arrival the chip's
    # constraints of the top take from here, so that the top's views and flat timing count from
    # the same register.
    if {[info exists ::env(ARRIVAL_FILE)]} {
        set references {}
        foreach line $lines {
            if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
                     $line -> clock pin]} {
                dict lappend references $clock $pin
            }
        }
        if {![dict size $references]} {
            stop "$out_file: no port delay counts from a reference pin"
        }
        sta::find_timing_cmd 1
        set handle [open $::env(ARRIVAL_FILE) w]
        puts $handle "# corner clock register early late mean, in ps from the clock pin, from flat timing"
        dict for {clock pins} $references {
            set pins [lsort -unique $pins]
            if {[llength $pins] != 1} {
                stop "$clock counts its ports from [llength $pins] reference pins: $pins"
            }
            lassign [clock_arrival_ps [lindex $pins 0]] late early
            puts $handle [format "%s %s %s %s %s %.3f" [need_env CORNER] $clock [lindex $pins 0] $early $late \
                              [mean_clock_arrival $clock]]
        }
        close $handle
        puts "wrote $::env(ARRIVAL_FILE)"
    }
} message]} {
    stop $message
}
