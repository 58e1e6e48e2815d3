# Spare cells

source [file join [file dirname [info script]] common.tcl]

load_stage 3_place
set block [ord::get_db_block]
set db [ord::get_db]
run_hook spares

# Greedy farthest-point choice: the first place is the one nearest the centroid, and each next one
# the place farthest from all chosen so far, so that the largest distance from a register to its
# nearest site shrinks as the sites grow in number.
proc spread_sites {places count} {
  set total [llength $places]
  if {$total == 0 || $count == 0} {
    return {}
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    lassign $place x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / $total}]
  set centre_y [expr {$sum_y / $total}]
  set nearest {}
  foreach place $places {
    lassign $place x y
    lappend nearest [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  }
  set chosen {}
  set distances {}
  set next [lsearch -exact $nearest [tcl::mathfunc::min {*}$nearest]]
  while {[llength $chosen] < $count} {
    lassign [lindex $places $next] site_x site_y
    lappend chosen [list $site_x $site_y]
    set updated {}
    set farthest -1
    set index 0
    foreach place $places {
      lassign $place x y
      set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
      if {[llength $distances]} {
        set distance [expr {min($distance, [lindex $distances $index])}]
      }
      lappend updated $distance
      if {$distance > $farthest} {
        set farthest $distance
        set next $index
      }
      incr index
    }
    set distances $updated
    # With every place taken, start again from the first
    if {$farthest <= 0} {
      set distances {}
      set next [lsearch -exact $nearest [tcl::mathfunc::min {*}$nearest]]
    }
  }
  return $chosen
}

# Collect the registers' places, all of them and by clock port
set all_places {}
array set domain_places {}
foreach inst [$block getInsts] {
  if {![is_register [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend all_places [list $x $y]
  set ports {}
  foreach source [register_clock_sources $inst] {
    if {[llength $source] == 1} {
      lappend ports $source
    }
  }
  if {[llength $ports] == 1} {
    lappend domain_places([lindex $ports 0]) [list $x $y]
  }
}
step_message "[llength $all_places] registers, [array size domain_places] clock ports"

# Make one spare with a tie-low cell beside it on every input but the clock and the open ones, and
# a tie-high cell of its own on the inputs held high
set tie_master [$db findMaster $spare_tie_cell]
set tie_high_master [$db findMaster $spare_tie_high_cell]
proc add_spare {name master site clock_net {open_pins {}} {high_pins {}}} {
  set block [ord::get_db_block]
  lassign $site x y
  set inst [odb::dbInst_create $block $master $name]
  set tie [odb::dbInst_create $block $::tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L_LO] connect $tie_net
  set ties [list $tie $tie_net]
  if {[llength $high_pins] > 0} {
    set high [odb::dbInst_create $block $::tie_high_master ${name}_tie_high]
    set high_net [odb::dbNet_create $block ${name}_high]
    [$high findITerm L_HI] connect $high_net
    lappend ties $high $high_net
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin in $open_pins} {
      continue
    }
    if {$pin eq "CLK"} {
      $iterm connect $clock_net
    } elseif {$pin in $high_pins} {
      $iterm connect $high_net
    } else {
      $iterm connect $tie_net
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set tie_x [expr {$x + [$master getWidth]}]
  foreach {cell net} $ties {
    $cell setLocation $tie_x $y
    $cell setPlacementStatus PLACED
    set tie_x [expr {$tie_x + [[$cell getMaster] getWidth]}]
    $net setDoNotTouch 1
    $cell setDoNotTouch 1
  }
  return $inst
}

# Spare gates: the same kit at each site, the sites spread over all registers
set sites [spread_sites $all_places $spare_sites]
set spare_count 0
foreach {cell copies} $spare_kit {
  set master [$db findMaster $cell]
  set kind [regsub {^sg13g2_} $cell {}]
  set index 0
  foreach site $sites {
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [add_spare spare_${kind}_$index $master $site NULL]
      $inst setDoNotTouch 1
      incr index
      incr spare_count
    }
  }
}
step_message "$spare_count spare gates at [llength $sites] sites"

# Spare flip-flops, spread over the registers of their clock, on the net that those share. The tree
# builder then takes them as sinks, so a flip-flop that an ECO uses is clocked already. Those of the
# scan clock are scan twins with the reset held off, so that they shift on a chain; the others stay
# plain and held in reset, because no chain runs on their clock.
set flop_master [$db findMaster $spare_flop_cell]
set scan_flop_master [$db findMaster [dict get $scan_twins $spare_flop_cell]]
set scan_spares {}
foreach {port count} $spare_flops {
  if {![info exists domain_places($port)]} {
    error "no registers on clock port $port"
  }
  set clock_net [port_signal_net $port]
  set sites [spread_sites $domain_places($port) $count]
  for {set index 0} {$index < $count} {incr index} {
    set site [lindex $sites $index]
    if {$port eq $scan_clock_port} {
      lappend scan_spares [add_spare spare_flop_${port}_$index $scan_flop_master $site $clock_net {SCD SCE} RESET_B]
    } else {
      add_spare spare_flop_${port}_$index $flop_master $site $clock_net
    }
  }
  step_message "$count spare flip-flops on [$clock_net getName] of $port"
}

# Register or input port that drives a scan net, back through buffers and inverter pairs. Repairs
# after stitching put buffer trees and inverters into some chain links.
proc scan_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] $inverted]
        }
      }
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $master]} {
      return [list register [$inst getName] $inverted]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate\w*)_} $master -> kind]} {
      error "scan net [$net getName] is driven by [$inst getName], a $master"
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan net [$net getName] has over 100 buffers behind it"
}

