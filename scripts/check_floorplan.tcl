# Floorplan and scan check of a placed layout

source [file join [file dirname [info script]] .. flow common.tcl]

set def_file [env_or DEF $results_dir/3_place.def]
read_layouts
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
lassign $die_margin margin_x margin_y
set core [odb::Rect]
$core init [expr {[$die xMin] + [to_dbu $margin_x]}] [expr {[$die yMin] + [to_dbu $margin_y]}] \
  [expr {[$die xMax] - [to_dbu $margin_x]}] [expr {[$die yMax] - [to_dbu $margin_y]}]
set misses 0

proc miss {check text} {
  incr ::misses
  puts "MISS $check: $text"
}

proc pass {check text} {
  puts "ok   $check: $text"
}

proc um {value} {
  return [format %.2f [to_um $value]]
}

proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Die edge that a pin touches
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  if {[$box yMax] >= [$::die yMax]} {
    return top
  }
  if {[$box yMin] <= [$::die yMin]} {
    return bottom
  }
  if {[$box xMin] <= [$::die xMin]} {
    return left
  }
  if {[$box xMax] >= [$::die xMax]} {
    return right
  }
  return inside
}

proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc pin_layers {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc signal_bterms {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

proc bterms_named {patterns} {
  set found {}
  foreach bterm [signal_bterms] {
    if {[matches_any [$bterm getName] $patterns]} {
      lappend found $bterm
    }
  }
  return $found
}

# Pins on one edge, between two x positions when given
proc check_pins {check bterms edge {x1 ""} {x2 ""}} {
  set wrong {}
  foreach bterm $bterms {
    set x [pin_x $bterm]
    if {[pin_edge $bterm] ne $edge || ($x1 ne "" && ($x < $x1 || $x > $x2))} {
      lappend wrong [$bterm getName]
    }
  }
  if {[llength $bterms] == 0} {
    miss $check "no pins found"
  } elseif {[llength $wrong] > 0} {
    miss $check "[llength $wrong] of [llength $bterms] pins off the $edge edge range, first [lrange $wrong 0 4]"
  } else {
    set range [expr {$x1 eq "" ? "" : " from [um $x1] to [um $x2] um"}]
    pass $check "[llength $bterms] pins on the $edge edge$range"
  }
}

proc is_filler {master} {
  return [regexp {fill|decap|tap} [$master getName]]
}

# Placement and utilization
set unplaced 0
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![is_filler $master]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
if {$unplaced > 0} {
  miss placement "$unplaced instances are not placed"
} else {
  pass placement "every instance is placed"
}
set free_area [expr {[to_um [$core dx]] * [to_um [$core dy]] - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
lassign $check_utilization low high
if {$utilization < $low || $utilization > $high} {
  miss utilization [format "%.3f of the free core area, outside %.2f to %.2f" $utilization $low $high]
} else {
  pass utilization [format "%.3f of the free core area, within %.2f to %.2f" $utilization $low $high]
}

# Keep-outs around macros
set halo(evr_partition) [expr {[info exists partition_halo] ? $partition_halo : 0.0}]
foreach master $sram_masters {
  set halo($master) $sram_halo
}
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set margin [to_dbu [expr {$halo([[$macro getMaster] getName]) - 0.01}]]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      incr intruders
      if {$intruders <= 3} {
        puts "     [plain_name $inst] lies within the keep-out of [plain_name $macro]"
      }
    }
  }
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $macro && [$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] \
        && [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
      miss macros "[plain_name $macro] overlaps [plain_name $other]"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss macros "[plain_name $macro] is not inside the core"
  }
}
if {$intruders > 0} {
  miss keep-out "$intruders cells inside macro keep-outs"
} else {
  pass keep-out "no cell inside the keep-out of [llength $macros] macros"
}

if {$design eq "evr_partition"} {
  # Memory strips on the west and east edges, from the south edge up, pins to the centre
  foreach {pattern side edge} [list $west_sram_pattern E west $east_sram_pattern W east] {
    set found {}
    foreach macro $macros {
      if {[string match $pattern [plain_name $macro]]} {
        lappend found $macro
      }
    }
    if {[llength $found] != 1} {
      miss macros "expected one memory matching $pattern, found [llength $found]"
      continue
    }
    set macro [lindex $found 0]
    set box [$macro getBBox]
    set facing [macro_pin_side $macro]
    set at_edge [expr {$edge eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    set problems {}
    if {$facing ne $side} {
      lappend problems "pins face $facing, not $side"
    }
    if {[$box getDY] <= [$box getDX]} {
      lappend problems "not an upright strip"
    }
    if {$at_edge > [to_dbu $site_width] || [$box yMin] != [$core yMin]} {
      lappend problems "not at the $edge edge from the south edge up"
    }
    if {[llength $problems] > 0} {
      miss orientation "[plain_name $macro] ([$macro getOrient]): [join $problems {, }]"
    } else {
      pass orientation "[plain_name $macro] is a strip on the $edge edge ([$macro getOrient]), pins face $side"
    }
  }

  # Hit ports under the two halves of the south edge, the rest on the north edge
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  check_pins pins-hit0 [bterms_named {hit0_*}] bottom [$die xMin] $middle
  check_pins pins-hit1 [bterms_named {hit1_*}] bottom $middle [$die xMax]
  check_pins pins-lo [bterms_named {lo_*}] left
  check_pins pins-hi [bterms_named {hi_*}] right
  set grouped {hit0_* hit1_* lo_* hi_*}
  foreach {patterns start end} $north_pin_groups {
    set x1 [expr {round([$die xMin] + $start * [$die dx])}]
    set x2 [expr {round([$die xMin] + $end * [$die dx])}]
    check_pins "pins-[lindex $patterns 0]" [bterms_named $patterns] top $x1 $x2
    lappend grouped {*}$patterns
  }
  set others {}
  foreach bterm [signal_bterms] {
    if {![matches_any [$bterm getName] $grouped]} {
      lappend others $bterm
    }
  }
  check_pins pins-other $others top
} else {
  # Partitions in a row along the south edge, 40 um apart
  set parts {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "evr_partition"} {
      lappend parts [list [[$macro getBBox] xMin] $macro]
    }
  }
  set partition_y [$core yMin]
  if {[info exists port_buffer_rows]} {
    set band [expr {ceil(($port_buffer_rows * $row_height + $partition_halo) / $row_height) * $row_height}]
    set partition_y [expr {$partition_y + [to_dbu $band]}]
  }
  set previous ""
  set problems {}
  foreach item [lsort -integer -index 0 $parts] {
    set part [lindex $item 1]
    set box [$part getBBox]
    if {[$part getOrient] ne "R0"} {
      lappend problems "[plain_name $part] is [$part getOrient]"
    }
    if {[$box yMin] != $partition_y} {
      lappend problems "[plain_name $part] is not on the port buffer rows at the south edge of the core"
    }
    if {$previous ne ""} {
      set channel [to_um [expr {[$box xMin] - [$previous xMax]}]]
      if {abs($channel - $partition_channel) > 0.5} {
        lappend problems "channel of $channel um before [plain_name $part]"
      }
    }
    set previous $box
  }
  set names [lmap item [lsort -integer -index 0 $parts] {plain_name [lindex $item 1]}]
  if {$names ne [lsort -dictionary $names]} {
    lappend problems "partitions out of order from west to east: $names"
  }
  if {[llength $parts] != 4} {
    lappend problems "[llength $parts] partitions"
  }
  if {[llength $problems] > 0} {
    miss orientation "partitions: [join $problems {, }]"
  } else {
    pass orientation "four partitions R0 in a row on the south edge, $partition_channel um apart"
  }

  # Memories in two rows of four facing each other
  set north_row {}
  set south_row {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne $histogram_sram_master} {
      continue
    }
    switch [macro_pin_side $macro] {
      N {lappend south_row [[$macro getBBox] yMax]}
      S {lappend north_row [[$macro getBBox] yMin]}
      default {miss orientation "[plain_name $macro] pins face [macro_pin_side $macro]"}
    }
  }
  set band_ok [expr {[llength $north_row] == 4 && [llength $south_row] == 4 \
    && [llength [lsort -unique $north_row]] == 1 && [llength [lsort -unique $south_row]] == 1 \
    && [lindex $south_row 0] < [lindex $north_row 0]}]
  if {$band_ok} {
    pass orientation "memories in two rows of four, pins facing a band of [um [expr {[lindex $north_row 0] - [lindex $south_row 0]}]] um"
  } else {
    miss orientation "memory rows: [llength $south_row] facing north, [llength $north_row] facing south, not two facing rows of four"
  }

  # Hit ports below the half of their partition: cassette C on partition C / 2
  set wrong {}
  set hits 0
  foreach bterm [bterms_named {hit*}] {
    incr hits
    regexp {^hit(\d+)_} [$bterm getName] -> cassette
    set part ""
    foreach macro $macros {
      if {[plain_name $macro] eq "u_partition[expr {$cassette / 2}]"} {
        set part $macro
      }
    }
    if {$part eq ""} {
      lappend wrong [$bterm getName]
      continue
    }
    set box [$part getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set x1 [expr {$cassette % 2 ? $middle : [$box xMin]}]
    set x2 [expr {$cassette % 2 ? [$box xMax] : $middle}]
    set x [pin_x $bterm]
    if {[pin_edge $bterm] ne "bottom" || $x < $x1 || $x > $x2} {
      lappend wrong [$bterm getName]
    }
  }
  if {$hits == 0 || [llength $wrong] > 0} {
    miss pins-hit "[llength $wrong] of $hits hit pins not below their partition half, first [lrange $wrong 0 4]"
  } else {
    pass pins-hit "$hits hit pins below the halves of their partitions"
  }
  check_pins pins-east [bterms_named $east_pin_patterns] right

  # Clock and reset between the memory columns nearest the die centre
  set columns {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $histogram_sram_master} {
      lappend columns [list [[$macro getBBox] xMin] [[$macro getBBox] xMax]]
    }
  }
  set columns [lsort -unique -integer -index 0 $columns]
  set center [expr {([$die xMin] + [$die xMax]) / 2}]
  set best ""
  for {set index 1} {$index < [llength $columns]} {incr index} {
    set gap_x1 [lindex $columns [expr {$index - 1}] 1]
    set gap_x2 [lindex $columns $index 0]
    set distance [expr {abs(($gap_x1 + $gap_x2) / 2 - $center)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $gap_x1 $gap_x2]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    miss pins-clock "no gap between memory columns"
  } else {
    check_pins pins-clock [bterms_named {core_clk rst_n}] top {*}$best
  }
}

# Layers of pins and supply wiring
set top_level [layer_level $check_top_layer]
set supply_level [layer_level $supply_pin_layer]
set high {}
foreach bterm [signal_bterms] {
  foreach layer [pin_layers $bterm] {
    if {[layer_level $layer] > $top_level || [layer_level $layer] < 2} {
      lappend high "[$bterm getName] on $layer"
    }
  }
}
if {[llength $high] > 0} {
  miss layers "[llength $high] signal pins outside Metal2 to $check_top_layer, first [lrange $high 0 2]"
} else {
  pass layers "signal pins between Metal2 and $check_top_layer"
}
foreach net [list $power_net $ground_net] {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    miss supply "no $net pin"
    continue
  }
  set layers [pin_layers $bterm]
  if {$layers ne [list $supply_pin_layer]} {
    miss supply "$net pins on $layers, not $supply_pin_layer"
  } elseif {$design eq "evr_top"} {
    set north 0
    set south 0
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box yMax] >= [$die yMax]} {
          incr north
        } elseif {[$box yMin] <= [$die yMin]} {
          incr south
        }
      }
    }
    if {$north != $taps_per_edge || $south != $taps_per_edge} {
      miss supply "$net has $north taps on the north edge and $south on the south edge, not $taps_per_edge each"
    } else {
      pass supply "$net enters at $north taps on the north edge and $south on the south edge"
    }
  } else {
    pass supply "$net pins on $supply_pin_layer"
  }
  set highest ""
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
        set highest [[$box getTechLayer] getName]
      }
    }
  }
  if {$highest ne ""} {
    miss supply "$net wiring reaches $highest, above $supply_pin_layer"
  }
}

