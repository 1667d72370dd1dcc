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
} message]} {
    stop $message
}
