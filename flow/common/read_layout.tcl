# Read the kit at the slow and fast corners and a level's layout from an earlier stage. The caller
# sets layout to the DEF or database that the stage starts from.
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

define_corners ss ff
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}
source flow/common/spare_keep.tcl

# Supply rules for the cells that later stages add, which the DEF does not keep
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Behind the tree the constraints drop their latency budget, and the port delays count from the
# registers' mean arrival.
read_sdc flow/constraints/$level.sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
