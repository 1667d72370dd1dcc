# The router wires a die pin to every signal pin of the top's abstract, in a chip block that
# holds one copy of it
set_thread_count $::env(NUM_CORES)
set report $::env(DRC_REPORT)

read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)
read_def $::env(BLOCK_DEF)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# the top's own signal layers
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $report

# every net wired, and no violation left
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set violations 0
set handle [open $report]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $handle

set count [llength [$block getNets]]
if {[llength $unrouted] || $violations} {
    puts "FAIL  pin access: [expr {$count - [llength $unrouted]}] of $count nets wired, $violations violations in $report"
    exit 1
}
puts "PASS  pin access: $count of $count nets wired to the macro's pins, no violation"
