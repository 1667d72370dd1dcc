# Layout picture of a placed level
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -resolution 0.3 $::env(IMAGE)
