# Abstract of a partition for the level above. Every layer that the partition uses is blocked
# over its whole outline, since the partition owns M1 to M6, except for the last micron along
# its edges, where the partition's own shapes stand as they are. A wholly blocked edge left the
# top's router no legal way onto the 84 nm pins (6,989 markers on the top).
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

write_abstract_lef -bloat_occupied_layers -edge_detail 1.0 $::env(ABSTRACT)
