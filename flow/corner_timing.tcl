# Stage timing at one corner

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/late_stages.tcl

set stage [env_or STAGE 6_final]
set corner [env_or CORNER fast]

# Load the one corner alone, as sign-off times it, with the wires of the stage
set ::clock_tree_built 1
load_stage_corners $stage [list $corner]
switch -glob $stage {
  4_* {
    estimate_parasitics -placement
  }
  5_1_* {
    estimate_parasitics -global_routing
  }
  default {
    read_extracted_wires ${stage}_$corner [list $corner]
  }
}
write_stage_report ${stage}_$corner [list $corner] {}
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
