# Worst setup and hold slack of each group of the top's ports, in one mode at one corner, on the
# top's timing view in a wrapper, and each port's slack in PORT_FILE where that is set

source [file join [file dirname [info script]] sta_load.tcl]

# port groups: name, ports, check kind
set groups {
    lookups_in    {lkp*_valid lkp*_key* lkp*_tag*}                from
    results_out   {lkp*_ready res*}                               to
    register_in   {reg_req reg_write reg_addr* reg_wdata* reg_rst_n} from
    register_out  {reg_ack reg_rdata*}                            to
    core_reset    {rst_n}                                         from
    scan_in       {scan_in*}                                      from
    scan_out      {scan_out*}                                     to
    scan_enable   {scan_en}                                       from
}

if {[catch {
    set mode [need_env SIGNOFF_MODE]
    set report_file [need_env REPORT_FILE]
    set top [load_design]

    set ::clock_tree_built 1
    foreach sdc [need_env SDC_FILES] {
        read_quietly "constraints $sdc" {read_sdc $sdc}
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }

    set lines [list "Port slack of $top in $mode mode, in ps, worst over the group's ports" \
                   [format "%-14s %6s %10s %10s" group ports setup hold]]
    set failures 0
    set untimed {}
    set port_lines {}
    foreach {name patterns direction} $groups {
        set ports [get_ports -quiet $patterns]
        set figures {}
        foreach side {max min} check {setup hold} {
            set worst ""
            foreach path_end [find_timing_paths -$direction $ports -path_delay $side -group_path_count 100000 \
                                  -endpoint_path_count 1] {
                set slack [$path_end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} {
                lappend figures "untimed"
                lappend untimed $name:$check
            } else {
                lappend figures [format %.1f [expr {$worst * 1e12}]]
                if {$worst < 0} {
                    incr failures
                }
            }
        }
        lappend lines [format "%-14s %6d %10s %10s" $name [llength $ports] {*}$figures]

        # each port's own slack, in ps, for the comparison with flat timing
        foreach port $ports {
            set slacks {}
            foreach property {slack_max slack_min} {
                set slack [get_property $port $property]
                lappend slacks [expr {[string is double -strict $slack] ? [format %.3f $slack] : "untimed"}]
            }
            lappend port_lines [format "PORT %s %s %s %s %s" [get_full_name $port] $name \
                                    [get_property $port direction] {*}$slacks]
        }
    }
    if {[info exists ::env(PORT_FILE)]} {
        set handle [open $::env(PORT_FILE) w]
        puts $handle [join $port_lines \n]
        close $handle
    }
    set report [open $report_file w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]

    # Checks that the mode or the view leaves out are named in UNTIMED (group:check); any other
    # untimed group is a fault.
    set expected [expr {[info exists ::env(UNTIMED)] ? $::env(UNTIMED) : {}}]
    set unexpected {}
    foreach entry $untimed {
        if {$entry ni $expected} {
            lappend unexpected $entry
        }
    }
    if {[llength $unexpected]} {
        puts "ERROR  untimed: [join $unexpected {, }]"
        exit 2
    }
    puts "port slack $top $mode: [expr {$failures ? "FAIL, $failures negative" : "PASS"}]"
    exit [expr {$failures ? 1 : 0}]
} message]} {
    stop $message
}
