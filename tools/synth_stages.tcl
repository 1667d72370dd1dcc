# gatesyn tools/synth_stages.tcl STAGES_DIR TOP OUT_DIR SDC BLACKBOXES FILES..
# The synthesis of tools/synth.tcl, run again with its inner stages written to STAGES_DIR, where
# the equivalence check finds the registers' fates and the nets of each stage. The stages do not
# change the netlist; the rule that runs this compares the netlist with the layout's all the same.
set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::stages_dir
}
source tools/synth.tcl
