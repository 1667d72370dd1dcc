# Extracted wires for the timer. ASAP7 has one set of rules, so one file serves both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/$stage.spef
read_spef $results/$stage.spef

# The port budgets count from the register whose clock arrives nearest the mean, which the
# constraints pick as they are read. Read before the extracted wires, they picked one up to
# 8 ps off the mean on the bank, so they are read again on these wires.
read_sdc flow/constraints/$level.sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
