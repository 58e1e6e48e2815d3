# Final database

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/late_stages.tcl

set corners {slow fast}
set ::clock_tree_built 1
load_stage_corners 5_2_detail_route $corners

# Take off the routing reservation of the supply ECO's band
set reservations 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {Metal5 TopMetal1}} {
    odb::dbObstruction_destroy $obstruction
    incr reservations
  }
}
step_message "$reservations routing reservations taken off"

# Fill the rows and tie every cell to the supplies
step_message "filler_placement"
filler_placement $filler_cells
connect_supplies
check_placement -verbose

# Check the routed layout with the fill in place
set drc_file $results_dir/6_final_drc.rpt
drt::check_drc -output_file $drc_file
set violations [drc_count $drc_file]
set antenna_nets [check_antennas -report_file $results_dir/6_final_antennas.rpt]
save_stage 6_final

# Time the extracted wires
read_extracted_wires 6_final $corners
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
write_stage_report 6_final $corners [list \
  [list "Fill cells" $fillers] \
  [list "Checker violations" $violations] \
  [list "Antenna violations" $antenna_nets]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