# Registers of every chain in shift order, from its scan input port to its scan output port
proc trace_chains {} {
  set block [ord::get_db_block]
  set followers [dict create]
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
      continue
    }
    lassign [scan_source [$scan_input getNet]] kind name inverted
    if {$inverted} {
      error "the scan input of [$inst getName] is inverted"
    }
    dict lappend followers $name $inst
  }
  set chains {}
  set most [llength [$block getInsts]]
  foreach {scan_in scan_out} $::scan_chains {
    lassign [scan_source [[$block findBTerm $scan_out] getNet]] kind last inverted
    if {$inverted} {
      error "$scan_out is inverted"
    }
    set members {}
    set source $scan_in
    while {$source ne $last} {
      if {![dict exists $followers $source] || [llength [dict get $followers $source]] != 1} {
        error "the chain from $scan_in stops or forks after [llength $members] registers"
      }
      set inst [lindex [dict get $followers $source] 0]
      if {[llength $members] > $most} {
        error "the chain from $scan_in loops"
      }
      lappend members $inst
      set source [$inst getName]
    }
    lappend chains $members
  }
  return $chains
}

# Splice each scan spare into a chain ahead of the nearest chain register of the same clock. The end
# of every chain stays the register that stitching chose, which drives no other port and is never a
# synchronizer's first stage.
set chains [trace_chains]
set lengths_before [lmap members $chains {llength $members}]
set chain_registers {}
foreach members $chains {
  foreach inst $members {
    lappend chain_registers [list {*}[$inst getLocation] $inst [register_clock_sources $inst]]
  }
}
foreach spare $scan_spares {
  lassign [$spare getLocation] x y
  set sources [register_clock_sources $spare]
  set next ""
  foreach entry $chain_registers {
    lassign $entry rx ry inst inst_sources
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$inst_sources eq $sources && ($next eq "" || $distance < $best)} {
      set next $inst
      set best $distance
    }
  }
  if {$next eq ""} {
    error "no chain register on the clock of [$spare getName]"
  }
  set scan_input [$next findITerm SCD]
  set previous [$scan_input getNet]
  $scan_input disconnect
  [$spare findITerm SCD] connect $previous
  set link [odb::dbNet_create $block [$spare getName]_scan_q]
  [$spare findITerm Q] connect $link
  $scan_input connect $link
}