# Metal5 straps on the memories' supply pins, joined to the pins and to the TopMetal1 straps
proc via_joins {sbox lower upper} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  set names {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend names [$layer getName]
    }
  }
  return [expr {$lower in $names && $upper in $names}]
}

if {[info exists check_sram_strapped_pins]} {
  set strap_layer [$tech findLayer Metal5]
  foreach net [list $power_net $ground_net] {
    set straps($net) {}
    set joined($net) {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $strap_layer} {
          lappend straps($net) $box
        } elseif {[$box isVia] && [via_joins $box Metal5 TopMetal1]} {
          lappend joined($net) $box
        }
      }
    }
  }
  foreach memory $macros {
    if {[[$memory getMaster] getName] ne $hit_sram_master} {
      continue
    }
    set transform [$memory getTransform]
    set covered 0
    set tied 0
    foreach mterm [[$memory getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [expr {[$mterm getSigType] eq "POWER" ? $power_net : $ground_net}]
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "Metal4"} {
            continue
          }
          set pin [odb::Rect]
          $pin init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          $transform apply $pin
          set length [expr {max([$pin dx], [$pin dy])}]
          foreach strap $straps($net) {
            set x1 [expr {max([$pin xMin], [$strap xMin])}]
            set x2 [expr {min([$pin xMax], [$strap xMax])}]
            set y1 [expr {max([$pin yMin], [$strap yMin])}]
            set y2 [expr {min([$pin yMax], [$strap yMax])}]
            if {$x2 > $x1 && $y2 > $y1 && max($x2 - $x1, $y2 - $y1) >= $length} {
              incr covered
              foreach via $joined($net) {
                if {[$via xMin] < [$strap xMax] && [$via xMax] > [$strap xMin] &&
                    [$via yMin] < [$strap yMax] && [$via yMax] > [$strap yMin]} {
                  incr tied
                  break
                }
              }
              break
            }
          }
        }
      }
    }
    set name [$memory getName]
    if {$covered < $check_sram_strapped_pins} {
      miss grid "$covered Metal4 supply pins of $name lie under a Metal5 strap of their net along their length, fewer than $check_sram_strapped_pins"
    } elseif {$tied < $covered} {
      miss grid "[expr {$covered - $tied}] Metal5 straps on the supply pins of $name reach no TopMetal1 strap"
    } else {
      pass grid "$covered Metal4 supply pins of $name under Metal5 straps of their net, each joined to TopMetal1"
    }
  }
}

