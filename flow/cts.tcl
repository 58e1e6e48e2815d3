# Clock tree

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/late_stages.tcl

set corners {slow fast}
load_stage_corners 3_2_spares $corners
estimate_parasitics -placement

# Build the tree from the clock port, with any options of the router's own from its settings
set cts_tool_options {}
run_hook cts
step_message "clock_tree_synthesis $cts_tool_options"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  {*}$cts_tool_options
report_cts -out_file $results_dir/4_cts_tree.rpt

# Keep the spare flip-flops from now on. Kept before the tree, they would stop the tree builder.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc [env_or SDC constraints/$design.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
step_message "after the tree: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Bring each memory clock pin to within the lead of the registers' median arrival, by buffers in
# front of the pin. Left to itself the tree clocks the memories over 1 ns early, which helps their read
# paths but breaks the skew limit through both levels.
set register_lates {}
foreach item [clock_arrivals slow] {
  lassign $item kind early late
  if {$kind eq "register"} {
    lappend register_lates $late
  }
}
set register_lates [lsort -real $register_lates]
set target [expr {[lindex $register_lates [expr {[llength $register_lates] / 2}]] - $memory_clock_lead}]
# Take every clock pin of a memory, the BIST clocks too, since the tree may put them on other leaves
set memory_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend memory_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
# Take the pins of the same memory on the same net along, so that they stay balanced
proc memory_clock_group {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  set names {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other getInst] eq [$iterm getInst]} {
      lappend names [[$other getInst] getName]/[[$other getMTerm] getName]
    }
  }
  return [get_pins $names]
}
# Keep each memory ahead of the registers that capture its read data, whose path from the clock
# pin takes most of the period. A memory behind those registers missed setup by 0.07 ns at the top.
proc read_register_arrival {inst} {
  set earliest ""
  foreach name [read_registers $inst] {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $name/CLK]]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] && ($earliest eq "" || $late < $earliest)} {
      set earliest $late
    }
  }
  return $earliest
}
# Bring the memory read registers behind clock gates back to the registers' median, ahead of the
# memories' own delays, which count from those registers. The tree builder clocked them up to 0.3 ns
# before the median, so the memories, held ahead of their read registers, became the earliest sinks
# through both levels, and a hit buffer's memory came 0.21 ns after its read registers (sign-off).
# Buffers in front of a gate's clock pin delay its registers until the earliest of them lies within
# the lag of the median, and never past the latest register.
proc register_late {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}
proc gate_of_register {name} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  for {set step 0} {$step < 8} {incr step} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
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
set lagged_gates 0
set lag_buffers 0
if {$capture_clock_lag ne ""} {
  set register_lates {}
  foreach item [clock_arrivals slow] {
    lassign $item kind early late
    if {$kind eq "register"} {
      lappend register_lates $late
    }
  }
  set register_lates [lsort -real $register_lates]
  set latest_register [lindex $register_lates end]
  set median_register [lindex $register_lates [expr {[llength $register_lates] / 2}]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    set gates [dict create]
    foreach name [read_registers $inst] {
      set gate [gate_of_register $name]
      if {$gate ne ""} {
        dict lappend gates [$gate getName] [get_pins $name/CLK]
      }
    }
    dict for {gate_name pins} $gates {
      set gate_pin [get_pins $gate_name/CLK]
      for {set step 0} {$step < $memory_clock_max_buffers} {incr step} {
        set lates [lmap pin $pins {register_late $pin}]
        set first [lindex [lsort -real $lates] 0]
        set last [lindex [lsort -real $lates] end]
        if {$first >= $median_register - $capture_clock_lag || $last + $memory_clock_step > $latest_register} {
          break
        }
        insert_buffer -buffer_cell $memory_clock_delay_cell -load_pins $gate_pin \
          -buffer_name capture_clock_delay_$lag_buffers -net_name capture_clock_delay_$lag_buffers
        incr lag_buffers
        estimate_parasitics -placement
      }
      if {$step > 0} {
        incr lagged_gates
      }
    }
  }
}
step_message "$lag_buffers buffers delay $lagged_gates clock gates of memory read registers"

set delay_buffers 0
foreach name $memory_pins {
  set pin_target $target
  set captured [read_register_arrival [[[ord::get_db_block] findITerm $name] getInst]]
  if {$captured ne "" && $captured - $memory_read_lead < $pin_target} {
    set pin_target [expr {$captured - $memory_read_lead}]
  }
  for {set step 0} {$step < $memory_clock_max_buffers} {incr step} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $name]]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] || $late >= $pin_target - $memory_clock_step / 2} {
      break
    }
    insert_buffer -buffer_cell $memory_clock_delay_cell -load_pins [memory_clock_group $name] \
      -buffer_name memory_clock_delay_$delay_buffers -net_name memory_clock_delay_$delay_buffers
    incr delay_buffers
    estimate_parasitics -placement
  }
}
step_message [format "%d buffers delay %d memory clock pins towards %.3f ns" $delay_buffers [llength $memory_pins] $target]


# Give each scan input on the net of a clock source (a divider register that drives a generated
# clock) a buffer of its own. Hold repair leaves such a net alone, and its scan path missed hold by
# 0.6 ns at the top.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
      return 1
    }
  }
  return 0
}
set scan_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$scan_input getNet] getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $scan_input && [drives_clock [$iterm getInst]]} {
      lappend scan_pins [get_pins [$inst getName]/SCD]
      break
    }
  }
}
# A spare flip-flop on the chain is held untouched, so free it for its buffer alone
set index 0
foreach pin $scan_pins {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name scan_split_$index -net_name scan_split_$index
  $inst setDoNotTouch $kept
  incr index
}
step_message "[llength $scan_pins] scan inputs split off the nets of clock sources"

# Spread the clock buffers over the rail segments, ahead of the repairs, which then time the moved tree
source $flow_dir/supply_reinforce.tcl
spread_clock_buffers $clock_spread_reach
estimate_parasitics -placement

# Repair setup, then hold with a margin at both corners
step_message "repair_timing setup"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
step_message "repair_timing hold, margin $hold_margin ns"
repair_timing -hold -hold_margin $hold_margin
connect_supplies

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Widen the rail stacks that carry the most current while no signal wire is drawn
set currents [stack_currents $supply_activity slow]
lassign [widen_loaded_stacks $currents $stack_current_ratios $stack_widen_steps] single double
step_message "rail stacks widened: $single by one column step, $double by two"
save_stage 4_cts

# Count clock nets over the fanout limit
set wide_clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads > $clock_cluster_size} {
    incr wide_clock_nets
    step_message "clock net [$net getName] drives $loads pins"
  }
}

# Report the tree and the worst paths
write_stage_report 4_cts $corners [list [list "Clock nets over $clock_cluster_size loads" $wide_clock_nets]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
