# Global route

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/late_stages.tcl

set corners {slow fast}
set ::clock_tree_built 1
load_stage_corners 4_cts $corners

# The partition's abstract gives antenna figures for its pins, which repair_antennas reads, except
# for an input whose gates it could not trace. Put a diode beside each such input instead, and beside
# each input on a net that spans the die: two such nets into four partitions still broke the ratio
# at sign-off by 10%, where the router's own check passed them.
if {$uses_partition} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  set targets {}
  foreach part [instances_of_masters evr_partition] {
    foreach iterm [$part getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
        continue
      }
      set model [[$iterm getMTerm] getDefaultAntennaModel]
      set span 0
      foreach other [$net getITerms] {
        set box [[$other getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
      set span [expr {[to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
      unset xs ys
      if {$model eq "NULL" || [llength [$model getGateArea]] == 0 || $span > $antenna_net_span} {
        lappend targets $iterm
      }
    }
  }
  set index 0
  foreach target $targets {
    set box [$target getBBox]
    set diode [odb::dbInst_create $block $diode_master partition_antenna_$index]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$target getNet]
    incr index
  }
  connect_supplies
  detailed_placement
  check_placement -verbose
  step_message "$index diodes beside partition inputs without antenna figures or on nets across the die"
}

# Keep signal wires off Metal5 and TopMetal1 in the band under the partitions where the supply ECO
# puts its TopMetal2 fingers and plates. Their guard keeps new supply shapes 3 um from kept wires on
# the two layers below, and wires there left out 38 of the 49 fingers. The final stage takes the
# reservation off again.
if {$uses_partition} {
  set reserve [eco_band_box]
  foreach layer {Metal5 TopMetal1} {
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] {*}$reserve
  }
  step_message "signal wires kept off Metal5 and TopMetal1 from ([to_um [lindex $reserve 0]], [to_um [lindex $reserve 1]]) to ([to_um [lindex $reserve 2]], [to_um [lindex $reserve 3]]) um"
}

# Give each input port of the partition a diode beside its pin, so that its abstract carries diffusion
# on every input. At the top a Metal3 wire of 376 um into a partition input, whose diode the router
# joined only through Metal5, broke the ratio at sign-off (412 against 200) where the router's own
# check passed it.
if {!$uses_partition} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  set index 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$port getName] eq $scan_clock_port} {
      continue
    }
    set box [$port getBBox]
    set diode [odb::dbInst_create $block $diode_master input_antenna_$index]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr index
  }
  connect_supplies
  detailed_placement
  check_placement -verbose
  step_message "$index diodes beside the input ports"
}

# Route with capacity held back for the detailed route
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_file $results_dir/5_1_global_route_congestion.rpt
file delete $congestion_file
# Without -allow_congestion the router fails where an edge runs short of real tracks. Edges over the
# adjusted capacity alone pass, and are counted from the congestion report below.
step_message "global_route"
global_route -congestion_report_file $congestion_file
estimate_parasitics -global_routing
step_message "routed: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Repair timing on the routed wires, and route the changed nets again
if {[worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin} {
  step_message "repair_timing on global routes"
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  connect_supplies
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $congestion_file
  estimate_parasitics -global_routing
}

# Protect gates from long wires, with a margin for the detailed route's own wires
step_message "repair_antennas"
set diodes [repair_antennas $antenna_cell -ratio_margin $antenna_margin]
connect_supplies
check_placement -verbose
set antenna_nets [check_antennas -report_file $results_dir/5_1_global_route_antennas.rpt]
save_stage 5_1_global_route

# Report the edges over the adjusted capacity
lassign [congestion_figures $congestion_file] congested_edges overflow worst_usage
write_stage_report 5_1_global_route $corners [list \
  [list "Edges over adjusted capacity" $congested_edges] \
  [list "Tracks over adjusted capacity" $overflow] \
  [list "Worst adjusted edge usage" [format "%.0f%%" [expr {100.0 * $worst_usage}]]] \
  [list "Antenna diodes" $diodes] \
  [list "Antenna violations left" $antenna_nets]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
