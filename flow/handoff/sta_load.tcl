# Reading a design into the timer for the hand-off scripts, sourced by each of them

proc stop {message} {
    puts "ERROR  $message"
    exit 2
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

# A warning while the design or its constraints are read leaves part of it untimed, so it stops the run.
proc read_quietly {step body} {
    puts "[clock format [clock seconds] -format %T]  $step"
    sta::redirect_string_begin
    set status [catch {uplevel 1 $body} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        stop "$step: $result"
    }
    set messages [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
    if {[llength $messages]} {
        stop "$step: [llength $messages] messages, first: [lindex $messages 0]"
    }
    return $result
}

# LIB_FILES, NETLISTS and TOP, then SPEF_FILES (the top's file bare, each partition's as
# INSTANCE=FILE) and the SRAMs' derate in TYPICAL_CELLS and TYPICAL_DERATE where they are set
proc load_design {} {
    set top [need_env TOP]
    if {[info exists ::env(THREADS)]} {
        sta::set_thread_count $::env(THREADS)
    }

    # The kit's cells have timing groups from output pins, which the reader skips.
    suppress_msg 1212
    foreach lib [need_env LIB_FILES] {
        read_quietly "library $lib" {read_liberty $lib}
    }
    foreach netlist [need_env NETLISTS] {
        read_quietly "netlist $netlist" {read_verilog $netlist}
    }
    if {![read_quietly "link of $top" {link_design $top}]} {
        stop "$top does not link"
    }

    if {[info exists ::env(SPEF_FILES)]} {
        foreach entry $::env(SPEF_FILES) {
            if {[regexp {^([^=]+)=(.+)$} $entry -> instance path]} {
                read_quietly "parasitics of $instance" {read_spef -path $instance $path}
            } else {
                read_quietly "parasitics of $top" {read_spef $entry}
            }
        }
    }

    # SRAMs with a typical view only take twice the derate, as in the flat check
    if {[info exists ::env(TYPICAL_CELLS)] && $::env(TYPICAL_CELLS) ne ""} {
        lassign [need_env TYPICAL_DERATE] early late
        foreach master $::env(TYPICAL_CELLS) {
            set cells [get_lib_cells -quiet */$master]
            if {![llength $cells]} {
                stop "no library cell $master"
            }
            set_timing_derate -early $early -cell_delay $cells
            set_timing_derate -late $late -cell_delay $cells
        }
    }
    return $top
}

# Rising clock arrival at a register clock pin, late and early, in ps
proc clock_arrival_ps {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        stop "no pin $name"
    }
    set arrivals {}
    foreach side {max min} {
        set value ""
        foreach vertex [$pin vertices] {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
            if {$path ne "NULL"} {
                set value [format %.3f [expr {[$path arrival] * 1e12}]]
            }
        }
        if {$value eq ""} {
            stop "no clock arrival at the reference pin $name"
        }
        lappend arrivals $value
    }
    return $arrivals
}
