# Power of each instance of one sign-off power run, with its kind, and the flops' and memories'
# power with only their clock pins toggling

proc fail_to_run {message} {
    puts "ERROR  $message"
    exit 2
}

proc need_file {path} {
    if {![file readable $path]} {
        fail_to_run "$path cannot be read"
    }
    return $path
}

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

# Every error below is caught, so that a run that stops short exits 2 and never passes.
if {[catch {
    foreach name {RUN_DIR TABLE_FILE} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail_to_run "$name is not set"
        }
    }
    set run $::env(RUN_DIR)

    # inputs of the run's own power session
    set session [need_file $run/power/power.tcl]
    set handle [open $session]
    set text [read $handle]
    close $handle
    set inputs {}
    foreach key {libs odb spef annotate} {
        if {![regexp -line "^set ::so::$key (.*)\$" $text -> value]} {
            fail_to_run "$session sets no ::so::$key"
        }
        regexp {^\[list (.*)\]$} $value -> value
        dict set inputs $key $value
    }
    set libs [dict get $inputs libs]
    foreach key {odb spef annotate} {
        dict set inputs $key [lindex [dict get $inputs $key] 0]
    }
    if {![llength $libs]} {
        fail_to_run "$session names no Liberty file"
    }
    foreach lib $libs {
        read_liberty [need_file $lib]
    }
    read_db [need_file [dict get $inputs odb]]
    set spef [need_file [dict get $inputs spef]]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source [need_file $run/power/ports.sdc]
    namespace eval ::so {}
    source [need_file [dict get $inputs annotate]]

    # power at the run's activity
    set instances [sta::network_leaf_instances]
    if {![llength $instances]} {
        fail_to_run "[dict get $inputs odb] holds no instance"
    }
    set power {}
    foreach inst $instances {
        dict set power [plain $inst] [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
    }

    # Registers and macros keep their clock pins' activity, and every other pin of theirs is held
    # at its duty with no toggle. The flops' power is then their clock pins' alone.
    set registers {}
    foreach inst [all_registers -cells] {
        dict set registers [plain $inst] $inst
    }
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [string map {\\ {}} [$inst getName]] 1
        }
    }
    set clock_pins {}
    set output_pins {}
    set held {}
    set held_pins {}
    foreach inst $instances {
        set name [plain $inst]
        if {![dict exists $macros $name] && ![dict exists $registers $name]} continue
        dict set held $name 1
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            set lib_pin [$pin liberty_port]
            set port [get_name $lib_pin]
            if {[get_property $lib_pin is_register_clock] || [get_property $lib_pin is_clock]} {
                dict lappend clock_pins $name $port
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                dict lappend output_pins $name $port
            }
            lappend held_pins $pin [lindex [get_property $pin activity] 1]
        }
    }

    # Each new activity invalidates the propagated ones, so every duty is read before any is set.
    foreach {pin duty} $held_pins {
        sta::set_power_pin_activity $pin 0 $duty
    }
    set clock_only {}
    foreach inst $instances {
        set name [plain $inst]
        if {[dict exists $held $name]} {
            dict set clock_only $name [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 1]
        }
    }

    # The mode's clocks find the tree: a cell that is neither a register nor a macro and whose
    # output carries a clock belongs to it.
    # The run's macro views have their clocked arcs made combinational, which would carry the clock
    # on into the logic behind every memory, so the macros are cut out here.
    foreach inst $instances {
        if {[dict exists $macros [plain $inst]]} {
            set_disable_timing $inst
        }
    }
    set mode_sdc [need_file $run/power/mode.sdc]
    set handle [open $mode_sdc]
    set clocks 0
    foreach line [split [read $handle] "\n"] {
        if {[string match "create_clock *" $line] || [string match "create_generated_clock *" $line]} {
            eval $line
            incr clocks
        }
    }
    close $handle
    if {!$clocks} {
        fail_to_run "$mode_sdc defines no clock"
    }
    set tree {}
    foreach pin [get_pins -hierarchical * -filter {direction == output}] {
        if {[llength [get_property $pin clocks]]} {
            dict set tree [plain [$pin instance]] 1
        }
    }

    # each register's clock, and the port that each clock enters at
    set register_clock {}
    foreach name [dict keys $registers] {
        foreach pin [get_pins -quiet -of_objects [dict get $registers $name]] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            if {[get_name [$pin liberty_port]] ni [dict get $clock_pins $name]} continue
            set clocks_here [get_property $pin clocks]
            if {[llength $clocks_here]} {
                dict set register_clock $name [get_name [lindex $clocks_here 0]]
            }
        }
    }

    # table
    set table [open $::env(TABLE_FILE) w]
    foreach clock [all_clocks] {
        set sources [lmap source [get_property $clock sources] {plain $source}]
        puts $table "# clock [get_name $clock] [join $sources ,]"
    }
    puts $table "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\tclock_only_internal_w\tclock_only_switching_w\tclock_pins\toutput_pins\tclock"
    foreach inst $instances {
        set name [plain $inst]
        set cell [get_property $inst ref_name]
        if {[$inst liberty_cell] eq "NULL"} {
            foreach pin [get_pins -quiet -of_objects $inst] {
                if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
                    fail_to_run "no Liberty for $cell ($name), which is connected"
                }
            }
            set kind physical
        } elseif {[dict exists $macros $name]} {
            set kind macro
        } elseif {[dict exists $tree $name]} {
            set kind clock_tree
        } elseif {[dict exists $registers $name]} {
            set kind register
        } else {
            set kind logic
        }
        set only {0 0}
        if {[dict exists $clock_only $name]} {
            set only [dict get $clock_only $name]
        }
        set clocks_of {}
        set outputs_of {}
        if {[dict exists $clock_pins $name]} {
            set clocks_of [dict get $clock_pins $name]
        }
        if {[dict exists $output_pins $name]} {
            set outputs_of [dict get $output_pins $name]
        }
        set clock_of {}
        if {[dict exists $register_clock $name]} {
            set clock_of [dict get $register_clock $name]
        }
        puts $table [join [list $name $cell $kind {*}[dict get $power $name] {*}$only [join $clocks_of ,] [join $outputs_of ,] $clock_of] \t]
    }
    close $table
    puts "power kinds: [llength $instances] instances, [dict size $registers] registers, [dict size $tree] clock tree cells"

    # Clock gates (the kit's integrated clock gates, ICG cells), and the registers and memory
    # clock pins that each one clocks through the tree below it
    set gates {}
    foreach inst $instances {
        if {[string match ICG* [get_property $inst ref_name]]} {
            lappend gates $inst
        }
    }
    set flops $registers
    set gated {}
    set gated_macros {}
    set gate_file [open $::env(TABLE_FILE).gates w]
    puts $gate_file "gate\tflops\tmemory_clock_pins"
    foreach gate $gates {
        set behind_flops 0
        set behind_macros 0
        set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set owner [plain [$pin instance]]
                set port [get_name [$pin liberty_port]]
                if {[dict exists $tree $owner]} {
                    lappend nets {*}[get_nets -of_objects [get_pins -of_objects [$pin instance] -filter "direction == output"]]
                } elseif {[dict exists $flops $owner] && $port in [dict get $clock_pins $owner]} {
                    dict set gated $owner 1
                    incr behind_flops
                } elseif {[dict exists $macros $owner] && $port in [dict get $clock_pins $owner]} {
                    dict set gated_macros "$owner/$port" 1
                    incr behind_macros
                }
            }
        }
        puts $gate_file [join [list [plain $gate] $behind_flops $behind_macros] \t]
    }
    set macro_clock_pins 0
    dict for {name ports} $clock_pins {
        if {[dict exists $macros $name]} {
            incr macro_clock_pins [llength $ports]
        }
    }
    close $gate_file
    puts [format "clock gates: %d gates, %d of %d flops and %d of %d memory clock pins behind one" \
        [llength $gates] [dict size $gated] [dict size $flops] [dict size $gated_macros] $macro_clock_pins]
} message]} {
    fail_to_run $message
}
