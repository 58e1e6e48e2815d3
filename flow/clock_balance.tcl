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
#
# A gate whose registers stay late then takes its clock one or two levels nearer the root, and the
# earliest memories take delay buffers in front of their clock pins while their read data keeps its
# margin. In release 1.6 the routed wires made the older_data registers of histogram bank 6 0.23 ns
# later than the tree stage had estimated (2.558 ns), and histogram memory 3, held ahead of its read
# registers, was the earliest sink (1.806 ns early): 0.752 ns through both levels.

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
          # The partition's report gives late arrivals, and its sinks see the derating of the pin
          lappend sinks [list inner [expr {$early + [lindex $inner 0] * $early / $late}] [expr {$late + [lindex $inner 1]}] $pin]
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
global_route -start_incremental
foreach change $changes {
  lassign $change buffer original master reason
  replace_cell $buffer $master
  step_message "$buffer, $reason: $original to $master"
}
if {$balance_pins} {
  step_message "spread planned on the extracted wires: $planned_text"
}

# Arrivals of every sink through both levels after the sizing, kept by pin name, so that a trial
# times only the pins that it moves
set sink_table [dict create]
foreach sink [level_sinks] {
  lassign $sink kind early late pin
  set key [get_full_name $pin]
  if {$kind eq "inner"} {
    # A partition pin stands for its earliest and its latest sink
    if {[dict exists $sink_table $key]} {
      lassign [dict get $sink_table $key] kind0 early0 late0
      set early [expr {min($early, $early0)}]
      set late [expr {max($late, $late0)}]
    }
  }
  dict set sink_table $key [list $kind $early $late]
}
proc sink_extremes {table} {
  set earliest ""
  set latest ""
  dict for {key item} $table {
    lassign $item kind early late
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    if {$kind ne "memory"} {
      set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
    }
  }
  return [list $earliest $latest]
}
proc sink_skew {table} {
  lassign [sink_extremes $table] earliest latest
  return [expr {$latest - $earliest}]
}
# The table with the given pins timed again
proc retimed {table pins} {
  foreach pin $pins {
    set key [get_full_name $pin]
    if {![dict exists $table $key]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no arrival of core_clk at $key"
    }
    dict set table $key [list [lindex [dict get $table $key] 0] $early $late]
  }
  return $table
}
set start_hold [worst_slack -min]
set start_tns [total_negative_slack -max]
proc timing_kept {} {
  return [expr {[worst_slack -max] >= $::start_setup - 0.001 && [total_negative_slack -max] >= $::start_tns - 0.01 \
    && [worst_slack -min] >= min($::start_hold, 0.0)}]
}
# Earliest (index 1) or latest (index 2) arrival of a branch's timed pins
proc branch_extreme {table pins index which} {
  set values {}
  foreach pin $pins {
    set key [get_full_name $pin]
    if {[dict exists $table $key]} {
      lappend values [lindex [dict get $table $key] $index]
    }
  }
  return [tcl::mathfunc::$which {*}$values]
}
set skew_before [sink_skew $sink_table]
step_message [format "skew through both levels after the sizing: %.3f ns" $skew_before]

