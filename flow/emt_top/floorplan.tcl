# Top floorplan: the banks in one row in the east, the front-end in the north of the west region
# beside bank 0, the top's own logic around them, and routing bays along the north and south edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc size_um {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]
}

# Snapped down to the grid, so that channels and the strip keep at least their width.
proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "emt_bank"} {
        lappend banks [list [$inst getName] $inst]
    }
}
set banks [lmap pair [lsort -dictionary -index 0 $banks] {lindex $pair 1}]
set frontend [$block findInst u_frontend]
lassign [size_um [[lindex $banks 0] getMaster]] bank_width bank_height
lassign [size_um [$frontend getMaster]] frontend_width frontend_height

# Die. The height is the bank row between the south bay (12 um, responses and the clock trunk)
# and the north bay (25 um, the four request buses on M4 and M6). The width is twice that,
# unless the east row (four banks, three 10 um channels and the 5 um strip for bank 3's
# read-back ties) and the west region (the front-end, its channel to bank 0 and another
# channel's width toward the lookup pins) need more. Then the die grows to 2:1 again and the
# north bay takes the extra height. The 4-way bank (55.5 x 172.3 um) and a front-end of
# 150 x 150 um give 427 x 214 um.
set site_width 0.054
set row_height 0.270
set south_bay 12.0
set north_bay 25.0
set channel 10.0
set strip 5.0
set halo 1.0
if {$frontend_height > $bank_height} {
    error "floorplan: the front-end is taller than the bank row"
}
set east_row [expr {4 * $bank_width + 3 * $channel + $strip}]
set west_region [expr {$frontend_width + 2 * $channel}]
set die_height [expr {$south_bay + $bank_height + $north_bay}]
set die_width [expr {max(2 * $die_height, $east_row + $west_region)}]
set die_height [expr {ceil($die_width / 2 / $row_height) * $row_height}]
set die_width [expr {ceil(2 * $die_height / $site_width) * $site_width}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set die_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set die_height [expr {[[$block getCoreArea] dy] / double($dbu)}]

# Partitions. Banks 0 to 3 from west to east, the last one the strip's width from the east
# edge, all on the south bay. The front-end's north edge is level with the banks', so that
# both meet the north bay and its read-back pins face bank 0's.
set bank_y [expr {ceil($south_bay / $row_height) * $row_height}]
set bank_x [snap [expr {$die_width - $strip - $bank_width}] $site_width]
foreach bank [lreverse $banks] {
    place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] -orientation R0
    set bank_x [snap [expr {$bank_x - $channel - $bank_width}] $site_width]
}
set bank0_x [expr {[lindex [[lindex $banks 0] getLocation] 0] / double($dbu)}]
set frontend_x [snap [expr {$bank0_x - $channel - $frontend_width}] $site_width]
set frontend_y [expr {$bank_y + $bank_height - $frontend_height}]
place_macro -macro_name [$frontend getName] -location [list $frontend_x $frontend_y] -orientation R0

# area of the top's own logic
set cell_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [size_um $master] width height
    if {[$master isBlock]} {
        set partition_area [expr {$partition_area + $width * $height}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
puts [format "floorplan: die %.3f x %.3f um, partitions %.1f um2, top cells %.1f um2 over %.1f um2 free" \
    $die_width $die_height $partition_area $cell_area [expr {$die_width * $die_height - $partition_area}]]
puts [format "floorplan: front-end at (%.3f, %.3f), west margin %.1f um, below the front-end %.1f um" \
    $frontend_x $frontend_y $frontend_x [expr {$frontend_y - $bank_y}]]

# The channels between the partitions have no rows, so that the wires that cross them have the
# room, and the top's own logic gathers in the west region and the bays. They have no M6
# supply straps of the top's either (see the grid below). With soft blockages there, the tree
# builder put clock buffers in the channels that sagged 2.1% on VSS, fed along them on M5 alone.
set partitions_top [expr {$bank_y + $bank_height}]
set channels [list [list [expr {$frontend_x + $frontend_width}] $frontend_y $bank0_x $partitions_top]]
foreach bank [lrange $banks 1 end] {
    set bank_left [expr {[lindex [$bank getLocation] 0] / double($dbu)}]
    lappend channels [list [expr {$bank_left - $channel}] $bank_y $bank_left $partitions_top]
}
foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_box [$row getBBox]
    set pieces [list [list [$row_box xMin] [$row_box xMax]]]
    foreach channel_box $channels {
        lassign [lmap value $channel_box {expr {round($value * $dbu)}}] left bottom right top
        if {[$row_box yMin] < $bottom || [$row_box yMax] > $top} continue
        set kept {}
        foreach piece $pieces {
            lassign $piece start end
            if {$left > $start} {
                lappend kept [list $start [expr {min($end, $start + ($left - $start) / $site_width * $site_width)}]]
            }
            if {$right < $end} {
                set from [expr {max($start, $start + ($right - $start + $site_width - 1) / $site_width * $site_width)}]
                lappend kept [list $from $end]
            }
        }
        set pieces $kept
    }
    if {[llength $pieces] == 1} continue
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece start end
        set sites [expr {($end - $start) / $site_width}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$index $site $start $y $orient $direction $sites $spacing
        }
        incr index
    }
}

