# Front-end floorplan: lookups in from the west, bank requests out to the north, read-back in
# from bank 0 on the east, and the insert queue's register files at the south next to the
# register-side pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc size_um {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]
}

set regfiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        dict set regfiles [regexp -inline {low|high} [$inst getName]] $inst
    }
}
set regfile_low [dict get $regfiles low]
set regfile_high [dict get $regfiles high]
lassign [size_um [$regfile_low getMaster]] regfile_width regfile_height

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

# Outline, as frozen with the RTL. It was sized then from the synthesized cells: the north edge
# must hold the four request buses on every other M5 track, and the east edge the read-back on
# every other M6 track, of which the M6 straps take 0.48 um in each 5.4 um. Beyond these least
# sizes the core was made square, at 55% utilization of the core less the register files once
# routed, with 10.5% of cell area added between the synthesized netlist and the routed design
# (9,285 to 10,263 um2 in the first routed run, commit 17006b0). The clock gates of release 1.1
# changed the cell area, so the outline stands as numbers and the check below holds the pins to it.
set site_width 0.054
set row_height 0.270
set pin_margin 2.0
set m5_pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / double($dbu)}]
set m6_pitch [expr {[[[ord::get_db_tech] findLayer M6] getPitch] / double($dbu)}]
set request_pins [port_names bank*_req_*]
set readback_pins [port_names rb_*]
set least_width [expr {2 * $m5_pitch * [llength $request_pins] + 2 * $pin_margin}]
set least_height [expr {2 * $m6_pitch * [llength $readback_pins] / (1 - 0.48 / 5.4) + 2 * $pin_margin}]
set core_width 138.348
set core_height 138.510
if {$core_width < $least_width || $core_height < $least_height} {
    error [format "outline %.3f x %.3f um is under the pins' %.3f x %.3f um" \
        $core_width $core_height $least_width $least_height]
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]
puts [format "floorplan: cells %.1f um2, register files %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $sram_area $core_width $core_height \
    [expr {100 * $cell_area / ($core_width * $core_height - $sram_area)}]]

# Register files side by side on the south edge, back to back, so that the low half's pins
# face west toward the write side and the register-side pins, and the high half's face east
# toward the engine. Flush with the core's edge, so that no short row is left under them. The
# pair stands in the middle, or east of the south edge's pins where these need more room.
set halo 1.5
set south_pins [port_names {rel* cmd_* raw_rdata* clk reg_clk rst_n reg_rst_n scan_*}]
set south_span [expr {2 * $m5_pitch * [llength $south_pins] + 2 * $pin_margin}]
set pair_x [expr {max(0.5 * $core_width - $regfile_width - $halo, $south_span + $halo)}]
place_macro -macro_name [$regfile_low getName] -orientation R0 \
    -location [list $pair_x 0]
place_macro -macro_name [$regfile_high getName] -orientation MY \
    -location [list [expr {$pair_x + $regfile_width + 2 * $halo}] 0]

# rows, halos and taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo \
    -halo_width_y 1.0

# Power grid: rails on M1 and M2, straps on M5 and M6, and the register files' M4 pins joined
# to the M5 straps above them. The M6 straps are the supply pins that the top joins.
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

define_pdn_grid -name regfiles -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid regfiles -layers {M4 M5}
pdngen

# Read-back pins on M6, lined up with bank 0's rb_out pins across the channel. Both north
# edges meet the north bay, so a bank pin stands (bank height - own height) higher in the
# bank. Where the bank spreads its pins over more than this edge, they are spread here in
# the same order and proportion instead, so that the top's wires fan in without crossing.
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
    if {$y < $pin_margin || $y > $core_height - $pin_margin} continue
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

read_lef $::env(BANK_LEF)
set bank [[ord::get_db] findMaster emt_bank]
lassign [size_um $bank] bank_width bank_height
set shift [expr {$bank_height - $core_height}]
set targets {}
foreach name $readback_pins {
    set bank_pin [$bank findMTerm [string map {rb_ rb_out_} $name]]
    set box [[lindex [$bank_pin getMPins] 0] getBBox]
    lappend targets [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $shift}]
}
set lowest [tcl::mathfunc::min {*}$targets]
set highest [tcl::mathfunc::max {*}$targets]
set bottom [lindex $free_tracks 0]
set top [lindex $free_tracks end]
if {$lowest < $bottom || $highest > $top} {
    set targets [lmap target $targets {
        expr {$bottom + ($target - $lowest) * ($top - $bottom) / ($highest - $lowest)}
    }]
    puts [format "floorplan: bank read-back pins span %.1f um, spread over the east edge's %.1f um" \
        [expr {$highest - $lowest}] [expr {$top - $bottom}]]
}

# Each pin takes the free track nearest its target that lies above the previous pin's.
set pin_length 0.4
set next 0
foreach name $readback_pins target $targets {
    while {$next < [llength $free_tracks] - 1 && [lindex $free_tracks $next] < $target - 0.032} {
        incr next
    }
    place_pin -pin_name $name -layer M6 -pin_size [list $pin_length 0.032] \
        -location [list [expr {$core_width - $pin_length / 2}] [lindex $free_tracks $next]]
    incr next
}

# Request buses on the north edge, bank 3's westmost and bank 0's eastmost, so that each bus
# turns east into the north bay without crossing the others, and bank 0's, the nearest, takes
# the bay's lowest tracks.
set segment [expr {($core_width - 2 * $pin_margin) / 4}]
for {set bank_index 0} {$bank_index < 4} {incr bank_index} {
    set east [expr {$core_width - $pin_margin - $bank_index * $segment}]
    set_io_pin_constraint -pin_names [port_names bank${bank_index}_req_*] \
        -region top:[expr {$east - $segment}]-$east
}

# Lookups on the west edge, a dozen pins to each slice of its length. Left to gather by their
# logic, 185 of the 212 took 20 um of the edge, and the top's wires to them could not route.
set lookup_pins [port_names {lkp*}]
set slice_pins 12
set slices [expr {int(ceil([llength $lookup_pins] / double($slice_pins)))}]
set slice_height [expr {($core_height - 2 * $pin_margin) / $slices}]
for {set slice 0} {$slice < $slices} {incr slice} {
    set low [expr {$pin_margin + $slice * $slice_height}]
    set_io_pin_constraint -pin_names [lrange $lookup_pins [expr {$slice * $slice_pins}] [expr {($slice + 1) * $slice_pins - 1}]] \
        -region left:$low-[expr {$low + $slice_height}]
}

# Release pulses, the register side, clocks, resets and scan on the south edge, west of the
# register files, toward the register port and the reorder buffers.
set_io_pin_constraint -pin_names $south_pins -region bottom:$pin_margin-[expr {$pair_x - $halo}]
# Pins reach 0.4 um into the partition, as the read-back pins do, so that the top's wires can
# land on them clear of the partition's own metal.
set_pin_length -hor_length 0.4 -ver_length 0.4
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks
source flow/common/edge_ring.tcl
