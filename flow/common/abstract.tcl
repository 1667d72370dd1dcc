# Abstract of a partition for the level above, before its obstructions are made whole by
# abstract_pins.py. The writer's own blocking option would override the edge detail, and a
# wholly blocked edge left the top's router no legal way onto the pins (6,989 markers on the
# top), so the pockets round the pins are cut afterwards. The shapes grow only a little,
# since the usual growth merged them over rows of pins.
set layout $::env(LAYOUT)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}

write_abstract_lef -bloat_factor 1 -edge_detail 1.0 $::env(ABSTRACT)
