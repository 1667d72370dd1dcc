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

# The channels between the partitions are kept free for the wires that cross them, so the
# top's own logic gathers in the west region and the bays. Soft blockages are used because a
# fence around the reorder buffers' registers would shut out their own logic, and repair may
# still put a buffer in a channel.
set partitions_top [expr {$bank_y + $bank_height}]
create_blockage -soft \
    -region [list [expr {$frontend_x + $frontend_width}] $frontend_y $bank0_x $partitions_top]
foreach bank [lrange $banks 1 end] {
    set bank_left [expr {[lindex [$bank getLocation] 0] / double($dbu)}]
    create_blockage -soft -region [list [expr {$bank_left - $channel}] $bank_y $bank_left $partitions_top]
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
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name partitions -macro -cells {emt_bank emt_frontend} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen

# Clock at the southwest corner, where the chip's clock spine ends.
place_pin -pin_name clk -layer M5 -location {1.0 0.0} -force_to_die_boundary

# Lookups on the west edge at the front-end's height, so that they run straight to its
# input registers, and results on the west edge below it, at the reorder buffers.
set_io_pin_constraint -pin_names [port_names lkp*] \
    -region left:$frontend_y-[expr {$frontend_y + $frontend_height}]
set_io_pin_constraint -pin_names [port_names res*] \
    -region left:$bank_y-[expr {$frontend_y - $channel}]

# Register port, its clock and both resets on the south edge next to the clock corner, and
# the scan pins east of them, toward the partitions' own scan pins.
set register_pins [port_names {reg_* rst_n}]
set register_end [expr {3.0 + 4 * 0.048 * [llength $register_pins]}]
set_io_pin_constraint -pin_names $register_pins -region bottom:3.0-$register_end
set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:$register_end-[expr {$die_width - $strip}]
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks
