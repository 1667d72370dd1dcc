# Layout picture of a placed or routed level, 480 pixels on its longer side, supply nets hidden so the cells show
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_size [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]

# The picture is drawn from this session's copy, so the supply wiring is dropped here only.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

save_image -resolution [expr {$die_size / 480.0}] $::env(IMAGE)
