set ::so::libs [list "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"]
set ::so::spef "tests/cases/power/run_bad/parasitics/TT.spef"
set ::so::annotate "tests/cases/power/run_bad/activity/activity.tcl"
