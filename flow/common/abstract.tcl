# Abstract of a placed partition for the level above. Every layer that the partition uses is
# blocked over its whole outline, since the partition owns M1 to M6.
set results $::env(RESULTS_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $results/placed.def

write_abstract_lef -bloat_occupied_layers $results/views/$::env(LEVEL).lef
