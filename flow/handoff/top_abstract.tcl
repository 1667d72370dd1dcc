# Abstract of the routed top for the chip, and the straps of its supply mesh
set layout $::env(LAYOUT)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_db $layout

# Every layer in use is blocked over the die here. top_abstract_pins.py then redraws the
# obstructions with room at each signal pin and puts the mesh in as the supply pins.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)

# supply straps on M8 and M9, in database units
set block [ord::get_db_block]
set straps [open $::env(STRAPS) w]
puts $straps "units [$block getDbUnitsPerMicron]"
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in {M8 M9}} {
                puts $straps "[$net getName] [$net getSigType] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
close $straps
