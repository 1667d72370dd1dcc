# Spare cells for metal-only fixes, placed after the first global placement and before the scan
# chains are stitched. The caller sets:
#   spare_pitch      grid pitch in um; a cluster stands in each grid square that holds at least
#                    spare_least_cells placed cells, at their centroid
#   spare_mix        masters of a grid cluster
#   spare_focus      list of {pattern clusters mix}: extra clusters among the cells whose names
#                    match pattern, where late changes are likeliest
# Each cluster's inputs are tied to one TIELO of its own and its outputs are left open. Spare flops
# take the clock of the nearest flop on a clock port's own net, so never a gated clock, and
# join the scan chains; the stitcher treats them as any other flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]

# Occupied spans of each row: macros with their halo, fixed cells and hard blockages.
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
    list $row [lindex [$row getOrigin] 1]
}]]
set site [[lindex $rows 0 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set halo [expr {round(1.5 * $dbu)}]

set blocked {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isFixed]} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_spans {row_y} {
    global blocked row_height
    set spans {}
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$y0 < $row_y + $row_height && $y1 > $row_y} {
            lappend spans [list $x0 $x1]
        }
    }
    return $spans
}

set row_blocked {}
foreach entry $rows {
    lassign $entry row y
    dict set row_blocked $y [row_spans $y]
}

# The free site nearest to (x, y) for a cell of the given width, searched over the nearest rows.
proc free_site {x y width} {
    global rows row_blocked site_width dbu
    set best {}
    set best_distance 1e30
    foreach entry $rows {
        lassign $entry row row_y
        set dy [expr {abs($row_y - $y)}]
        if {$dy > 20 * $dbu || $dy > $best_distance} continue
        set row_box [$row getBBox]
        set low [$row_box xMin]
        set high [expr {[$row_box xMax] - $width}]
        set spans [lsort -integer -index 0 [dict get $row_blocked $row_y]]
        # candidate places: the point itself and each span's edges, snapped to sites
        set candidates [list $x]
        foreach span $spans {
            lassign $span x0 x1
            lappend candidates $x1 [expr {$x0 - $width}]
        }
        foreach cx $candidates {
            set cx [expr {$low + round(double($cx - $low) / $site_width) * $site_width}]
            if {$cx < $low || $cx > $high} continue
            set clear 1
            foreach span $spans {
                lassign $span x0 x1
                if {$cx < $x1 && $cx + $width > $x0} {
                    set clear 0
                    break
                }
            }
            if {!$clear} continue
            set distance [expr {abs($cx - $x) + $dy}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $row $cx $row_y]
            }
        }
    }
    return $best
}

proc place_spare {master name x y} {
    global block row_blocked
    set width [$master getWidth]
    set site [free_site $x $y $width]
    if {$site eq ""} {
        error "spare cells: no free site near [expr {$x / 1000.0}] [expr {$y / 1000.0}] for $name"
    }
    lassign $site row cx row_y
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $cx $row_y
    $inst setPlacementStatus FIRM
    dict lappend row_blocked $row_y [list $cx [expr {$cx + $width}]]
    return $inst
}

# placed cells, and the flops on a clock port's own net
set cells {}
set free_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    lappend cells [list $x $y [$inst getName]]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [regexp {^(SDFH|DFFH)} [$master getName]]} {
        set clock_net [$clock_pin getNet]
        if {$clock_net ne "NULL" && [llength [$clock_net getBTerms]]} {
            lappend free_flops [list $x $y $clock_net]
        }
    }
}

proc nearest_clock {x y} {
    global free_flops
    set best ""
    set best_distance 1e30
    foreach flop $free_flops {
        lassign $flop fx fy net
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

# cluster centres: grid squares with enough cells, then the focus groups
set pitch [expr {round($spare_pitch * $dbu)}]
set squares {}
foreach cell $cells {
    lassign $cell x y
    set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    dict lappend squares $key [list $x $y]
}
proc centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]
}

set clusters {}
foreach key [lsort -dictionary [dict keys $squares]] {
    set points [dict get $squares $key]
    if {[llength $points] < $spare_least_cells} continue
    lappend clusters [concat [centroid $points] [list $spare_mix]]
}

# A focus group is cut into strips of equal count along its longer side, a cluster at each
# strip's centroid.
foreach focus $spare_focus {
    lassign $focus pattern count mix
    set members {}
    foreach cell $cells {
        lassign $cell x y name
        if {[string match $pattern [string map {\\ {}} $name]]} {
            lappend members [list $x $y]
        }
    }
    if {[llength $members] < $count} {
        error "spare cells: focus '$pattern' matches [llength $members] cells"
    }
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x > $span_y ? 0 : 1}]
    set members [lsort -integer -index $axis $members]
    for {set strip 0} {$strip < $count} {incr strip} {
        set part [lrange $members [expr {$strip * [llength $members] / $count}] \
            [expr {($strip + 1) * [llength $members] / $count - 1}]]
        lappend clusters [concat [centroid $part] [list $mix]]
    }
}

# cells of each cluster, nearest first, their inputs on the cluster's tie
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_count 0
set spare_area 0.0
set number 0
foreach cluster $clusters {
    lassign $cluster x y mix
    set prefix [format "spare_%03d" $number]
    set tie [place_spare $tie_master ${prefix}_tie $x $y]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set index 0
    foreach master_name $mix {
        set master [[ord::get_db] findMaster $master_name]
        set kind [string tolower [lindex [split $master_name _] 0]]
        set inst [place_spare $master ${prefix}_${kind}_$index $x $y]
        incr index
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect [nearest_clock $x $y] }
                SE { $iterm connect $scan_enable }
                SI {}
                default { $iterm connect $tie_net }
            }
        }
    }
    incr number
}
global_connect
source flow/common/spare_keep.tcl

# report
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "spare cells: %d clusters, %d cells, %.2f um2" [llength $clusters] $spare_count $spare_area]
