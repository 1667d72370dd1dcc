# Timing view of a routed partition for the level above, at one corner
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set views $results/views
set corner $::env(CORNER)
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_db $results/final.odb

# The timing view would count the input driver's delay into every arc, the clock's too, so
# it is written from a copy of the constraints without set_driving_cell.
set source_file [open flow/constraints/$level.sdc]
set constraints [open $views/${level}_views.sdc w]
foreach line [split [read $source_file] \n] {
    if {![string match {set_driving_cell *} [string trim $line]]} {
        puts $constraints $line
    }
}
close $source_file
close $constraints

# extracted wires and the routed clock tree
read_spef $results/final.spef
set ::clock_tree_built 1
read_sdc $views/${level}_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
