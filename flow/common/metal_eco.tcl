# Metal-only ECO on a level's final base layout. The level's change script rewires spare and tie
# cells with the procedures below; no cell is added, removed, moved or resized. Only the nets
# whose pins changed lose their wires and are routed again, on the level's signal layers, so
# the first layer that can change is V1 and M1 changes only by the vias' enclosures on pins.
set ::clock_tree_built 1
set layout $::env(BASE_LAYOUT)
source flow/common/read_layout.tcl
read_spef $::env(BASE_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set touched {}
set used {}
set eco_ends {}
set log [open $results/metal_eco.txt w]

proc eco_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "metal ECO: '$pattern' matches [llength $found] cells"
    }
    return [lindex $found 0]
}

proc eco_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc eco_net_of {inst pin} {
    set net [[eco_pin $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "metal ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

# A pin's centre in dbu.
proc eco_place {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The unused spare of a master nearest to a point, given as a list of cells whose centre it takes.
proc eco_spare {master_pattern near} {
    global used
    set sx 0
    set sy 0
    foreach inst $near {
        lassign [eco_place $inst] x y
        incr sx $x
        incr sy $y
    }
    set x [expr {$sx / [llength $near]}]
    set y [expr {$sy / [llength $near]}]
    set best ""
    set best_distance 1e30
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [lsearch -exact $used $name] >= 0} continue
        if {![string match $master_pattern [[$inst getMaster] getName]]} continue
        lassign [eco_place $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    if {$best eq ""} {
        error "metal ECO: no spare $master_pattern left"
    }
    lappend used [$best getName]
    $best setDoNotTouch 0
    return $best
}

proc eco_touch {net} {
    global touched
    if {$net ne "NULL" && [lsearch -exact $touched [$net getName]] < 0} {
        lappend touched [$net getName]
    }
}

# Moves a pin to a net, taking it off the tie or net that it was on.
proc eco_connect {inst pin net} {
    global log
    set iterm [eco_pin $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    eco_touch $net
    if {$pin eq "D"} {
        lappend ::eco_ends "[string map {\\ {}} [$inst getName]]/D"
    }
    puts $log [format "%s/%s: %s -> %s" [$inst getName] $pin \
        [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    eco_touch $net
    return $net
}

# rewiring
global_route -start_incremental
source $::env(ECO_CHANGE)

foreach name $touched {
    set net [$block findNet $name]
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $log "spares used: [llength $used]"
foreach name $used {
    set inst [$block findInst $name]
    puts $log [format "  %s %s at %.3f %.3f" $name [[$inst getMaster] getName] \
        {*}[lmap c [$inst getLocation] {expr {$c / double($dbu)}}]]
}
puts $log "nets routed again: [llength $touched]"
foreach name $touched {
    puts $log "  $name"
}
close $log
set cells_file [open $results/metal_eco_cells.txt w]
puts $cells_file [join $used \n]
close $cells_file
set ends_file [open $results/metal_eco_ends.txt w]
puts $ends_file [join $eco_ends \n]
close $ends_file

global_route -end_incremental -congestion_report_file $results/congestion_metal_eco.rpt
detailed_route -output_drc $results/metal_eco_drc.rpt -verbose 1
check_antennas -report_file $results/metal_eco_antenna.rpt

# The fillers stand as they were, since no cell moved.
check_placement
global_connect
source flow/common/spare_keep.tcl
write_def $results/final.def
write_db $results/final.odb
write_verilog $results/final.v

# timing on extracted wires
set stage final
source flow/common/extract.tcl
source flow/common/stage_report.tcl
