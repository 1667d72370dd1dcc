# Flat timing of the hand-off set, loaded by its own script, with the figures that check-flat reports

source [file join [file dirname [info script]] sta_load.tcl]

proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

if {[catch {
    set handoff_dir [need_env HANDOFF_DIR]
    set figure_file [need_env FIGURE_FILE]
    need_env MODE
    need_env CORNER
    need_env LIB_FILES
    sta::set_thread_count [need_env THREADS]

    # the set as delivered, loaded by its own script
    read_quietly load_flat.tcl {source $handoff_dir/flat/load_flat.tcl}

    puts "[clock format [clock seconds] -format %T]  timing update"
    sta::find_timing_cmd 1

    # every driver with loads carries parasitics
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set bare {}
    foreach line [split $annotation "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [sta::find_pin $name]]
        if {$net eq ""} {
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        stop "[llength $bare] loaded drivers have no parasitics, first [lrange $bare 0 2]"
    }

    puts "[clock format [clock seconds] -format %T]  figures"
    set out [open $figure_file w]
    foreach {check side} {setup max hold min} {
        puts $out [format "FIGURE %s worst %s total %s failing %d" $check [ps [sta::worst_slack_cmd $side]] \
            [ps [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
    }

    # clock arrival at each reference pin of the port budgets, late and early
    set handle [open $handoff_dir/flat/emt_top_$::env(MODE)_$::env(CORNER).sdc]
    set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $handle]]]
    close $handle
    foreach reference $references {
        regexp {\{([^\}]+)\}} $reference -> name
        puts $out "REF $name [join [clock_arrival_ps $name]]"
    }

    # worst slack through each top port, for the comparison with the top's timing view
    foreach port [concat [all_inputs] [all_outputs]] {
        set direction [get_property $port direction]
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        if {$setup eq "" || $hold eq ""} {
            continue
        }
        puts $out [format "PORT %s %s %.3f %.3f" [get_full_name $port] $direction $setup $hold]
    }
    close $out
    puts "[clock format [clock seconds] -format %T]  figures in $figure_file"
} message]} {
    stop $message
}