# Output net of a buffer or inverter and whether it inverts, or nothing for other cells
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    set pin X
    set flips 0
  } elseif {[regexp {^sg13g2_inv_} $master]} {
    set pin Y
    set flips 1
  } else {
    return {"" 0}
  }
  set out [[$inst findITerm $pin] getNet]
  if {$out eq "NULL"} {
    return {"" 0}
  }
  return [list $out $flips]
}

# Next scan register and output ports on a net, through any buffers and inverter pairs that
# repair added. A register or port reached through an odd number of inverters does not count.
proc chain_step {net} {
  set next ""
  set ports {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    if {!$inverted} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
          lappend ports [$port getName]
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_register $master]} {
        if {!$inverted} {
          set next $inst
        }
      } else {
        lassign [repeater_output $inst] out flips
        if {$out ne ""} {
          lappend nets [list $out [expr {$inverted ^ $flips}]]
        }
      }
    }
  }
  return [list $next $ports]
}

# Scan chains from each scan input to its scan output
set chained {}
set lengths {}
set chain_count [expr {[llength $scan_chains] / 2}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [lindex $scan_chains [expr {2 * $chain}]]
  set output [lindex $scan_chains [expr {2 * $chain + 1}]]
  set bterm [$block findBTerm $input]
  if {$bterm eq "NULL"} {
    miss chains "no port $input"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  while {1} {
    lassign [chain_step $net] next ports
    if {$next eq "" || [dict exists $chained $next]} {
      set end $ports
      break
    }
    dict set chained $next $chain
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  lappend lengths $length
  if {[lsearch -exact $end $output] < 0} {
    miss chains "chain from $input ends at '$end' after $length registers, not at $output"
  } elseif {$last ne "" && [matches_any [plain_name $last] $sync_first_stage_patterns]} {
    miss chains "chain from $input ends on the synchronizer stage [plain_name $last]"
  } else {
    pass chains "$input to $output through $length registers"
  }
}
set scan_registers 0
set unchained {}
set unswapped {}
set sync_in_chain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {[is_scan_register $master]} {
    incr scan_registers
    if {![dict exists $chained $inst]} {
      lappend unchained $name
    } elseif {[matches_any $name $sync_first_stage_patterns]} {
      lappend sync_in_chain $name
    }
  } elseif {[is_register $master] && ![matches_any $name $sync_first_stage_patterns] \
      && ![matches_any $name $scan_exclude_patterns] \
      && [lsearch -exact [register_clock_sources $inst] $scan_clock_port] >= 0 && ![clock_inverted $inst]} {
    lappend unswapped $name
  }
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  miss chains "unbalanced chain lengths $lengths"
} else {
  pass chains "lengths $lengths"
}
if {[llength $unchained] > 0} {
  miss chains "[llength $unchained] of $scan_registers scan registers in no chain, first [lrange $unchained 0 2]"
}
if {[llength $sync_in_chain] > 0} {
  miss chains "synchronizer first stages in a chain: [lrange $sync_in_chain 0 2]"
}
if {[llength $unswapped] > 0} {
  miss chains "[llength $unswapped] registers on $scan_clock_port without a scan twin, first [lrange $unswapped 0 2]"
}

# Scan enable tree: buffers or inverter pairs only, bounded fanout, every scan register reached
set reached 0
set inverted_enables 0
set widest 0
set nets [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCE" && [is_scan_register $master]} {
      if {$inverted} {
        incr inverted_enables
      } else {
        incr reached
      }
    } else {
      lassign [repeater_output $inst] out flips
      if {$out ne ""} {
        lappend nets [list $out [expr {$inverted ^ $flips}]]
      }
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
if {$reached != $scan_registers} {
  miss scan-enable "$reached of $scan_registers scan enables reached from $scan_enable_port through buffers, $inverted_enables inverted"
} elseif {$widest > $scan_enable_max_fanout} {
  miss scan-enable "a net of the tree drives $widest loads, above $scan_enable_max_fanout"
} else {
  pass scan-enable "$reached scan enables through buffers and inverter pairs, fanout at most $widest"
}

if {$misses > 0} {
  puts "check_floorplan: $design, [file tail $def_file]: $misses misses"
  exit 1
}
puts "check_floorplan: $design, [file tail $def_file]: all checks met"
