# Extracted wires for the timer. ASAP7 has one set of rules, so one file serves both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/$stage.spef
read_spef $results/$stage.spef
