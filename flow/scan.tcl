# Scan flop swap and chain stitching

source [file join [file dirname [info script]] common.tcl]

set step [env_or SCAN_STEP swap]

# Replace a register by its scan twin under the same name
proc swap_register {inst twin scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}_scan_swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set target [$scan findITerm [[$iterm getMTerm] getName]]
    $iterm disconnect
    $target connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
}

proc swap_registers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm $::scan_enable_port] getNet]
  set swapped 0
  set kept_sync 0
  set kept_excluded 0
  set kept_clock 0
  set report [open $::results_dir/scan_swap.rpt w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} {
      continue
    }
    set name [plain_name $inst]
    if {[matches_any $name $::sync_first_stage_patterns]} {
      puts $report "kept (synchronizer first stage): $name"
      incr kept_sync
      continue
    }
    if {[matches_any $name $::scan_exclude_patterns]} {
      puts $report "kept (excluded): $name"
      incr kept_excluded
      continue
    }
    if {[lsearch -exact [register_clock_sources $inst] $::scan_clock_port] < 0} {
      puts $report "kept (not clocked by $::scan_clock_port in scan mode): $name"
      incr kept_clock
      continue
    }
    if {[clock_inverted $inst]} {
      puts $report "kept (falling edge of $::scan_clock_port): $name"
      incr kept_clock
      continue
    }
    swap_register $inst [$db findMaster [dict get $::scan_twins $master]] $scan_enable
    incr swapped
  }
  set summary "swapped $swapped, kept $kept_sync synchronizer first stages, $kept_excluded excluded, $kept_clock on other clocks or edges"
  puts $report $summary
  close $report
  step_message $summary
}

# Order items {x y payload} along horizontal bands, alternating direction, so that neighbours are close
proc snake_order {items} {
  set core [[ord::get_db_block] getCoreArea]
  set band [expr {sqrt(3.0 * [$core dx] * [$core dy] / max([llength $items], 1))}]
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set row [expr {int(($y - [$core yMin]) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $payload]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc located {inst} {
  return [list {*}[$inst getLocation] $inst]
}

proc located_pin {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_scan_q"]
    $q connect $net
  }
  return $net
}

# Remove the buffers and ties left without a load, back from a net
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|tielo|tiehi)_} [[$inst getMaster] getName]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_drivers $input
  }
}

# Drive a scan output port from a chain end instead of the constant of the netlist
proc drive_port {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  remove_dead_drivers $old
}

proc stitch_chains {} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {[is_scan_register [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
      lappend registers $inst
    }
  }
  set ordered [snake_order [lmap inst $registers {located $inst}]]
  set chain_count [expr {[llength $::scan_chains] / 2}]
  set total [llength $ordered]
  set report [open $::results_dir/scan_chains.rpt w]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    set scan_in [$block findBTerm [lindex $::scan_chains [expr {2 * $chain}]]]
    set scan_out [$block findBTerm [lindex $::scan_chains [expr {2 * $chain + 1}]]]

    # Keep registers of one clock branch together, then start at the end nearer the input port
    set grouped {}
    foreach inst $members {
      lappend grouped [list [join [register_clock_sources $inst] ,] $inst]
    }
    set members {}
    foreach item [lsort -index 0 $grouped] {
      lappend members [lindex $item 1]
    }
    set entry [pin_center $scan_in]
    if {[distance $entry [[lindex $members end] getLocation]] < [distance $entry [[lindex $members 0] getLocation]]} {
      set members [lreverse $members]
    }

    # End on a register whose output drives no port, so that the scan output gets a net of its own
    for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
      set q [[lindex $members $last] findITerm Q]
      if {[$q getNet] eq "NULL" || [llength [[$q getNet] getBTerms]] == 0} {
        break
      }
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    # Link scan input, registers and scan output
    set previous [$scan_in getNet]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }
    drive_port $scan_out $previous
    puts $report "chain $chain: [$scan_in getName] -> [$scan_out getName], [llength $members] registers"
    foreach inst $members {
      puts $report "  [plain_name $inst]"
    }
  }
  close $report
  step_message "stitched $total registers into $chain_count chains"
}

# Buffer tree for the scan enable, grouping loads by location
proc buffer_scan_enable {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::buffer_cell]
  set root [[$block findBTerm $::scan_enable_port] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  while {[llength $loads] > $::scan_enable_max_fanout} {
    set ordered [snake_order [lmap iterm $loads {located_pin $iterm}]]
    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first $::scan_enable_max_fanout} {
      set group [lrange $ordered $first [expr {$first + $::scan_enable_max_fanout - 1}]]
      set name "scan_enable_buffer_${level}_[llength $next]"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "scan_enable_${level}_[llength $next]"]
      [$buffer findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [located_pin $iterm] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $root
      lappend next [$buffer findITerm A]
    }
    set loads $next
    incr level
  }
  step_message "scan enable tree: $level levels of $::buffer_cell"
}

if {$step eq "swap"} {
  load_stage 2_1_floorplan
  swap_registers
  connect_supplies
  save_stage 2_2_scan_swap
} else {
  load_stage 2_floorplan
  step_message "first global placement"
  global_placement -density $initial_place_density -skip_io
  stitch_chains
  buffer_scan_enable
  connect_supplies
  save_stage 3_1_scan_stitch
}
