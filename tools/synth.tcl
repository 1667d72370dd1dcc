# gatesyn tools/synth.tcl TOP OUT_DIR SDC BLACKBOXES FILES..
lassign $argv top out_dir sdc_file blackboxes
set sources [lrange $argv 4 end]
set_thread_count $::env(THREADS)

# libraries: SS standard cells first for the units, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Flip-flops map to DFFHQN only, because the scan swap after the floorplan needs a twin with
# the same pins (SDFH). DFFHQx4 has no such twin. Scan cells, clock gates, latches and the
# smallest drive strengths are kept out, the last as the platform does for routability.
set_dont_use [concat $::env(SYNTH_DONT_USE)]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers as written, for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set box_options {}
foreach box $blackboxes {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
