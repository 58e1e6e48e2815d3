# Buffers on slow nets after the routed repair

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/late_stages.tcl

set round [env_or ROUTE_ECO_ROUND 1]
set route_slew_limit [lindex $route_slew_limits [expr {$round - 1}]]
set corners {slow fast}
set ::clock_tree_built 1
load_stage_corners 5_2_detail_route $corners
foreach corner $corners {
  read_spef -corner $corner [corner_spef $results_dir/5_2_detail_route.spef $corner]
}

# Find the slow nets on the data paths that miss the routed margin. The repair leaves a gate that
# drives a long net at over 1 ns of slew where it has no larger size of that gate and rates a
# buffer below its area, and it judges nets that it touched on estimated wires, so it sees
# some of these edges only once they are routed and extracted. Every endpoint within the margin
# counts, since the 200 worst of a group left out an event output that sign-off then timed late.
set slow_nets {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $route_slew_margin] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_register_clock]} {
      break
    }
    if {[get_property $pin direction] eq "output" && [llength [get_cells -quiet -of_objects $pin]] &&
        [get_property $pin slew_max] > $route_slew_limit} {
      lappend slow_nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
set slow_nets [lsort -unique $slow_nets]
set setup_slack [worst_slack -max]
step_message [format "round %d, extracted: setup %.3f ns, %d nets over %.2f ns of slew on paths under the %.2f ns margin" \
  $round $setup_slack [llength $slow_nets] $route_slew_limit $route_slew_margin]
if {[llength $slow_nets] == 0} {
  step_message "no buffer needed"
  exit
}

# Put a buffer at each slow net's driver, then place and route the changed nets
global_route -start_incremental
set index 0
set block [ord::get_db_block]
foreach net $slow_nets {
  set driver_pin ""
  foreach iterm [[sta::sta_to_db_net [get_nets $net]] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_pin $iterm
    }
  }
  if {$driver_pin eq ""} {
    error "the slow net $net has no driving cell"
  }
  set name route_slew_${round}_$index
  insert_buffer -net $net -buffer_cell $route_slew_buffer -buffer_name $name -net_name $name

  # Move the buffer beside the driver. Where it was placed among the loads, the driver kept its long
  # wire: in one build a nor4_1 then drove 0.067 pF at 1.8 ns of slew and setup fell by 0.5 ns.
  set buffer ""
  foreach iterm [[$driver_pin getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $route_slew_buffer && [string match $name* [$inst getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} {
    error "no new buffer follows the driver of $net"
  }
  lassign [[$driver_pin getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
connect_supplies
detailed_placement
check_placement -verbose
global_route -end_incremental
set drc_file $results_dir/5_2_detail_route_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
set violations [drc_count $drc_file]
step_message "detailed_route after $index buffers left $violations violations"
set antenna_nets [check_antennas -report_file $results_dir/5_2_detail_route_antennas.rpt]
save_stage 5_2_detail_route

# Time the extracted wires again
read_extracted_wires 5_2_detail_route $corners
write_stage_report 5_2_detail_route $corners [list \
  [list "Router violations" $violations] \
  [list "Antenna violations" $antenna_nets] \
  [list "Slow nets buffered" $index] \
  [list "Setup before the buffers (ns)" [format %.3f $setup_slack]]]
report_checks -path_delay max -group_path_count 5 -format end