# The routed trunk wires run longer than the tree stage's estimates (a trunk net of 1,453 um half
# perimeter routed at 2,136 um, with twice the estimated capacitance), so the branches behind them
# come late. The buffers above the latest register, gates passed through, are sized in turn, and
# the size that lowers the skew through both levels most is kept, where the level's timing holds.
# A buffer above a partition clock pin or above more sinks than the limit is left as it is.
proc subtree_sinks {net table} {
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
          lappend next [[$inst findITerm X] getNet]
        } elseif {$master eq $::clock_gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {$master eq "evr_partition"} {
          return ""
        } else {
          set pin [sta::db_to_sta_pin $iterm]
          if {[dict exists $table [get_full_name $pin]]} {
            lappend pins $pin
          }
        }
      }
    }
    set nets $next
  }
  return $pins
}
proc buffers_above {iterm} {
  set buffers {}
  for {set step 0} {$step < 24} {incr step} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {$master in $::clock_buffers} {
      lappend buffers $driver
      set iterm [$driver findITerm A]
    } elseif {$master eq $::clock_gate_cell} {
      set iterm [$driver findITerm CLK]
    } else {
      break
    }
  }
  return $buffers
}
set trunk_changes 0
for {set round 0} {$round < $clock_trunk_rounds} {incr round} {
  set latest_key ""
  set latest ""
  dict for {key item} $sink_table {
    lassign $item kind early late
    if {$kind eq "register" && ($latest eq "" || $late > $latest)} {
      set latest $late
      set latest_key $key
    }
  }
  set skew [sink_skew $sink_table]
  set best ""
  set best_skew [expr {$skew - 0.003}]
  set latest_pin ""
  foreach sink $sinks {
    if {[get_full_name [lindex $sink 3]] eq $latest_key} {
      set latest_pin [lindex $sink 3]
    }
  }
  if {$latest_pin eq ""} {
    break
  }
  foreach buffer [buffers_above [sta::sta_to_db_pin $latest_pin]] {
    set pins [subtree_sinks [[$buffer findITerm X] getNet] $sink_table]
    if {[llength $pins] == 0 || [llength $pins] > $clock_trunk_sinks} {
      continue
    }
    set name [$buffer getName]
    set original [[$buffer getMaster] getName]
    foreach master $clock_buffers {
      if {$master eq $original} {
        continue
      }
      replace_cell $name $master
      set trial [retimed $sink_table $pins]
      if {[sink_skew $trial] < $best_skew && [timing_kept]} {
        set best [list $name $original $master $trial]
        set best_skew [sink_skew $trial]
      }
    }
    replace_cell $name $original
  }
  if {$best eq ""} {
    break
  }
  lassign $best name original master trial
  replace_cell $name $master
  set sink_table $trial
  incr trunk_changes
  step_message [format "%s above the latest register: %s to %s, skew %.3f to %.3f ns planned" $name $original $master \
    $skew [sink_skew $sink_table]]
}
step_message [format "%d buffers above the latest registers sized: skew %.3f ns planned" $trunk_changes [sink_skew $sink_table]]

# A gate whose registers stay late takes its clock from the input net of the buffer in front of it,
# one level nearer the root, where that net has room within the fanout limit. The new wire has no
# extraction yet, so a move is kept only where it makes the branch's latest register earlier by a
# clear step and no sink earlier than the earliest, and each net takes one moved gate at most, since
# the load that it adds there delays the other branches of that net once routed.
set retaps {}
set retap_nets {}
lassign [sink_extremes $sink_table] earliest latest
set late_bound [expr {$earliest + $clock_skew_limit - $clock_skew_margin}]
set late_heads [dict create]
foreach sink $sinks {
  lassign $sink kind early late pin
  if {$kind ne "register"} {
    continue
  }
  set late [lindex [dict get $sink_table [get_full_name $pin]] 2]
  if {$late <= $late_bound} {
    continue
  }
  set head [gate_above $pin]
  if {$head ne ""} {
    dict set late_heads [$head getName] $head
  }
}
step_message [format "late bound %.3f ns: %d gates with later registers" $late_bound [dict size $late_heads]]
foreach head_name [dict keys $late_heads] {
  set head [dict get $late_heads $head_name]
  if {[[$head getMaster] getName] eq $clock_gate_cell} {
    set clock_pin [$head findITerm CLK]
    lassign [gate_branch $head] buffers pins
  } else {
    set clock_pin [$head findITerm A]
    lassign [branch_below [[$head findITerm X] getNet]] buffers pins
  }
  for {set level 0} {$level < $clock_retap_levels} {incr level} {
    if {[branch_cost $pins] <= $late_bound} {
      break
    }
    set net [$clock_pin getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $clock_buffers || $loads < 2} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    set upper_loads [expr {[llength [$upper getITerms]] + [llength [$upper getBTerms]] - 1}]
    if {$upper_loads >= $clock_cluster_size || [$upper getName] in $retap_nets} {
      break
    }
    $clock_pin disconnect
    $clock_pin connect $upper
    set trial [retimed $sink_table $pins]
    set old_late [branch_extreme $sink_table $pins 2 max]
    set new_late [branch_extreme $trial $pins 2 max]
    set new_early [branch_extreme $trial $pins 1 min]
    if {$new_late < $old_late - $clock_retap_gain && $new_early >= [lindex [sink_extremes $sink_table] 0] && [timing_kept]} {
      set sink_table $trial
      lappend retaps [list $head_name [$net getName] [$upper getName]]
      lappend retap_nets [$upper getName]
      step_message [format "%s: clock from %s to %s, latest register %.3f to %.3f ns, skew %.3f ns planned" \
        $head_name [$net getName] [$upper getName] $old_late $new_late [sink_skew $sink_table]]
    } else {
      step_message [format "%s: clock from %s to %s not kept (latest register %.3f to %.3f ns, earliest %.3f ns, setup %.3f ns, hold %.3f ns)" \
        $head_name [$net getName] [$upper getName] $old_late $new_late $new_early [worst_slack -max] [worst_slack -min]]
      $clock_pin disconnect
      $clock_pin connect $net
      break
    }
  }
}

