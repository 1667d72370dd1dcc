# Read the kit, the level's netlist and its constraints at the slow corner
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

read_verilog $results/synth.v
link_design $level
read_sdc flow/constraints/$level.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
