# Balance of the partitions' clock pins on the routed wires
#
# The tree stage balances the partition clock pins on placement estimates, and the routed wires move
# them apart: in release 1.3 their late arrivals spread by 0.073 ns at global route and by 0.134 ns
# once routed, against the limit of 0.1 ns, with u_partition3 early. Each partition clock pin hangs
# alone on a leaf buffer of the tree, so this stage sizes those leaf buffers on the extracted wires of
# both corners, the smaller buffer delaying its pin. Only these buffers and the wires at their pins
# change; the router then wires them again. The timing repair after routing follows this stage.
#
# The stage then sizes the buffers behind clock gates whose registers the routed wires made the
# latest sinks through both levels. A gate stands one or more buffer levels above its registers,
# and on the extracted wires of release 1.5's first gated build the time order's root buffers came
# 0.73 ns after the earliest memory, against the 0.7 ns skew limit, where the tree stage had
# estimated 0.64 ns. Only buffers behind a gate change, so every other sink keeps its arrival.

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
set balance_pins [expr {[balance_cost] > $partition_clock_spread_target}]
if {!$balance_pins} {
  step_message "within [format %.3f $partition_clock_spread_target] ns: no change to the partition pins"
}

# The leaf buffer that drives each partition clock pin alone
set leaves {}
foreach inst [expr {$balance_pins ? [$block getInsts] : {}}] {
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

# Put the original sizes back
set changes {}
foreach leaf $leaves {
  lassign $leaf partition driver original
  if {[dict get $chosen $driver] ne $original} {
    lappend changes [list $driver $original [dict get $chosen $driver] "the leaf of $partition/core_clk"]
  }
  replace_cell $driver $original
}
set pin_changes [llength $changes]
if {$balance_pins && $pin_changes == 0} {
  step_message "no leaf size lowers the spread of the partition pins"
}

proc clock_making {name} {
  foreach pattern $::clock_making_registers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Clock arrivals of the sinks through both levels at the slow corner, as {kind early late pin}.
# The partition's sinks count as the earliest and latest of its own report behind each pin.
proc level_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {$master eq "evr_partition"} {
      foreach kind {Registers Memories} {
        set inner [partition_latency slow $kind]
        if {$inner ne ""} {
          lappend sinks [list inner [expr {$early + [lindex $inner 0]}] [expr {$late + [lindex $inner 1]}] $pin]
        }
      }
    } elseif {[clock_making $name]} {
      continue
    } elseif {$master in $::sram_masters} {
      lappend sinks [list memory $early $late $pin]
    } else {
      lappend sinks [list register $early $late $pin]
    }
  }
  return $sinks
}

# Late arrival at a register clock pin, slow corner
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of core_clk at $pin"
  }
  return $late
}

# The clock gate above a register clock pin through buffers alone, or nothing
proc gate_above {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set step 0} {$step < 8} {incr step} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      return $driver
    }
    if {$master ni $::clock_buffers} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# Buffers and register clock pins below a clock net, through buffers and clock gates, buffers
# nearest the net first
proc branch_below {net} {
  set buffers {}
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::clock_buffers} {
          lappend buffers [$inst getName]
          lappend next [[$inst findITerm X] getNet]
        } elseif {$master eq $::clock_gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_register $master]} {
          lappend pins [sta::db_to_sta_pin $iterm]
        }
      }
    }
    set nets $next
  }
  return [list $buffers $pins]
}

proc gate_branch {gate} {
  return [branch_below [[$gate findITerm GCLK] getNet]]
}

proc branch_cost {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [late_arrival $pin])}]
  }
  return $worst
}

set sinks [level_sinks]
set register_pins {}
foreach sink $sinks {
  if {[lindex $sink 0] eq "register"} {
    lappend register_pins [lindex $sink 3]
  }
}
proc level_latest {} {
  return [branch_cost $::register_pins]
}
set earliest ""
foreach sink $sinks {
  lassign $sink kind early late
  set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
}
set late_bound [expr {$earliest + $clock_skew_limit - $clock_skew_margin}]
set late_gates [dict create]
foreach sink $sinks {
  lassign $sink kind early late pin
  if {$kind ne "register" || $late <= $late_bound} {
    continue
  }
  set gate [gate_above $pin]
  if {$gate ne ""} {
    dict set late_gates [$gate getName] $gate
  }
}
step_message [format "earliest sink %.3f ns, late bound %.3f ns: %d gates with later registers" \
  $earliest $late_bound [dict size $late_gates]]

# Size the buffers behind each late gate, nearest the gate first, and keep a size only where it
# makes the branch's latest register earlier without costing setup slack
set start_setup [worst_slack -max]
foreach gate_name [dict keys $late_gates] {
  lassign [gate_branch [dict get $late_gates $gate_name]] buffers pins
  set start_cost [branch_cost $pins]
  set cost $start_cost
  foreach buffer $buffers {
    set inst [$block findInst $buffer]
    set original [[$inst getMaster] getName]
    set best $original
    foreach master $clock_buffers {
      if {$master eq $original} {
        continue
      }
      replace_cell $buffer $master
      set trial [branch_cost $pins]
      if {$trial < $cost - 0.001 && [worst_slack -max] >= $start_setup - 0.001} {
        set best $master
        set cost $trial
      }
    }
    replace_cell $buffer $best
    if {$best ne $original} {
      lappend changes [list $buffer $original $best "behind $gate_name"]
    }
  }

  # A gate whose registers stay late takes a stronger buffer in front of its clock pin. That buffer
  # drives other branches too, so a size is kept only where the latest register of the level
  # comes earlier.
  set driver ""
  foreach iterm [[[[dict get $late_gates $gate_name] findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$cost > $late_bound && $driver ne "" && [[$driver getMaster] getName] in $clock_buffers} {
    set buffer [$driver getName]
    set original [[$driver getMaster] getName]
    set best $original
    set best_latest [level_latest]
    foreach master $clock_buffers {
      if {$master eq $original} {
        continue
      }
      replace_cell $buffer $master
      set latest [level_latest]
      if {$latest < $best_latest - 0.001 && [worst_slack -max] >= $start_setup - 0.001} {
        set best $master
        set best_latest $latest
      }
    }
    replace_cell $buffer $best
    if {$best ne $original} {
      lappend changes [list $buffer $original $best "in front of $gate_name"]
      set cost [branch_cost $pins]
    }
  }
  step_message [format "%s: latest register %.3f to %.3f ns" $gate_name $start_cost $cost]
}

# Put the original sizes back, then make the chosen changes inside an incremental global route
foreach change [lrange $changes $pin_changes end] {
  lassign $change buffer original master reason
  replace_cell $buffer $original
}
if {[llength $changes] == 0} {
  step_message "no change"
  exit
}
global_route -start_incremental
foreach change $changes {
  lassign $change buffer original master reason
  replace_cell $buffer $master
  step_message "$buffer, $reason: $original to $master"
}
if {$balance_pins} {
  step_message "spread planned on the extracted wires: $planned_text"
}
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
  [list "Leaf buffers of partition pins resized" $pin_changes] \
  [list "Buffers behind late clock gates resized" [expr {[llength $changes] - $pin_changes}]]]
if {$violations > 0} {
  error "the sizing left $violations router violations, listed in $drc_file"
}
