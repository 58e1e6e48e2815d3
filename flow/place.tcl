# Timing-driven placement

source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_scan_stitch
set block [ord::get_db_block]
run_hook place

# Global placement afresh, with the scan nets, then electrical repair
step_message "timing-driven global placement"
global_placement -timing_driven -routability_driven -density $place_density -skip_io

# Put each register that a memory output drives just outside the memory, level with its pin. Left
# to the placer, the top's port B read registers, which only the BIST compare reads, went up to
# 1.3 mm from their pins, and that read path missed setup by 0.08 ns once routed.
set read_registers 0
set reach [to_dbu [expr {$sram_halo + $row_height}]]
foreach memory [$block getInsts] {
  if {[[$memory getMaster] getName] ni $sram_masters} {
    continue
  }
  set outline [$memory getBBox]
  foreach iterm [$memory getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # Step out of the outline across the edge nearest the pin
    set gaps [list [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}] \
      [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $side {
      0 { set y [expr {[$outline yMin] - $reach}] }
      1 { set y [expr {[$outline yMax] + $reach}] }
      2 { set x [expr {[$outline xMin] - $reach}] }
      3 { set x [expr {[$outline xMax] + $reach}] }
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[$load isInputSignal] && [is_register [[$register getMaster] getName]]} {
        $register setLocation $x $y
        $register setPlacementStatus PLACED
        incr read_registers
      }
    }
  }
}
step_message "$read_registers memory read registers beside their pins"
estimate_parasitics -placement
# Keep the listed ports wired straight to their block pins. A port buffer has no row
# between the die edge and a block, so it lands beyond the block and its wires run back.
set direct_nets 0
foreach bterm [$block getBTerms] {
  if {[matches_any [$bterm getName] $direct_port_patterns] && [$bterm getNet] ne "NULL"} {
    set_dont_touch [[$bterm getNet] getName]
    incr direct_nets
  }
}
step_message "$direct_nets port nets kept without buffers"

# Buffer every other port, so that each is driven or loaded by one cell near it
step_message "buffer_ports"
buffer_ports

# Move the buffers of the band ports onto the rows under the partitions, straight below their pins
if {[info exists band_port_patterns]} {
  set core [$block getCoreArea]
  set band_y [expr {[$core yMin] + [to_dbu [expr {($port_buffer_rows - 1) / 2 * $row_height}]]}]
  set band_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![matches_any [$bterm getName] $band_port_patterns]} {
      continue
    }
    set pin [$bterm getBBox]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      $inst setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $band_y
      $inst setPlacementStatus PLACED
      incr band_buffers
    }
  }
  step_message "$band_buffers port buffers on the rows under the partitions"

  # Fence the rows under the partitions for these buffers alone, so that later repairs legalize
  # nothing there, far from its net
  set band_top [expr {[$core yMin] + [to_dbu [expr {$port_buffer_rows * $row_height}]]}]
  set region [odb::dbRegion_create $block port_buffer_rows]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $band_top
  set group [odb::dbGroup_create $region port_buffer_rows]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![matches_any [$bterm getName] $band_port_patterns]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        $group addInst [$iterm getInst]
      }
    }
  }
}

# Hold the scan-enable tree as stitched through the repairs of this stage. At 7.5 ns the setup
# repair moved loads of its leaf nets together, up to 15 on one net against the fanout limit of 8.
set scan_enable_nets {}
set frontier [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend scan_enable_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
set_dont_touch $scan_enable_nets
step_message "[llength $scan_enable_nets] nets of the scan-enable tree held through the repairs"

# Repeat long wires and keep a margin under the slew and capacitance limits, which the routed
# wires use up. A scan input wire across the die missed setup by 0.25 ns with two buffers on it.
set repair_options {}
if {[info exists max_wire_length]} {
  set repair_options [list -max_wire_length $max_wire_length -slew_margin $electrical_margin -cap_margin $electrical_margin]
}
step_message "repair_design $repair_options"
repair_design {*}$repair_options
connect_supplies

# Legalize
step_message "detailed placement"
detailed_placement

# Repair setup on placement wires, then legalize the new and resized cells
estimate_parasitics -placement
step_message "repair_timing"
repair_timing -setup -repair_tns 100
unset_dont_touch $scan_enable_nets
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
save_stage 3_place

# Gather figures for the report
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^sg13g2_s?df} [$master getName]]} {
      incr registers
    }
  }
}
set free_area [expr {$core_area - $macro_area}]
set setup_slack [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_slack [worst_slack -min]

# Estimate congestion with a trial global route, which is not kept
step_message "trial global route for the overflow estimate"
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_file $results_dir/3_place_congestion.rpt
catch {global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $congestion_file}
set congested_edges 0
set overflow 0
set worst_usage 0.0
if {[file exists $congestion_file]} {
  set stream [open $congestion_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage excess]} {
      incr congested_edges
      incr overflow $excess
      if {$capacity > 0} {
        set worst_usage [expr {max($worst_usage, double($usage) / $capacity)}]
      }
    }
  }
  close $stream
}

# Write the report
set report [open $results_dir/3_place.rpt w]
puts $report "Placement of $design"
puts $report ""
puts $report [format "%-28s %12s" "Item" "Value"]
puts $report [format "%-28s %12d" "Standard cells" $cells]
puts $report [format "%-28s %12d" "Registers" $registers]
puts $report [format "%-28s %12.0f" "Cell area (um2)" $cell_area]
puts $report [format "%-28s %12.0f" "Macro area (um2)" $macro_area]
puts $report [format "%-28s %12.0f" "Core area (um2)" $core_area]
puts $report [format "%-28s %11.1f%%" "Utilization, cells" [expr {100.0 * $cell_area / $free_area}]]
puts $report [format "%-28s %11.1f%%" "Utilization, with macros" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-28s %12.3f" "Setup WNS, slow (ns)" [expr {min($setup_slack, 0.0)}]]
puts $report [format "%-28s %12.3f" "Setup worst slack (ns)" $setup_slack]
puts $report [format "%-28s %12.3f" "Setup TNS, slow (ns)" $setup_tns]
puts $report [format "%-28s %12.3f" "Hold worst slack (ns)" $hold_slack]
puts $report [format "%-28s %12d" "Congested gcell edges" $congested_edges]
puts $report [format "%-28s %12d" "Overflow on them (tracks)" $overflow]
puts $report [format "%-28s %11.0f%%" "Worst edge usage" [expr {100.0 * $worst_usage}]]
close $report
step_message "report in 3_place.rpt"
set stream [open $results_dir/3_place.rpt]
puts [read $stream]
close $stream
report_checks -path_delay max -group_path_count 3 -format end
