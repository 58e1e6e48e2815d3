# Supply taps and channel straps of the top

# Each supply enters at taps on the north and south edges. A tap of the net whose ring line lies
# nearer the edge is a TopMetal2 stub onto that line. A tap of the other net is a TopMetal2 pad
# at the edge with a TopMetal1 bridge under the outer line, because a stub on TopMetal2 would short
# the outer line. The bridge is as wide as the pad allows, and joins a strap of its own net that
# crosses its line, since a narrow bridge with cuts at both ends put 30 mV into the taps alone.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer TopMetal2]
set bridge_layer [$tech findLayer TopMetal1]
set cut_via [$tech findVia TopVia2EWNS]
set die [$block getDieArea]
set tap_spacing [to_dbu 3.0]
set grid [$tech getManufacturingGrid]

# Nearest point of the manufacturing grid, in database units
proc on_grid {value} {
  return [expr {round(double($value) / $::grid) * $::grid}]
}

proc special_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# Ring line of a net along one edge: the long TopMetal2 box nearest to it
proc ring_line {net edge} {
  set key "[$net getName] $edge"
  if {[info exists ::ring_lines($key)]} {
    return $::ring_lines($key)
  }
  set die [[ord::get_db_block] getDieArea]
  set best ""
  foreach box [special_boxes $net $::top_layer] {
    if {[$box getDX] < [$die dx] / 2} {
      continue
    }
    set distance [expr {$edge eq "north" ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}]
    if {$best eq "" || $distance < $best_distance} {
      set best $box
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no TopMetal2 ring line of [$net getName] along the $edge edge"
  }
  set ::ring_lines($key) [list [$best xMin] [$best yMin] [$best xMax] [$best yMax]]
  return $::ring_lines($key)
}

# Array of TopVia2 cuts inside an overlap of TopMetal1 and TopMetal2
proc add_cuts {swire x1 y1 x2 y2} {
  set pitch [to_dbu 1.96]
  set margin [to_dbu 0.95]
  set count 0
  for {set y [expr {$y1 + $margin}]} {$y <= $y2 - $margin} {incr y $pitch} {
    for {set x [expr {$x1 + $margin}]} {$x <= $x2 - $margin} {incr x $pitch} {
      odb::dbSBox_create $swire $::cut_via $x $y STRIPE
      incr count
    }
  }
  if {$count == 0} {
    error "no room for a TopVia2 cut in ($x1 $y1 $x2 $y2)"
  }
}

# Nearest x to the wish whose bridge keeps clear of every TopMetal1 shape between y1 and y2,
# and of the given spans
proc free_bridge_x {wish half y1 y2 {blocked {}}} {
  set wish [on_grid $wish]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach box [special_boxes $net $::bridge_layer] {
      if {[$box yMax] > $y1 && [$box yMin] < $y2} {
        lappend blocked [list [expr {[$box xMin] - $::tap_spacing - $half}] [expr {[$box xMax] + $::tap_spacing + $half}]]
      }
    }
  }
  for {set step 0} {$step < 400} {incr step} {
    foreach x [list [expr {$wish + $step * 480}] [expr {$wish - $step * 480}]] {
      set clear 1
      foreach span $blocked {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  error "no free place for a supply bridge near x = [to_um $wish] um"
}

# Centre of the strap of the net, crossing its line, nearest to the wish, where a bridge and a pad
# centred on it keep clear of every shape of the other net
proc strap_bridge_x {net other wish half bridge_half pad_y1 pad_y2 y1 y2 line_y1 line_y2} {
  set best ""
  foreach strap [special_boxes $net $::bridge_layer] {
    if {[$strap yMax] < $line_y2 || [$strap yMin] > $line_y1} {
      continue
    }
    set x [on_grid [expr {([$strap xMin] + [$strap xMax]) / 2}]]
    if {$best ne "" && abs($x - $wish) >= abs($best - $wish)} {
      continue
    }
    set clear 1
    foreach box [special_boxes $other $::bridge_layer] {
      if {[$box yMax] > $y1 - $::tap_spacing && [$box yMin] < $y2 + $::tap_spacing \
          && [$box xMax] > $x - $bridge_half - $::tap_spacing && [$box xMin] < $x + $bridge_half + $::tap_spacing} {
        set clear 0
        break
      }
    }
    # Keep clear of the pads beside it, of both nets
    foreach box [concat [special_boxes $other $::top_layer] [special_boxes $net $::top_layer]] {
      if {$clear && [$box yMax] > $pad_y1 && [$box yMin] < $pad_y2 && [$box xMax] > $x - $half - $::tap_spacing && [$box xMin] < $x + $half + $::tap_spacing} {
        set clear 0
      }
    }
    if {$clear} {
      set best $x
    }
  }
  if {$best eq ""} {
    error "no strap of [$net getName] to bridge onto near x = [to_um $wish] um"
  }
  return $best
}

proc add_tap {net bterm edge x outer} {
  set x [on_grid $x]
  set die [[ord::get_db_block] getDieArea]
  set swire [odb::dbSWire_create $net ROUTED]
  set half [expr {[to_dbu $::tap_width] / 2}]
  set bridge_half [expr {[to_dbu $::bridge_width] / 2}]
  set depth [to_dbu $::tap_depth]
  lassign [ring_line $net $edge] line_x1 line_y1 line_x2 line_y2
  if {$edge eq "north"} {
    set pad_y1 [expr {[$die yMax] - $depth}]
    set pad_y2 [$die yMax]
  } else {
    set pad_y1 [$die yMin]
    set pad_y2 [expr {[$die yMin] + $depth}]
  }
  if {$outer} {
    # Stub from the edge onto the net's own line
    if {$edge eq "north"} {
      odb::dbSBox_create $swire $::top_layer [expr {$x - $half}] $line_y1 [expr {$x + $half}] $pad_y2 STRIPE
    } else {
      odb::dbSBox_create $swire $::top_layer [expr {$x - $half}] $pad_y1 [expr {$x + $half}] $line_y2 STRIPE
    }
  } else {
    # Pad at the edge and a bridge under the outer line onto a strap of the net that crosses its own
    # line, so that the current goes on into the core without a second array of cuts
    set bridge_y1 [expr {min($pad_y1, $line_y1)}]
    set bridge_y2 [expr {max($pad_y2, $line_y2)}]
    set other [[ord::get_db_block] findNet [expr {[$net getName] eq $::power_net ? $::ground_net : $::power_net}]]
    set x [strap_bridge_x $net $other $x $half $bridge_half $pad_y1 $pad_y2 $bridge_y1 $bridge_y2 $line_y1 $line_y2]
    odb::dbSBox_create $swire $::top_layer [expr {$x - $half}] $pad_y1 [expr {$x + $half}] $pad_y2 STRIPE
    odb::dbSBox_create $swire $::bridge_layer [expr {$x - $bridge_half}] $bridge_y1 [expr {$x + $bridge_half}] $bridge_y2 STRIPE
    add_cuts $swire [expr {$x - $bridge_half}] $pad_y1 [expr {$x + $bridge_half}] $pad_y2
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $::top_layer [expr {$x - $half}] $pad_y1 [expr {$x + $half}] $pad_y2
  $pin setPlacementStatus FIRM
}

# Taps spread over fifths of the width, the two supplies side by side
set supply_nets [list [$block findNet $power_net] POWER [$block findNet $ground_net] GROUND]
set offset [to_dbu 20.0]
foreach {net use} $supply_nets {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
  }
  $bterm setIoType INOUT
  $bterm setSigType $use
  $bterm setSpecial
}

# Join the straps that end under the north edge to their own ring line. The memory row stands against
# that edge, and its own grid's straps stopped short of the ring, which then met the grid only in the
# column gaps and over the east block.
set clearance [to_dbu 3.0]
set core [$block getCoreArea]
set north_feeds 0
foreach name [list $power_net $ground_net] {
  set net [$block findNet $name]
  set other [$block findNet [expr {$name eq $power_net ? $ground_net : $power_net}]]
  lassign [ring_line $net north] - line_y1 - line_y2
  foreach box [special_boxes $net $bridge_layer] {
    if {[$box yMax] >= $line_y1 || [$box yMax] < [$core yMax] - [to_dbu 20.0] || [$box getDX] > [to_dbu 20.0]} {
      continue
    }
    set x1 [$box xMin]
    set x2 [$box xMax]
    set blocked 0
    foreach shape [concat [special_boxes $net $bridge_layer] [special_boxes $other $bridge_layer]] {
      if {$shape ne $box && [$shape xMax] > $x1 - $clearance && [$shape xMin] < $x2 + $clearance \
          && [$shape yMax] > [$box yMax] && [$shape yMin] < $line_y2} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $bridge_layer $x1 [$box yMax] $x2 $line_y2 STRIPE
    add_cuts $swire $x1 $line_y1 $x2 $line_y2
    incr north_feeds
  }
}
step_message "north feeds: $north_feeds TopMetal1 straps joined to their ring line"

# Put the stubs onto the outer line of each edge first, then the pads of the other net beside them
foreach edge {north south} {
  set power_line [ring_line [$block findNet $power_net] $edge]
  set ground_line [ring_line [$block findNet $ground_net] $edge]
  if {$edge eq "north"} {
    set power_outer [expr {[lindex $power_line 3] > [lindex $ground_line 3]}]
  } else {
    set power_outer [expr {[lindex $power_line 1] < [lindex $ground_line 1]}]
  }
  set order [expr {$power_outer ? [list $power_net $ground_net] : [list $ground_net $power_net]}]
  foreach name $order outer {1 0} {
    set net [$block findNet $name]
    set side [expr {$name eq $power_net ? -1 : 1}]
    for {set tap 0} {$tap < $taps_per_edge} {incr tap} {
      set center [expr {[$die xMin] + ($tap + 0.5) * [$die dx] / $taps_per_edge}]
      add_tap $net [$block findBTerm $name] $edge [expr {round($center + $side * $offset)}] $outer
    }
  }
}
step_message "supply taps: $taps_per_edge for each supply on the north and on the south edge"


# Feed the TopMetal2 straps over the partitions from below as well. The partitions block
# TopMetal1, so each channel between two of them gets a TopMetal1 strap of every supply that
# the grid left out of it, from the south ring line up to the lower memory row, joined to each
# TopMetal2 strap and ring line of its net that it crosses.
set parts {}
foreach inst [instances_of_masters evr_partition] {
  lappend parts [list [[$inst getBBox] xMin] [$inst getBBox]]
}
set parts [lsort -integer -index 0 $parts]
set strap_half [expr {[to_dbu $channel_strap_width] / 2}]
set strap_top [$die yMax]
foreach inst [instances_of_masters $histogram_sram_master] {
  # Stop short of the memories' own grid, whose straps reach into their halo
  set strap_top [expr {min($strap_top, [[$inst getBBox] yMin] - [to_dbu [expr {3 * $sram_halo}]])}]
}
set added 0
for {set index 1} {$index < [llength $parts]} {incr index} {
  set west [lindex $parts [expr {$index - 1}] 1]
  set east [lindex $parts $index 1]
  set channel_x1 [$west xMax]
  set channel_x2 [$east xMin]
  set y1 [$die yMin]
  set y2 $strap_top
  foreach {net use} $supply_nets {
    set present 0
    foreach box [special_boxes $net $bridge_layer] {
      if {[$box xMin] >= $channel_x1 && [$box xMax] <= $channel_x2 && [$box getDY] > ($y2 - $y1) / 2} {
        set present 1
      }
    }
    if {$present} {
      continue
    }
    # Narrow the strap where a core strap already takes part of the channel
    set fitted 0
    foreach half [list $strap_half [expr {$strap_half * 3 / 4}] [expr {$strap_half / 2}]] {
      set x [free_bridge_x [expr {($channel_x1 + $channel_x2) / 2}] $half $y1 $y2]
      if {$x - $half - $tap_spacing >= $channel_x1 && $x + $half + $tap_spacing <= $channel_x2} {
        set fitted 1
        break
      }
    }
    if {!$fitted} {
      foreach other [$block getNets] {
        if {![$other isSpecial]} {
          continue
        }
        foreach box [special_boxes $other $bridge_layer] {
          if {[$box xMax] > $channel_x1 && [$box xMin] < $channel_x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            puts "channel blocked by [$other getName] TopMetal1 [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]"
          }
        }
      }
      error "no room for a [$net getName] strap in the channel at x = [to_um $channel_x1] um"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    lassign [ring_line $net south] line_x1 line_y1 line_x2 line_y2
    set x1 [expr {$x - $half}]
    set x2 [expr {$x + $half}]
    odb::dbSBox_create $swire $bridge_layer $x1 $line_y1 $x2 $y2 STRIPE
    foreach box [special_boxes $net $top_layer] {
      set cross_y1 [expr {max([$box yMin], $line_y1)}]
      set cross_y2 [expr {min([$box yMax], $y2)}]
      if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && $cross_y2 > $cross_y1} {
        add_cuts $swire $x1 $cross_y1 $x2 $cross_y2
      }
    }
    incr added
  }
}
step_message "channel straps: $added on TopMetal1"

# Feed each partition's supply pins from below. The first TopMetal2 strap over the partitions carries
# one net only, so the other reached them through the channels alone and dropped 53 mV. A TopMetal1
# stub runs from the net's south ring line up to each pin that reaches the partition's south edge,
# where no other shape stands within the clearance.
set clearance [to_dbu 3.0]
set stubs 0
set skipped 0
foreach part [instances_of_masters evr_partition] {
  lassign [$part getLocation] part_x part_y
  foreach name [list $power_net $ground_net] {
    set net [$block findNet $name]
    set other [$block findNet [expr {$name eq $power_net ? $ground_net : $power_net}]]
    lassign [ring_line $net south] - line_y1 - line_y2
    set spans {}
    foreach mpin [[[$part getMaster] findMTerm $name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq $bridge_layer && [$geometry yMin] == 0} {
          lappend spans [list [expr {$part_x + [$geometry xMin]}] [expr {$part_x + [$geometry xMax]}]]
        }
      }
    }
    foreach span [lsort -unique $spans] {
      lassign $span x1 x2
      set blocked 0
      foreach box [special_boxes $other $bridge_layer] {
        if {[$box xMax] > $x1 - $clearance && [$box xMin] < $x2 + $clearance && [$box yMax] > $line_y1 && [$box yMin] < $part_y} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        incr skipped
        continue
      }
      # Leave the cuts to a strap of the net that already crosses the line there, and keep clear of
      # one that stands close beside the stub without touching it
      set crossed 0
      foreach box [special_boxes $net $bridge_layer] {
        if {[$box yMax] <= $line_y1 || [$box yMin] >= $part_y} {
          continue
        }
        if {[$box xMax] > $x1 && [$box xMin] < $x2} {
          if {[$box yMax] > $line_y1 && [$box yMin] < $line_y2} {
            set crossed 1
          }
        } elseif {[$box xMax] > $x1 - $clearance && [$box xMin] < $x2 + $clearance} {
          set blocked 1
        }
      }
      if {$blocked} {
        incr skipped
        continue
      }
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $bridge_layer $x1 $line_y1 $x2 $part_y STRIPE
      if {!$crossed} {
        add_cuts $swire $x1 $line_y1 $x2 $line_y2
      }
      incr stubs
    }
  }
}
if {$stubs == 0} {
  error "no partition supply pin reaches the south edge of its partition"
}
step_message "partition feeds: $stubs TopMetal1 stubs from the south ring, $skipped blocked"