# A ring of the halo's width round each partition holds no cells, so that wires have room to
# turn into the pins. Port and hold buffers packed against the front-end's west edge left the
# lookup wires no way in but one track along the edge.
foreach inst [concat $banks [list $frontend]] {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# rows, halos and taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo \
    -halo_width_y $halo

# Power grid. Rails on M1 and M2 and straps on M5 and M6 serve the top's own cells and stop
# at the partitions, which own M1 to M6. M7 straps run across everything and join the
# partitions' M6 supply pins, and the M8 and M9 mesh above them carries the supply from the
# bumps. The vias from M6 up and between M8 and M9 are spread to the cut pitches that the
# kit's spacing rules need, since the default arrays stand too close.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch 10.8
# The mesh starts 12 um in, so that the bump columns below stand evenly in the die: each
# supply then has a column within 13 um of one side and 35 um of the other. With the mesh
# from 2 um, VSS had one column fewer than VDD, 46 um from either side, and its drop at the
# east bank was 1.61% against the top's 1.5% share.
set mesh_offset 12.0
foreach layer {M8 M9} {
    add_pdn_stripe -grid core -layer $layer \
        -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The halo keeps the core grid out of the partitions. Without it the core's M6 straps ran on
# into a partition wherever its abstract showed no shape near the edge, and both grids put vias
# on the same M7 strap there.
define_pdn_grid -name partitions -macro -cells {emt_bank emt_frontend} -voltage_domains CORE -halo 0.1
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen

# The top's own straps keep clear of the partitions' pins, and their vias go with them. M6
# straps stay 5 um from a partition's sides, since in a channel they would run along the
# read-back and request wires that cross it on M6, and at a side they hem in its pins. M5 and
# M6 straps stay 1 um from its north and south edges, so that a wire from a pin there can turn.
# The rails stay, and the M5 straps in the channels join them to the M6 straps in the bays.
# The partitions' own grid has vias from M6 to M7 only, so those inside an outline are kept.
set side_margin [expr {round(5.0 * $dbu)}]
set edge_margin [expr {round(1.0 * $dbu)}]
set clearances {M5 {} M6 {}}
set outlines {}
foreach inst [concat $banks [list $frontend]] {
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend clearances M5 [list [$box xMin] [expr {[$box yMin] - $edge_margin}] \
        [$box xMax] [expr {[$box yMax] + $edge_margin}]]
    dict lappend clearances M6 [list [expr {[$box xMin] - $side_margin}] [expr {[$box yMin] - $edge_margin}] \
        [expr {[$box xMax] + $side_margin}] [expr {[$box yMax] + $edge_margin}]]
}

proc inside {boxes x y} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            return 1
        }
    }
    return 0
}

foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                set bottom_layer [[$via getBottomLayer] getName]
                set top_layer [[$via getTopLayer] getName]
                set x [$sbox xCenter]
                set y [$sbox yCenter]
                if {$top_layer in {M3 M4 M5}} {
                    set clear [inside [dict get $clearances M5] $x $y]
                } elseif {$bottom_layer eq "M5"} {
                    set clear [inside [dict get $clearances M6] $x $y]
                } elseif {$bottom_layer eq "M6"} {
                    set clear [expr {[inside [dict get $clearances M6] $x $y] && ![inside $outlines $x $y]}]
                } else {
                    set clear 0
                }
                if {$clear} {
                    odb::dbSBox_destroy $sbox
                }
                continue
            }

            # the strap less the clearances that it crosses, cut along its own direction
            set layer [$sbox getTechLayer]
            set name [$layer getName]
            if {$name ni {M5 M6}} continue
            set horizontal [expr {$name eq "M6"}]
            lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] left bottom right top
            set whole [expr {$horizontal ? [list $left $right] : [list $bottom $top]}]
            set pieces [list $whole]
            foreach clearance [dict get $clearances $name] {
                lassign $clearance clear_left clear_bottom clear_right clear_top
                if {$horizontal} {
                    if {$top <= $clear_bottom || $bottom >= $clear_top} continue
                    set cut [list $clear_left $clear_right]
                } else {
                    if {$right <= $clear_left || $left >= $clear_right} continue
                    set cut [list $clear_bottom $clear_top]
                }
                set kept {}
                foreach piece $pieces {
                    lassign $piece start end
                    if {[lindex $cut 0] > $start} {
                        lappend kept [list $start [expr {min($end, [lindex $cut 0])}]]
                    }
                    if {[lindex $cut 1] < $end} {
                        lappend kept [list [expr {max($start, [lindex $cut 1])}] $end]
                    }
                }
                set pieces $kept
            }
            if {$pieces eq [list $whole]} continue
            odb::dbSBox_destroy $sbox
            foreach piece $pieces {
                lassign $piece start end
                if {$end - $start < $dbu} continue
                if {$horizontal} {
                    odb::dbSBox_create $swire $layer $start $bottom $end $top STRIPE
                } else {
                    odb::dbSBox_create $swire $layer $left $start $right $end STRIPE
                }
            }
        }
    }
}

# The straps that ran out to the die's edge east of bank 3 leave supply pin shapes there.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M6" && [inside [dict get $clearances M6] [$box xMin] [$box yCenter]]} {
                odb::dbBox_destroy $box
            }
        }
        if {![llength [$pin getBoxes]]} {
            odb::dbBPin_destroy $pin
        }
    }
}

# Bumps: 16 um pads on M9 in a checkerboard of eight rows, on columns every other strap pair.
# VSS takes the even columns and VDD the odd ones, each in every other row, so each supply has
# a bump every 43.2 um across and 54.6 um up, 40 each, and no pad reaches past the die. A bump is
# centred on its own supply's strap and feeds it along the pad's 16 um. The list goes to
# bumps.txt, from which the sign-off configuration takes its feed points.
set bump_size 16.0
set bump_rows 8
set bump_pitch [expr {$die_height / $bump_rows}]
set column_pitch [expr {2 * $mesh_pitch}]
set bumps {}
for {set row 0} {$row < $bump_rows} {incr row} {
    set y [expr {($row + 0.5) * $bump_pitch}]
    for {set column 0} {$column * $column_pitch < $die_width} {incr column} {
        if {($column + $row) % 2 == 0} continue
        set net [expr {$column % 2 ? "VDD" : "VSS"}]
        set x [expr {$mesh_offset + $column * $column_pitch}]
        if {$net eq "VDD"} {
            set x [expr {$x + $mesh_width + $mesh_spacing}]
        }
        if {$x - $bump_size / 2 < 0 || $x + $bump_size / 2 > $die_width} continue
        lappend bumps [format "%s %.3f %.3f" $net $x $y]
    }
}
set bump_file [open $results/bumps.txt w]
puts $bump_file [join $bumps \n]
close $bump_file
puts "floorplan: [llength $bumps] bumps of $bump_size um on M9, listed in $results/bumps.txt"

# Clock at the southwest corner, where the chip's clock spine ends.
place_pin -pin_name clk -layer M5 -location {1.0 0.0} -force_to_die_boundary

# Lookups on the west edge, each level with its pin on the front-end's west edge and on the
# same layer, so that its wire runs straight across the west margin to the input registers.
# Spread over the front-end's whole height, they crossed the margin in jogs that it could not
# hold. Results go on the west edge below the front-end, at the reorder buffers.
foreach port [port_names lkp*] {
    set term [$frontend findITerm $port]
    set pin_layer [[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set pin_y [expr {[[$term getBBox] yCenter] / double($dbu)}]
    place_pin -pin_name $port -layer [$pin_layer getName] -location [list 0.0 $pin_y] -force_to_die_boundary
}
set_io_pin_constraint -pin_names [port_names res*] \
    -region left:$bank_y-[expr {$frontend_y - $channel}]

# Register port, its clock and both resets on the south edge next to the clock corner, and
# the scan pins east of them, toward the partitions' own scan pins.
set register_pins [port_names {reg_* rst_n}]
set register_end [expr {3.0 + 4 * 0.048 * [llength $register_pins]}]
set_io_pin_constraint -pin_names $register_pins -region bottom:3.0-$register_end
set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:$register_end-[expr {$die_width - $strip}]
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks
