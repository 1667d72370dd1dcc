# Abstract of a partition for the level above. Each layer that the partition uses is closed
# over its outline except for the last micron along its edges, where the partition's own
# shapes stand as they are. A wholly blocked edge left the top's router no legal way onto the
# pins (6,989 markers on the top), and the blocking option overrides the edge detail. The
# shapes grow only a little, since the usual growth merged them over rows of pins.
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
