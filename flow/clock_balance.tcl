# Balance of the partitions' clock pins on the routed wires
#
# The tree stage balances the partition clock pins on placement estimates, and the routed wires move
# them apart: in release 1.3 their late arrivals spread by 0.073 ns at global route and by 0.134 ns
# once routed, against the limit of 0.1 ns, with u_partition3 early. Each partition clock pin hangs
# alone on a leaf buffer of the tree, so this stage sizes those leaf buffers on the extracted wires of
# both corners, the smaller buffer delaying its pin. Only these buffers and the wires at their pins
# change; the router then wires them again. The timing repair after routing follows this stage.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/late_stages.tcl

if {!$::uses_partition} {
  step_message "no partition clock pins at this level"
  exit
}

set corners {slow fast}
set ::clock_tree_built 1
load_stage_corners 5_2_detail_route $corners
foreach corner $corners {
  read_spef -corner $corner [corner_spef $results_dir/5_2_detail_route.spef $corner]
}
set block [ord::get_db_block]

# Spread of the partition pins' late arrivals at one corner
proc pin_spread {corner} {
  set lates {}
  foreach item [partition_pin_arrivals $corner] {
    lappend lates [lindex $item 2]
  }
  if {[llength $lates] != [llength [get_cells -filter "ref_name == evr_partition" *]]} {
    error "a partition clock pin has no arrival of core_clk at $corner"
  }
  set lates [lsort -real $lates]
  return [expr {[lindex $lates end] - [lindex $lates 0]}]
}

# The worse of both corners' spreads, which the sizing lowers
proc balance_cost {} {
  return [expr {max([pin_spread slow], [pin_spread fast])}]
}

proc spread_text {} {
  return [format "slow %.3f ns, fast %.3f ns" [pin_spread slow] [pin_spread fast]]
}

set start_text [spread_text]
step_message "partition clock pins spread by $start_text"
if {[balance_cost] <= $partition_clock_spread_target} {
  step_message "within [format %.3f $partition_clock_spread_target] ns: no change"
  exit
}

# The leaf buffer that drives each partition clock pin alone
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "evr_partition"} {
    continue
  }
  set net [[$inst findITerm core_clk] getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || [[$driver getMaster] getName] ni $clock_buffers} {
    step_message "[$inst getName]/core_clk is not alone on a leaf buffer of the tree: left as it is"
    continue
  }
  lappend leaves [list [$inst getName] [$driver getName] [[$driver getMaster] getName]]
}

# Try each clock buffer at each leaf, two rounds, and keep a size only where it lowers the cost.
# Resizing keeps the nets, so their extracted wires stay in the timer.
set chosen [dict create]
foreach leaf $leaves {
  lassign $leaf partition driver master
  dict set chosen $driver $master
}
for {set round 0} {$round < 2} {incr round} {
  foreach leaf $leaves {
    lassign $leaf partition driver original
    set best [dict get $chosen $driver]
    set best_cost [balance_cost]
    foreach master $clock_buffers {
      if {$master eq [dict get $chosen $driver]} {
        continue
      }
      replace_cell $driver $master
      set cost [balance_cost]
      if {$cost < $best_cost - 0.001} {
        set best $master
        set best_cost $cost
      }
    }
    replace_cell $driver $best
    dict set chosen $driver $best
  }
}
set planned_text [spread_text]

# Put the original sizes back, then make the chosen changes inside an incremental global route
set changes {}
foreach leaf $leaves {
  lassign $leaf partition driver original
  if {[dict get $chosen $driver] ne $original} {
    lappend changes [list $partition $driver $original [dict get $chosen $driver]]
  }
  replace_cell $driver $original
}
if {[llength $changes] == 0} {
  step_message "no leaf size lowers the spread: no change"
  exit
}
global_route -start_incremental
foreach change $changes {
  lassign $change partition driver original master
  replace_cell $driver $master
  step_message "$driver, the leaf of $partition/core_clk: $original to $master"
}
step_message "spread planned on the extracted wires: $planned_text"
connect_supplies
detailed_placement
check_placement -verbose
global_route -end_incremental
set drc_file $results_dir/5_2_detail_route_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
set violations [drc_count $drc_file]
step_message "detailed_route after the sizing left $violations violations"
set antenna_nets [check_antennas -report_file $results_dir/5_2_detail_route_antennas.rpt]

# Save before extraction, which drops the router's patches
save_stage 5_2_detail_route

# Time the extracted wires again
read_extracted_wires 5_2_detail_route $corners
set end_text [spread_text]
step_message "partition clock pins spread by $end_text once routed again"
write_stage_report 5_2_detail_route $corners [list \
  [list "Router violations" $violations] \
  [list "Antenna violations" $antenna_nets] \
  [list "Leaf buffers of partition pins resized" [llength $changes]]]
if {$violations > 0} {
  error "the sizing left $violations router violations, listed in $drc_file"
}
