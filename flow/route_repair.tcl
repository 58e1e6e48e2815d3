# Timing repair on the routed wires

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/late_stages.tcl

set corners {slow fast}
set ::clock_tree_built 1
load_stage_corners 5_2_detail_route $corners

# Time the wires that the detailed route extracted
foreach corner $corners {
  read_spef -corner $corner [corner_spef $results_dir/5_2_detail_route.spef $corner]
}
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set electrical [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
step_message [format "routed: setup %.3f ns, hold %.3f ns, %d pins over a slew or capacitance limit" \
  $setup_slack $hold_slack $electrical]
if {$setup_slack >= $route_setup_margin && $hold_slack >= $route_hold_margin && $electrical == 0} {
  step_message "no repair needed"
  exit
}

# Repair the misses, then route the changed nets again. A repeater placed for a millimetre of wire
# drove 338 fF once routed round the memories, against the 300 fF limit.
global_route -start_incremental
if {$electrical > 0} {
  step_message "repair_design on the routed wires"
  repair_design
}
step_message "repair_timing on the routed wires"
run_hook route_repair
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
connect_supplies
detailed_placement
check_placement -verbose
global_route -end_incremental
set drc_file $results_dir/5_2_detail_route_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
set violations [drc_count $drc_file]
step_message "detailed_route after the repair left $violations violations"
set antenna_nets [check_antennas -report_file $results_dir/5_2_detail_route_antennas.rpt]

# Save before extraction, which drops the router's patches
save_stage 5_2_detail_route

# Time the extracted wires again
read_extracted_wires 5_2_detail_route $corners
write_stage_report 5_2_detail_route $corners [list \
  [list "Router violations" $violations] \
  [list "Antenna violations" $antenna_nets] \
  [list "Setup before the repair (ns)" [format %.3f $setup_slack]] \
  [list "Hold before the repair (ns)" [format %.3f $hold_slack]]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
