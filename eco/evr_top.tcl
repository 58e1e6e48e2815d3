# Top supply ECO

source [file join [file dirname [file normalize [info script]]] common.tcl]

load_routed
# Keep new shapes 3 um from the kept nets, on their layers and two either side. The partitions'
# input nets and the clock trunk run past the hot-row stacks, and sign-off's extraction gave one of
# them 0.07 fF more from a stack at the clearance and 0.04 fF from one 2.8 um away on Metal3, which
# cost the scan input path 0.1 ps.
protect_critical_nets 0.05 3.0
start_eco
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set space [to_dbu 2.0]
set supply_nets [list [$block findNet $power_net] [$block findNet $ground_net]]

# Ring line of a net on one side: its long box nearest to that edge
proc ring_line {net side} {
  set die [[ord::get_db_block] getDieArea]
  set layer [expr {$side in {north south} ? "TopMetal2" : "TopMetal1"}]
  set best ""
  foreach box [supply_boxes $net $layer] {
    switch $side {
      south {set long [expr {[$box getDX] > [$die dx] / 2}]; set distance [expr {[$box yMin] - [$die yMin]}]}
      north {set long [expr {[$box getDX] > [$die dx] / 2}]; set distance [expr {[$die yMax] - [$box yMax]}]}
      west {set long [expr {[$box getDY] > [$die dy] / 2}]; set distance [expr {[$box xMin] - [$die xMin]}]}
      east {set long [expr {[$box getDY] > [$die dy] / 2}]; set distance [expr {[$die xMax] - [$box xMax]}]}
    }
    if {$long && ($best eq "" || $distance < $best_distance)} {
      set best $box
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no $layer ring line of [$net getName] on the $side side"
  }
  return $best
}

# Join each channel strap to the south ring line of its net. The straps were drawn from the ring up,
# but where the core grid had left a strap of that net in the channel it was kept, and some of those
# stop above the ring line, so no current from the south taps reaches them.
set parts {}
foreach inst [instances_of_masters evr_partition] {
  lappend parts [list [[$inst getBBox] xMin] [$inst getBBox]]
}
set parts [lsort -integer -index 0 $parts]
set foot_reach [to_dbu 30.0]
set joined 0
for {set index 1} {$index < [llength $parts]} {incr index} {
  set channel_x1 [[lindex $parts [expr {$index - 1}] 1] xMax]
  set channel_x2 [[lindex $parts $index 1] xMin]
  set part_box [lindex $parts $index 1]
  foreach net $supply_nets {
    set line [ring_line $net south]
    set strap ""
    foreach box [supply_boxes $net TopMetal1] {
      if {[$box xMin] >= $channel_x1 && [$box xMax] <= $channel_x2 && [$box yMax] > [$part_box yMin] + [$part_box dy] / 2} {
        set strap $box
      }
    }
    if {$strap eq "" || [$strap yMin] <= [$line yMax]} {
      continue
    }
    set x1 [$strap xMin]
    set x2 [$strap xMax]
    if {![clear_of_other_supplies $net TopMetal1 $x1 [$line yMin] $x2 [$strap yMin] $space]} {
      step_message "channel strap of [$net getName] at x = [to_um $x1] um: no room down to the ring line"
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    begin_group
    add_rect $swire $top_metal1 $x1 [$line yMin] $x2 [expr {[$strap yMin] + [to_dbu 1.0]}]

    # Widen its foot along the ring line up to the other net's shapes, because the cuts there carry
    # the current of two partitions
    set foot_x1 [expr {$x1 - $foot_reach}]
    set foot_x2 [expr {$x2 + $foot_reach}]
    foreach other $supply_nets {
      if {$other eq $net} {
        continue
      }
      foreach box [supply_boxes $other TopMetal1] {
        if {[$box yMin] >= [$line yMax] + $space || [$box yMax] <= [$line yMin] - $space} {
          continue
        }
        if {[$box xMax] <= $x1} {
          set foot_x1 [expr {max($foot_x1, [$box xMax] + $space)}]
        } elseif {[$box xMin] >= $x2} {
          set foot_x2 [expr {min($foot_x2, [$box xMin] - $space)}]
        }
      }
    }
    add_rect $swire $top_metal1 $foot_x1 [$line yMin] $foot_x2 [$line yMax]
    set cuts [add_top_cuts $swire $foot_x1 [$line yMin] $foot_x2 [$line yMax]]
    if {![end_group]} {
      step_message "channel strap of [$net getName] at x = [to_um $x1] um: left out beside kept wires"
      continue
    }
    step_message "channel strap of [$net getName] at x = [to_um $x1] um joined to the south ring line with $cuts cuts"
    incr joined
  }
}

# Close the gaps in the east and west ring lines. The inner line passes within the halo of the
# partitions and the westmost and eastmost memories, so the grid left only pieces of it.
set closed 0
foreach net $supply_nets {
  set swire [odb::dbSWire_create $net ROUTED]
  set bottom [[ring_line $net south] yMin]
  set top [[ring_line $net north] yMax]
  foreach side {west east} {
    set edge ""
    foreach box [supply_boxes $net TopMetal1] {
      set distance [expr {$side eq "west" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
      if {$distance < [to_dbu 20.0] && ($edge eq "" || $distance < $edge_distance)} {
        set edge $box
        set edge_distance $distance
      }
    }
    if {$edge eq "" || ([$edge yMin] <= $bottom && [$edge yMax] >= $top)} {
      continue
    }
    if {![clear_of_other_supplies $net TopMetal1 [$edge xMin] $bottom [$edge xMax] $top $space]} {
      step_message "[$net getName] $side ring line: no room to close it"
      continue
    }
    begin_group
    add_rect $swire $top_metal1 [$edge xMin] $bottom [$edge xMax] $top
    if {![end_group]} {
      step_message "[$net getName] $side ring line: left open beside kept wires"
      continue
    }
    incr closed
  }
}

# Carry the TopMetal2 straps over the partitions on to the east and west ring lines of their net,
# where they stop at the first partition pin
set extended 0
foreach net $supply_nets {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach side {west east} {
    set line [ring_line $net $side]
    foreach strap [supply_boxes $net TopMetal2] {
      if {[$strap getDX] < [$die dx] / 2 || [$strap yMin] < [$line yMin] || [$strap yMax] > [$line yMax]} {
        continue
      }
      if {$side eq "west" && [$strap xMin] > [$line xMax]} {
        set x1 [$line xMin]
        set x2 [expr {[$strap xMin] + [to_dbu 1.0]}]
      } elseif {$side eq "east" && [$strap xMax] < [$line xMin]} {
        set x1 [expr {[$strap xMax] - [to_dbu 1.0]}]
        set x2 [$line xMax]
      } else {
        continue
      }
      if {![clear_of_other_supplies $net TopMetal2 $x1 [$strap yMin] $x2 [$strap yMax] $space]} {
        continue
      }
      begin_group
      add_rect $swire $top_metal2 $x1 [$strap yMin] $x2 [$strap yMax]
      add_top_cuts $swire [$line xMin] [$strap yMin] [$line xMax] [$strap yMax]
      if {[end_group]} {
        incr extended
      }
    }
  }
}
# Feed the partitions' pins from the south ring lines, so that the current of the south taps no longer
# runs along a ring line to the three channels. The grid left TopMetal1 stubs of both nets every 60 um
# under the partitions. A TopMetal2 finger on each stub of the outer net joins it to that net's first
# strap over the partitions, and TopMetal2 plates of the inner net between the fingers join its stubs
# to the south ends of the partitions' pins. Wide TopMetal2 keeps 5 um from the other net where the
# two run side by side over 50 um, as the kit's TM2.bR asks.
set wide_space [to_dbu 5.0]
set side_space [to_dbu 3.0]
set part_bottom [[lindex $parts 0 1] yMin]
foreach inst [instances_of_masters evr_partition] {
  set part_bottom [expr {min($part_bottom, [[$inst getBBox] yMin])}]
}
set power [$block findNet $power_net]
set ground [$block findNet $ground_net]
if {[[ring_line $power south] yMin] < [[ring_line $ground south] yMin]} {
  set outer $power
  set inner $ground
} else {
  set outer $ground
  set inner $power
}
set band_bottom [expr {[[ring_line $inner south] yMax] + $wide_space}]
set outer_strap ""
foreach box [supply_boxes $outer TopMetal2] {
  if {[$box getDX] > [$die dx] / 2 && [$box yMin] > $band_bottom && ($outer_strap eq "" || [$box yMin] < [$outer_strap yMin])} {
    set outer_strap $box
  }
}
set plate_top [expr {[$outer_strap yMin] - $wide_space}]

# Fingers of the outer net
set finger_swire [odb::dbSWire_create $outer ROUTED]
set fingers {}
set finger_cuts 0
foreach stub [supply_boxes $outer TopMetal1] {
  if {[$stub yMax] >= $part_bottom || [$stub yMax] - $band_bottom < [to_dbu 3.9]} {
    continue
  }
  if {![clear_of_other_supplies $outer TopMetal2 [$stub xMin] $band_bottom [$stub xMax] [$outer_strap yMin] $side_space]} {
    continue
  }
  begin_group
  add_rect $finger_swire $top_metal2 [$stub xMin] $band_bottom [$stub xMax] [expr {[$outer_strap yMin] + [to_dbu 1.0]}]
  set cuts [add_top_cuts $finger_swire [$stub xMin] $band_bottom [$stub xMax] [$stub yMax]]
  if {![end_group]} {
    continue
  }
  incr finger_cuts $cuts
  lappend fingers [list [$stub xMin] [$stub xMax]]
}
set fingers [lsort -integer -index 0 $fingers]

# Plates of the inner net between the fingers, from its east to its west ring line
set plate_swire [odb::dbSWire_create $inner ROUTED]
set plate_x1 [[ring_line $inner west] xMin]
set plate_x2 [[ring_line $inner east] xMax]
set limits [list $plate_x1]
foreach finger $fingers {
  lappend limits [expr {[lindex $finger 0] - $side_space}] [expr {[lindex $finger 1] + $side_space}]
}
lappend limits $plate_x2
set pin_boxes {}
foreach part [instances_of_masters evr_partition] {
  if {[$part getOrient] ne "R0"} {
    error "[$part getName] is not placed R0"
  }
  lassign [$part getLocation] origin_x origin_y
  foreach iterm [$part getITerms] {
    if {[$iterm getNet] ne $inner} {
      continue
    }
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend pin_boxes [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
            [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
        }
      }
    }
  }
}
foreach box [supply_boxes $inner TopMetal1] {
  lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set plates 0
set plate_cuts 0
set plate_spans {}
foreach {x1 x2} $limits {
  if {$x2 - $x1 < [to_dbu 10.0]} {
    continue
  }
  begin_group
  add_rect $plate_swire $top_metal2 $x1 $band_bottom $x2 $plate_top
  set cuts 0
  foreach box $pin_boxes {
    lassign $box bx1 by1 bx2 by2
    set cx1 [expr {max($x1, $bx1)}]
    set cx2 [expr {min($x2, $bx2)}]
    set cy1 [expr {max($band_bottom, $by1)}]
    set cy2 [expr {min($plate_top, $by2)}]
    if {$cx2 > $cx1 && $cy2 > $cy1} {
      incr cuts [add_top_cuts $plate_swire $cx1 $cy1 $cx2 $cy2]
    }
  }
  if {![end_group]} {
    continue
  }
  lappend plate_spans [list $x1 $x2]
  incr plate_cuts $cuts
  incr plates
}
step_message "[llength $fingers] [$outer getName] fingers with $finger_cuts cuts, $plates [$inner getName] plates with $plate_cuts cuts"

# Widen the bridges of the inner net's taps to the width of their pads, and fill both ends with cuts.
# A bridge of 12 um took 30 cuts, about 0.3 ohm, which dropped 8 mV at the south taps.
set widened 0
foreach edge {north south} {
  set line [ring_line $inner $edge]
  foreach pad [supply_boxes $inner TopMetal2] {
    if {[$pad getDX] > [to_dbu 100.0]} {
      continue
    }
    set at_edge [expr {$edge eq "south" ? [$pad yMin] == [$die yMin] : [$pad yMax] == [$die yMax]}]
    if {!$at_edge} {
      continue
    }
    set bridge ""
    foreach box [supply_boxes $inner TopMetal1] {
      if {[$box xMin] < [$pad xMax] && [$box xMax] > [$pad xMin] && [$box yMin] <= [$pad yMax] && [$box yMax] >= [$pad yMin]} {
        set bridge $box
      }
    }
    if {$bridge eq ""} {
      continue
    }
    set x1 [$pad xMin]
    set x2 [$pad xMax]
    foreach box [supply_boxes $outer TopMetal1] {
      if {[$box yMin] >= [$bridge yMax] + $space || [$box yMax] <= [$bridge yMin] - $space} {
        continue
      }
      if {[$box xMax] <= [$bridge xMin]} {
        set x1 [expr {max($x1, [$box xMax] + $space)}]
      } elseif {[$box xMin] >= [$bridge xMax]} {
        set x2 [expr {min($x2, [$box xMin] - $space)}]
      }
    }
    # At the south, take the bridge on up under the inner net's plates, so that the pad feeds them
    # without the ring line
    set reach [$bridge yMax]
    if {$edge eq "south" && $plates > 0} {
      set reach [expr {$part_bottom - $space}]
    }
    foreach box [supply_boxes $outer TopMetal1] {
      if {[$box yMin] < $reach + $space && [$box yMax] > [$bridge yMin] - $space && [$box xMax] > $x1 - $space && [$box xMin] < $x2 + $space} {
        if {[$box xMax] <= [$bridge xMin]} {
          set x1 [expr {max($x1, [$box xMax] + $space)}]
        } elseif {[$box xMin] >= [$bridge xMax]} {
          set x2 [expr {min($x2, [$box xMin] - $space)}]
        }
      }
    }
    # Keep the joined bridge under the 30 um above which the kit asks for slits
    set x1 [expr {max($x1, max($x2, [$bridge xMax]) - [to_dbu 29.0])}]
    set x2 [expr {min($x2, min($x1, [$bridge xMin]) + [to_dbu 29.0])}]
    set swire [odb::dbSWire_create $inner ROUTED]
    begin_group
    add_rect $swire $top_metal1 $x1 [$bridge yMin] $x2 [$bridge yMax]
    add_top_cuts $swire $x1 [expr {max([$pad yMin], [$bridge yMin])}] $x2 [expr {min([$pad yMax], [$bridge yMax])}]
    add_top_cuts $swire $x1 [$line yMin] $x2 [$line yMax]
    if {$reach > [$bridge yMax]} {
      add_rect $swire $top_metal1 $x1 [$bridge yMax] $x2 $reach
      foreach span $plate_spans {
        lassign $span span_x1 span_x2
        if {min($x2, $span_x2) > max($x1, $span_x1)} {
          add_top_cuts $swire [expr {max($x1, $span_x1)}] $band_bottom [expr {min($x2, $span_x2)}] $reach
        }
      }
    }
    if {[end_group]} {
      incr widened
    }
  }
}
step_message "$widened tap bridges of [$inner getName] widened"

# Hot spots of the maps, in um: the band between the partitions and the lower memory row, where the
# clock tree's trunk and the time order's registers stand, and the three column gaps of that row,
# whose clock buffers and histogram registers sit on rails with one two-cut stack across the 60 um
set hot_rows {
  300.0 1150.0 2600.0 1292.0
  700.0 1290.0 762.0 1515.0
  1445.0 1290.0 1508.0 1515.0
  2190.0 1290.0 2253.0 1515.0
}
lassign [widen_stacks $hot_rows {1.0 2.0}] columns left_out
step_message "$columns columns of cuts added beside the rail stacks in the hot rows, $left_out left out beside kept wires"

step_message "$joined channel straps joined to the south ring, $closed ring lines closed, $extended TopMetal2 straps carried on to them"

finish_eco
