# Scan chains by location, after a first placement. The caller sets scan_chains, a dict from
# each clock port to its chain numbers (scan_in[n] and scan_out[n]). Each clock's flops are
# cut into as many vertical strips of equal count, and each strip is walked up and down in an
# even number of lanes, so that a chain starts and ends at the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_width 6.0

# The clock port behind a flop, through clock gates and buffers.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set cell [$driver getInst]
            foreach pin {CLK A} {
                set input [$cell findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $port connect $net
    }
    return $net
}

proc output_net {flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_QN"]
        $pin connect $net
    }
    return $net
}

# The tie that held a scan output low, with its buffers, once nothing reads it.
proc remove_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set iterms [$net getITerms]
    if {[llength $iterms] > 1 || ([llength $iterms] == 1 && ![[lindex $iterms 0] isOutputSignal])} return
    set inputs {}
    foreach iterm $iterms {
        set cell [$iterm getInst]
        foreach pin [$cell getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unread $input
    }
}

# flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_port [$inst findITerm CLK]] $inst
    }
}

set chain_file [open $results/scan_chains.txt w]
dict for {clock flops} $domains {
    if {![dict exists $scan_chains $clock]} {
        error "scan: [llength $flops] flops on clock '$clock', which has no chain"
    }
    set chains [dict get $scan_chains $clock]
    set placed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend placed [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $flop]
    }
    set placed [lsort -real -index 0 $placed]
    set count [llength $placed]

    for {set strip 0} {$strip < [llength $chains]} {incr strip} {
        set chain [lindex $chains $strip]
        set members [lrange $placed [expr {$strip * $count / [llength $chains]}] \
            [expr {($strip + 1) * $count / [llength $chains] - 1}]]
        set west [lindex $members 0 0]
        set east [lindex $members end 0]
        set lanes [expr {max(2, 2 * round(($east - $west) / (2 * $lane_width)))}]
        set width [expr {($east - $west) / $lanes + 1e-6}]

        set walk {}
        foreach member $members {
            lassign $member x y flop
            set lane [expr {min($lanes - 1, int(($x - $west) / $width))}]
            set height [expr {$lane % 2 ? -$y : $y}]
            lappend walk [list $lane $height $flop]
        }
        set order [lmap step [lsort -integer -index 0 [lsort -real -index 1 $walk]] {lindex $step 2}]

        # A chain must not end on a synchronizer's first stage, so the last flop that is none
        # moves to the end. Several first stages can stand together at a chain's end.
        set last [llength $order]
        while {$last > 0 && [regexp {sync[^.]*\.stage\[0\]} [string map {\\ {}} [[lindex $order $last-1] getName]]]} {
            incr last -1
        }
        if {$last > 0 && $last < [llength $order]} {
            set order [concat [lreplace $order $last-1 $last-1] [list [lindex $order $last-1]]]
        }

        # SDFH has only QN, so every flop passes the chain's value on inverted.
        set previous [port_net scan_in\[$chain\]]
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [output_net $flop]
        }
        set out_port [$block findBTerm scan_out\[$chain\]]
        set tie_net [$out_port getNet]
        $out_port disconnect
        remove_unread $tie_net
        $out_port connect $previous

        puts $chain_file "chain $chain clock $clock length [llength $order]"
        foreach flop $order {
            puts $chain_file "  [string map {\\ {}} [$flop getName]]"
        }
        puts "scan: chain $chain on $clock, [llength $order] flops"
    }
}
close $chain_file
