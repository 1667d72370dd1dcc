# Routing step of the ECO: the changed cells alone are legalized, and only the nets whose pins
# changed shape or moved are routed again. A threshold swap keeps a cell's outline and pin
# shapes, so a flop that only changed its threshold keeps its clock wiring, which the tree
# builder laid, and its other wires.

# What a cell was before its first change in a round: {inst master x y orient}
proc eco_origin {inst} {
    list $inst [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]
}

# Records a change, keeping the cell's state from before its first change.
proc eco_note {changes_var name origin} {
    upvar 1 $changes_var changes
    if {![dict exists $changes $name]} {
        dict set changes $name $origin
    }
}

# A master's outline and pin shapes in its own frame.
proc eco_pin_key {master} {
    set key [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend key [$mterm getName] [lsort $boxes]
    }
    return $key
}

# Legalizes the changed cells with every other cell held, then destroys the wires of each net
# on a changed cell whose pins moved or changed shape. Returns the number of cells whose wiring
# was kept.
proc eco_legalize_and_unwire {changes block} {
    set changed [lmap {name origin} $changes {lindex $origin 0}]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement
    set kept 0
    dict for {name origin} $changes {
        lassign $origin inst master x y orient
        if {[$inst getLocation] eq [list $x $y] && [$inst getOrient] eq $orient \
                && [eco_pin_key $master] eq [eco_pin_key [$inst getMaster]]} {
            incr kept
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "eco: [dict size $changes] cells changed, $kept of them with their pins in place and their wiring kept"
    return $kept
}
