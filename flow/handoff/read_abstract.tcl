# The top's abstract as the router reads it: outline, pins by use and layer, obstructions
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)

set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster emt_top]
    if {$found ne "NULL" && $found ne ""} {
        set master $found
    }
}
if {$master eq ""} {
    puts "ERROR  no macro emt_top in $::env(ABSTRACT)"
    exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]

set report [open $::env(REPORT) w]
puts $report [format "macro %s, class %s, %.3f x %.3f um, origin %s" [$master getName] [$master getType] \
    [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] \
    [join [$master getOrigin] " "]]

# pins
set pins {}
foreach mterm [$master getMTerms] {
    set layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            incr shapes
        }
    }
    set key "[$mterm getSigType] [$mterm getIoType] [join [lsort -unique $layers] +]"
    dict incr pins $key
    if {[$mterm getSigType] in {POWER GROUND}} {
        puts $report "supply pin [$mterm getName]: [$mterm getSigType], $shapes shapes on [join [lsort -unique $layers] { and }]"
    }
}
puts $report "pins: [llength [$master getMTerms]]"
foreach key [lsort [dict keys $pins]] {
    puts $report [format "  %-32s %4d" $key [dict get $pins $key]]
}

# obstructions
set obstructions {}
foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
}
puts $report "obstructions: [llength [$master getObstructions]] rectangles"
foreach layer [lsort -dictionary [dict keys $obstructions]] {
    puts $report [format "  %-8s %4d" $layer [dict get $obstructions $layer]]
}
close $report
