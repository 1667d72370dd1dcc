# The technology LEF, the kit's cell LEFs and every abstract of the hand-off set, read as the
# chip's router reads them
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}

set failures 0
foreach lef $::env(HANDOFF_LEFS) {
    set name [file rootname [file tail $lef]]
    if {[catch {read_lef $lef} message]} {
        puts "FAIL  $lef: $message"
        incr failures
        continue
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        puts "FAIL  $lef: no macro $name"
        incr failures
        continue
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set signals 0
    set supplies 0
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] in {POWER GROUND}} {
            incr supplies
        } else {
            incr signals
        }
    }
    set layers {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL"} {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    puts [format "PASS  %s: macro %s, class %s, %.3f x %.3f um, %d signal and %d supply pins, obstructions on %s" \
        $lef $name [$master getType] [expr {double([$master getWidth]) / $units}] \
        [expr {double([$master getHeight]) / $units}] $signals $supplies [join [lsort -unique $layers] ,]]
}
puts "abstracts read: [expr {$failures ? "FAIL" : "PASS"}], [llength $::env(HANDOFF_LEFS)] LEF files, $failures faults"
exit [expr {$failures ? 1 : 0}]
