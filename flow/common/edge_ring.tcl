# Edge ring of a partition. Its own signal wires keep out of a ring along the outline on the pin
# layers, except over each pin of that layer, so that the top's router reaches every pin with
# room round it. The blockages stay in the database and go into the abstract.
set ring 0.5
set pin_clearance 0.2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]
set depth [expr {round($ring * $dbu)}]
set clearance [expr {round($pin_clearance * $dbu)}]

# the pieces of one edge's strip from begin to end that no pin span covers
proc free_pieces {begin end spans} {
    set pieces {}
    set from $begin
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low > $from} {
            lappend pieces [list $from $low]
        }
        set from [expr {max($from, $high)}]
    }
    if {$from < $end} {
        lappend pieces [list $from $end]
    }
    return $pieces
}

# Each pin opens the ring on all three layers, since the router may drop onto it from the
# layer above. A macro on the edge, with its halo, is left to its own blockages, since its
# pins may lie within the ring.
set spans {north {} south {} east {} west {}}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set along_x [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
            set along_y [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
            if {[$box yMax] >= $die_top} {
                dict lappend spans north $along_x
            } elseif {[$box yMin] <= $die_bottom} {
                dict lappend spans south $along_x
            } elseif {[$box xMax] >= $die_right} {
                dict lappend spans east $along_y
            } elseif {[$box xMin] <= $die_left} {
                dict lappend spans west $along_y
            }
        }
    }
}
set halo [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set along_x [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    set along_y [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    if {[$box yMax] > $die_top - $depth} {
        dict lappend spans north $along_x
    }
    if {[$box yMin] < $die_bottom + $depth} {
        dict lappend spans south $along_x
    }
    if {[$box xMax] > $die_right - $depth} {
        dict lappend spans east $along_y
    }
    if {[$box xMin] < $die_left + $depth} {
        dict lappend spans west $along_y
    }
}

set blockages 0
foreach layer_name {M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach piece [free_pieces $die_left $die_right [dict get $spans north]] {
        odb::dbObstruction_create $block $layer [lindex $piece 0] [expr {$die_top - $depth}] [lindex $piece 1] $die_top
        incr blockages
    }
    foreach piece [free_pieces $die_left $die_right [dict get $spans south]] {
        odb::dbObstruction_create $block $layer [lindex $piece 0] $die_bottom [lindex $piece 1] [expr {$die_bottom + $depth}]
        incr blockages
    }
    foreach piece [free_pieces $die_bottom $die_top [dict get $spans east]] {
        odb::dbObstruction_create $block $layer [expr {$die_right - $depth}] [lindex $piece 0] $die_right [lindex $piece 1]
        incr blockages
    }
    foreach piece [free_pieces $die_bottom $die_top [dict get $spans west]] {
        odb::dbObstruction_create $block $layer $die_left [lindex $piece 0] [expr {$die_left + $depth}] [lindex $piece 1]
        incr blockages
    }
}
puts "edge ring: $blockages routing blockages on M4 to M6, $ring um deep"
