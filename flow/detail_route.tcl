# Detailed route

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/late_stages.tcl

set corners {slow fast}
set ::clock_tree_built 1
load_stage_corners 5_1_global_route $corners

# Route on the global routes' guides
set drc_file $results_dir/5_2_detail_route_drc.rpt
step_message "detailed_route"
set start [clock seconds]
detailed_route -output_drc $drc_file -verbose 1
set minutes [expr {([clock seconds] - $start) / 60.0}]
set violations [drc_count $drc_file]
step_message [format "detailed_route took %.1f minutes and left %d violations" $minutes $violations]
set antenna_nets [check_antennas -report_file $results_dir/5_2_detail_route_antennas.rpt]

# Save before extraction, which drops the router's patches
save_stage 5_2_detail_route

# Time the extracted wires
read_extracted_wires 5_2_detail_route $corners
write_stage_report 5_2_detail_route $corners [list \
  [list "Router violations" $violations] \
  [list "Antenna violations" $antenna_nets] \
  [list "Route time (minutes)" [format %.1f $minutes]]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
