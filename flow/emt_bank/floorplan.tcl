# Bank floorplan: key SRAMs in two columns with their pin edges facing a central logic column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

proc size_um {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set key_srams [instances_of fakeram_256x128]
set bucket_sram [lindex [instances_of fakeram7_256x34] 0]
set indir_sram [lindex [instances_of fakeram7_256x32] 0]
lassign [size_um [[lindex $key_srams 0] getMaster]] key_width key_height
lassign [size_um [$bucket_sram getMaster]] bucket_width bucket_height
lassign [size_um [$indir_sram getMaster]] indir_width indir_height

# Cell area as it will stand after the scan swap, which turns every DFFHQN into its SDFH twin.
set sram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    lassign [size_um $master] width height
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $width * $height}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

# Outline, as frozen with the RTL. The height holds two key SRAMs and 4 um between them for their
# clock and address pins. The width was sized then for 54% utilization of the core less the
# SRAMs once routed, with 20% of cell area added between the synthesized netlist and the routed
# design (1,843 to 2,218 um2 in the second routed run, commit 0121af1), and it is never less than
# two key SRAM columns and the bucket stack with its halos and a 3 um channel on either side. The
# clock gates of release 1.1 changed the cell area, so the width stands as a number.
set site_width 0.054
set row_height 0.270
set halo 1.5
set least_channel 3.0
set core_height [expr {ceil((2 * $key_height + 4.0) / $row_height) * $row_height}]
set least_width [expr {2 * $key_width + $bucket_width + 4 * $halo + 2 * $least_channel}]
set core_width 60.804
if {$core_width < $least_width} {
    error [format "outline width %.3f um is under the SRAMs' %.3f um" $core_width $least_width]
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# routing layers of a partition
set_routing_layers -signal M2-M6 -clock M2-M6

# The die snaps to the common grid of sites and tracks, so read back what it became.
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $sram_area $core_width $core_height \
    [expr {100 * $cell_area / ($core_width * $core_height - $sram_area)}]]

# Key SRAMs: ways 0 and 1 in the lower row, 2 and 3 above, flush with the core's edges. The
# west column is mirrored so that its pins face east, and the upper row is flipped so that
# every key SRAM has its clock and address pins near the middle of the bank.
set column_left 0.0
set column_right [expr {$core_width - $key_width}]
set row_low 0.0
set row_high [expr {$core_height - $key_height}]
set key_places [list \
    [list $column_left $row_low MY] \
    [list $column_right $row_low R0] \
    [list $column_left $row_high R180] \
    [list $column_right $row_high MX]]
if {[llength $key_srams] > [llength $key_places]} {
    error "floorplan: [llength $key_srams] key SRAMs need the third column of the wider bank"
}
foreach inst $key_srams place [lrange $key_places 0 [llength $key_srams]-1] {
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Bucket and indirection SRAMs stacked at the north end of the logic column, next to the
# request pins, pins facing west. The bucket's read data then ends level with the
# indirection's address pins. The west channel is wider, since it also serves their logic.
set logic_left [expr {$column_left + $key_width}]
set logic_right $column_right
set spare [expr {$logic_right - $logic_left - $bucket_width - 4 * $halo}]
set stack_x [expr {$logic_left + 2 * $halo + 0.6 * $spare}]
place_macro -macro_name [$bucket_sram getName] -orientation R0 \
    -location [list $stack_x [expr {$core_height - $bucket_height}]]
set bucket_y [expr {[lindex [$bucket_sram getLocation] 1] / double($dbu)}]
# The bucket SRAM's lowest read data pin sits 48 nm above its edge on M4, and the wide-metal
# spacing asks 72 nm from the indirection SRAM's obstruction, so one row separates the two.
set stack_gap 0.27
place_macro -macro_name [$indir_sram getName] -orientation R0 \
    -location [list $stack_x [expr {$bucket_y - $stack_gap - $indir_height}]]

# rows, halos and taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo \
    -halo_width_y 1.0

# Power grid: rails on M1 and M2, straps on M5 and M6, and the SRAMs' M4 pins joined to the M5
# straps above them. The M6 straps are the supply pins that the top joins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name srams -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

# Read-back pins on M6, rb_in on the east edge and rb_out on the west at the same heights, so
# that the chain runs straight from one bank to the next. Tracks under the M6 straps are skipped.
set m6 [[ord::get_db_tech] findLayer M6]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m6} {
                lappend straps [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
}
set free_tracks {}
foreach track [[$block findTrackGrid $m6] getGridY] {
    set y [expr {$track / double($dbu)}]
    if {$y < 1.0 || $y > $core_height - 1.0} continue
    set clear 1
    foreach strap $straps {
        lassign $strap low high
        if {$y > $low - 0.1 && $y < $high + 0.1} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend free_tracks $y
    }
}
set readback_in [lsort -dictionary [lmap port [get_ports rb_in_*] {get_full_name $port}]]
set stride [expr {[llength $free_tracks] / [llength $readback_in]}]
set offset [expr {([llength $free_tracks] - $stride * [llength $readback_in]) / 2}]
set pin_length 0.4
for {set index 0} {$index < [llength $readback_in]} {incr index} {
    set name [lindex $readback_in $index]
    set y [lindex $free_tracks [expr {$offset + $index * $stride}]]
    set partner [string map {rb_in_ rb_out_} $name]
    place_pin -pin_name $name -layer M6 -pin_size [list $pin_length 0.032] \
        -location [list [expr {$core_width - $pin_length / 2}] $y]
    place_pin -pin_name $partner -layer M6 -pin_size [list $pin_length 0.032] \
        -location [list [expr {$pin_length / 2}] $y]
}

# Requests on the north edge over the logic column, with the reset, which gates the SRAM
# enables and the input register there. Responses, clock and scan on the south edge, where
# the top's clock trunk and response bay run.
set pin_span "[expr {$logic_left + $halo}]-[expr {$logic_right - $halo}]"
set north_pins [lmap port [get_ports {req_* rst_n}] {get_full_name $port}]
set south_pins [lmap port [get_ports {rsp_* clk scan_*}] {get_full_name $port}]
set_io_pin_constraint -pin_names $north_pins -region top:$pin_span
set_io_pin_constraint -pin_names $south_pins -region bottom:$pin_span
# Pins reach 0.4 um into the partition, as the read-back pins do, so that the top's wires can
# land on them clear of the partition's own metal.
set_pin_length -hor_length 0.4 -ver_length 0.4
place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
source flow/common/edge_ring.tcl