# Memories that lead the latest sink by more than the skew limit take delay buffers in front of
# their clock pins, the pins of one memory on one net together, while the setup slack of their read
# data keeps the margin. A new buffer that is not kept is taken out again.
proc read_slack {inst} {
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set worst ""
  foreach path [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  return $worst
}
proc take_out_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
# The clock pins of each memory, grouped by net, as {instance {pin names}}
set memory_groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend groups [[$iterm getNet] getName] [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  dict for {net_name names} $groups {
    lappend memory_groups [list $inst $names]
  }
}
# Earliest arrival of a group's timed pins (the BIST clock pins are no timing sinks), or nothing
proc group_early {table names} {
  set earlies {}
  foreach name $names {
    set key [get_full_name [get_pins $name]]
    if {[dict exists $table $key]} {
      lappend earlies [lindex [dict get $table $key] 1]
    }
  }
  if {[llength $earlies] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$earlies]
}
# A gate over registers that capture a memory's read data, where that read data misses the margin,
# takes a delay buffer in front of its clock pin. The routed wires left histogram memory 7's early
# capture gate 0.16 ns ahead of the other capture registers, and its read data missed sign-off's
# setup by 0.004 ns. A buffer is kept only where the read slack rises, the gate's registers stay no
# later than the latest sink and the level's timing holds.
set capture_buffers 0
proc pins_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  return $worst
}
foreach group $memory_groups {
  lassign $group inst names
  set slack [read_slack $inst]
  if {$slack eq "" || $slack >= $memory_read_slack_margin} {
    continue
  }
  # The data pins of the read registers behind each gate
  set gates [dict create]
  foreach register [read_registers $inst] {
    set register_inst [$block findInst $register]
    set gate [gate_above [sta::db_to_sta_pin [$register_inst findITerm CLK]]]
    if {$gate ne ""} {
      dict lappend gates [$gate getName] [sta::db_to_sta_pin [$register_inst findITerm D]]
    }
  }
  dict for {gate_name data_pins} $gates {
    set gate [$block findInst $gate_name]
    set gate_slack [pins_slack $data_pins]
    if {$gate_slack >= $memory_read_slack_margin} {
      continue
    }
    lassign [gate_branch $gate] buffers pins
    set gate_pin [sta::db_to_sta_pin [$gate findITerm CLK]]
    lassign [sink_extremes $sink_table] earliest latest
    set best ""
    set best_slack [expr {$gate_slack + 0.005}]
    set slacks {}
    foreach cell $memory_clock_balance_cells {
      set name capture_clock_balance_$capture_buffers
      insert_buffer -buffer_cell $cell -load_pins $gate_pin -buffer_name $name -net_name $name
      set buffer ""
      foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || [[$buffer getMaster] getName] ne $cell} {
        error "no new buffer drives $gate_name/CLK"
      }
      set trial [retimed $sink_table $pins]
      set new_slack [pins_slack $data_pins]
      lappend slacks [format "%s %.3f" $cell $new_slack]
      if {$new_slack > $best_slack && [branch_extreme $trial $pins 2 max] <= $latest && [timing_kept]} {
        set best [list $cell $trial]
        set best_slack $new_slack
      }
      take_out_buffer $buffer
    }
    if {$best eq ""} {
      step_message [format "%s: no buffer kept (read slack %.3f ns, with %s ns)" $gate_name $gate_slack [join $slacks {, }]]
      continue
    }
    lassign $best cell trial
    set name capture_clock_balance_$capture_buffers
    insert_buffer -buffer_cell $cell -load_pins $gate_pin -buffer_name $name -net_name $name
    set sink_table [retimed $sink_table $pins]
    incr capture_buffers
    step_message [format "%s: %s in front, read slack %.3f to %.3f ns" $gate_name $cell $gate_slack [pins_slack $data_pins]]
  }
}

# Take the earliest sink's memory each round, until the earliest sink is no memory, the skew is
# within its margin or a buffer is not kept
set memory_buffers 0
set refused {}
for {set round 0} {$round < 4 * [llength $memory_groups]} {incr round} {
  lassign [sink_extremes $sink_table] earliest latest
  if {$latest - $earliest <= $clock_skew_limit - $memory_skew_margin} {
    break
  }
  set chosen ""
  foreach group $memory_groups {
    lassign $group inst names
    set early [group_early $sink_table $names]
    if {[lsearch -exact $refused $names] < 0 && $early ne "" && $early <= $earliest + 0.001} {
      set chosen $group
    }
  }
  if {$chosen eq ""} {
    break
  }
  lassign $chosen inst names
  set pins [get_pins $names]
  # Try each delay cell and keep the one that lowers the skew most with the read data's margin
  set best ""
  # Memories that share the earliest arrival leave the skew as it is until the last of them moves,
  # so a buffer is kept where the skew does not rise and the memory comes 0.01 ns later at least
  set best_skew [expr {[sink_skew $sink_table] + 0.0005}]
  set start_early [group_early $sink_table $names]
  set slacks {}
  foreach cell $memory_clock_balance_cells {
    set name memory_clock_balance_$memory_buffers
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name $name
    # The new buffer drives the group's pins, under the name given or one with a number appended
    set buffer ""
    foreach iterm [[[$block findITerm [lindex $names 0]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne $cell} {
      error "no new buffer drives [lindex $names 0]"
    }
    set trial [retimed $sink_table $pins]
    set slack [read_slack $inst]
    lappend slacks [format "%s %.3f" $cell $slack]
    if {[sink_skew $trial] < $best_skew && [group_early $trial $names] >= $start_early + 0.01 && $slack ne "" &&
        $slack >= $memory_read_slack_margin && [timing_kept]} {
      set best [list $cell $trial $slack]
      set best_skew [sink_skew $trial]
    }
    take_out_buffer $buffer
  }
  if {$best eq ""} {
    step_message [format "%s: no buffer kept in front of %s (read slack %s ns)" [$inst getName] [join $names {, }] \
      [join $slacks {, }]]
    lappend refused $names
    continue
  }
  lassign $best cell trial slack
  set name memory_clock_balance_$memory_buffers
  insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name $name
  set sink_table [retimed $sink_table $pins]
  incr memory_buffers
  step_message [format "%s: %s %s in front of %s, read slack %.3f ns, skew %.3f ns planned" \
    [$inst getName] $cell $name [join $names {, }] [read_slack $inst] [sink_skew $sink_table]]
}
step_message [format "%d late gates moved nearer the root, %d capture gate and %d memory clock buffers: skew %.3f to %.3f ns planned" \
  [llength $retaps] $capture_buffers $memory_buffers $skew_before [sink_skew $sink_table]]
if {[llength $changes] == 0 && [llength $retaps] == 0 && $memory_buffers == 0 && $capture_buffers == 0 && $trunk_changes == 0} {
  step_message "no change"
  exit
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
  [list "Buffers behind late clock gates resized" [expr {[llength $changes] - $pin_changes}]] \
  [list "Late clock gates moved nearer the root" [llength $retaps]] \
  [list "Capture gate clock buffers added" $capture_buffers] \
  [list "Buffers above the latest registers sized" $trunk_changes] \
  [list "Memory clock buffers added" $memory_buffers]]
if {$violations > 0} {
  error "the sizing left $violations router violations, listed in $drc_file"
}