# Scan enable tree: the nets from the scan enable port through buffers and inverters that carry
# its true value
proc scan_enable_nets {} {
  set nets [list [[[ord::get_db_block] findBTerm $::scan_enable_port] getNet] 0]
  set tree {}
  while {[llength $nets] > 0} {
    set next {}
    foreach {net inverted} $nets {
      if {!$inverted} {
        lappend tree $net
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]
          }
        }
      }
    }
    set nets $next
  }
  return $tree
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc nearest_net {nets x y} {
  set nearest ""
  foreach net $nets {
    lassign [driver_place $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $net $distance]
    }
  }
  return $nearest
}

# Put each scan spare's enable on the nearest tree net with room under the fanout limit. Where none
# is within reach, a new buffer beside the spare takes it and the load of the nearest leaf net
# nearest the spare, so that the leaf keeps its fanout.
set buffer_master [$db findMaster $buffer_cell]
set tree [scan_enable_nets]
set added_buffers 0
foreach spare $scan_spares {
  lassign [$spare getLocation] x y
  set roomy {}
  foreach candidate $tree {
    if {[llength [$candidate getBTerms]] == 0 && [input_count $candidate] < $scan_enable_max_fanout} {
      lappend roomy $candidate
    }
  }
  lassign [nearest_net $roomy $x $y] net distance
  if {$net eq "" || $distance > [to_dbu $scan_enable_spare_reach]} {
    set leaves {}
    foreach candidate $tree {
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE"} {
          lappend leaves $candidate
          break
        }
      }
    }
    set leaf [lindex [nearest_net $leaves $x $y] 0]
    set moved ""
    foreach iterm [$leaf getITerms] {
      if {[[$iterm getMTerm] getName] ne "SCE"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$moved eq "" || $distance < $moved_distance} {
        set moved $iterm
        set moved_distance $distance
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_spare_buffer_$added_buffers]
    set net [odb::dbNet_create $block scan_enable_spare_$added_buffers]
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm X] connect $net
    $moved disconnect
    $moved connect $net
    $buffer setLocation $x [expr {$y + [to_dbu $row_height]}]
    $buffer setPlacementStatus PLACED
    lappend tree $net
    incr added_buffers
  }
  [$spare findITerm SCE] connect $net
}
step_message "[llength $scan_spares] scan spares on the scan enable tree, $added_buffers buffers added for them"

# Write the chains anew with the spares in them
set chains [trace_chains]
set report [open $results_dir/scan_chains.rpt w]
set chain 0
foreach members $chains {scan_in scan_out} $scan_chains before $lengths_before {
  puts $report "chain $chain: $scan_in -> $scan_out, [llength $members] registers"
  foreach inst $members {
    puts $report "  [plain_name $inst]"
  }
  step_message "chain $chain: $before registers, [llength $members] with the spares"
  incr chain
}
close $report
set spliced [expr {[tcl::mathop::+ {*}[lmap members $chains {llength $members}]] - [tcl::mathop::+ {*}$lengths_before]}]
if {$spliced != [llength $scan_spares]} {
  error "$spliced spares on the chains, where [llength $scan_spares] were spliced"
}

# Put each unused cell of a metal-programmable constant beside the used one of its pair
set pair_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*g_bit\[\d+\])\.u_(high|low)$} [plain_name $inst] -> bit side]} {
    dict set pair_cells $bit $side $inst
  }
}
set pairs 0
dict for {bit cells} $pair_cells {
  if {![dict exists $cells high] || ![dict exists $cells low]} {
    error "metal-programmable bit $bit lacks one of its tie cells"
  }
  set high [dict get $cells high]
  set low [dict get $cells low]
  set used $high
  set unused $low
  if {[[$high findITerm L_HI] getNet] eq "NULL"} {
    set used $low
    set unused $high
  }
  lassign [$used getLocation] x y
  $unused setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  $unused setPlacementStatus PLACED
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  incr pairs
}
step_message "$pairs metal-programmable bits with both tie cells side by side"

# Legalize and connect supplies
connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement
step_message "after the spares: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
save_stage 3_2_spares
