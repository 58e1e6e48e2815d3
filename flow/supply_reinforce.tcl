# Clock buffer spreading and rail stack widening

# A rail segment is the stretch of one supply's Metal1 rail between two of its via stacks. Every
# cell on it draws its current through those two stacks, whose two columns of cuts are most of the
# resistance from a cell to the straps.

# Stack positions of both supplies, as a dict of net name and rail y to sorted x, in database units
proc rail_stack_positions {} {
  set block [ord::get_db_block]
  set positions {}
  foreach name [list $::power_net $::ground_net] {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "Metal1"} {
          continue
        }
        lassign [$box getViaXY] x y
        dict lappend positions "$name $y" $x
      }
    }
  }
  dict for {key xs} $positions {
    dict set positions $key [lsort -integer -unique $xs]
  }
  return $positions
}

# Index of the stretch between stacks that holds x, or -1 where the rail has no stack
proc segment_index {xs x} {
  if {[llength $xs] == 0} {
    return -1
  }
  set low 0
  set high [llength $xs]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $xs $middle] <= $x} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  return $low
}

# Rail segments under a cell of the given width placed at x in a row from y1 to y2
proc cell_segments {positions x width y1 y2} {
  set centre [expr {$x + $width / 2}]
  set keys {}
  foreach name [list $::power_net $::ground_net] {
    foreach y [list $y1 $y2] {
      if {[dict exists $positions "$name $y"]} {
        lappend keys "$name $y [segment_index [dict get $positions "$name $y"] $centre]"
      }
    }
  }
  return $keys
}

# Buffers and inverters of the clock tree, the strongest first
proc clock_tree_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind drive]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
        lappend buffers [list $drive [$inst getName] $inst]
        break
      }
    }
  }
  return [lsort -command compare_drive [lmap item $buffers {lindex $item 2}]]
}

proc compare_drive {a b} {
  regexp {_(\d+)$} [[$a getMaster] getName] -> drive_a
  regexp {_(\d+)$} [[$b getMaster] getName] -> drive_b
  if {$drive_a != $drive_b} {
    return [expr {$drive_b - $drive_a}]
  }
  return [string compare [$a getName] [$b getName]]
}

# Clock buffers on each rail segment
proc segment_occupancy {positions buffers} {
  set occupancy {}
  foreach inst $buffers {
    set box [$inst getBBox]
    foreach key [cell_segments $positions [$box xMin] [$box getDX] [$box yMin] [$box yMax]] {
      dict incr occupancy $key
    }
  }
  return $occupancy
}

proc shared_segments {occupancy} {
  set shared 0
  dict for {key count} $occupancy {
    if {$count > 1} {
      incr shared
    }
  }
  return $shared
}

# Move clock buffers so that no rail segment holds more than one, each to the nearest free spot within
# the reach, and legalize. A buffer that finds no such spot stays where the tree builder put it.
proc spread_clock_buffers {reach} {
  set block [ord::get_db_block]
  set positions [rail_stack_positions]
  set buffers [clock_tree_buffers]
  set before [shared_segments [segment_occupancy $positions $buffers]]
  set reach_dbu [to_dbu $reach]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }

  set taken {}
  set moved 0
  set stuck 0
  foreach inst $buffers {
    set box [$inst getBBox]
    set width [$box getDX]
    set keys [cell_segments $positions [$box xMin] $width [$box yMin] [$box yMax]]
    set free 1
    foreach key $keys {
      if {[dict exists $taken $key]} {
        set free 0
      }
    }
    if {$free} {
      foreach key $keys {
        dict set taken $key 1
      }
      continue
    }

    # Nearest spot, in steps of a micron along each row within the reach, whose segments are free
    set best ""
    set x0 [$box xMin]
    set y0 [$box yMin]
    foreach row $rows {
      lassign $row row_y1 row_y2 row_x1 row_x2 orient site
      set dy [expr {abs($row_y1 - $y0)}]
      if {$dy > $reach_dbu} {
        continue
      }
      set span [expr {$reach_dbu - $dy}]
      set step [expr {max($site, [to_dbu 1.0] / $site * $site)}]
      for {set offset 0} {$offset <= $span} {incr offset $step} {
        foreach x [list [expr {$x0 - $offset}] [expr {$x0 + $offset}]] {
          set x [expr {$row_x1 + ($x - $row_x1) / $site * $site}]
          if {$x < $row_x1 || $x + $width > $row_x2} {
            continue
          }
          set distance [expr {$dy + abs($x - $x0)}]
          if {$best ne "" && $distance >= [lindex $best 0]} {
            continue
          }
          set ok 1
          set candidate [cell_segments $positions $x $width $row_y1 $row_y2]
          if {[llength $candidate] == 0} {
            set ok 0
          }
          foreach key $candidate {
            if {[dict exists $taken $key]} {
              set ok 0
            }
          }
          if {$ok} {
            set best [list $distance $x $row_y1 $orient $candidate]
          }
        }
      }
    }
    if {$best eq ""} {
      incr stuck
      foreach key $keys {
        dict set taken $key 1
      }
      continue
    }
    lassign $best distance x y orient candidate
    $inst setOrient $orient
    $inst setLocation $x $y
    foreach key $candidate {
      dict set taken $key 1
    }
    incr moved
  }

  # Keep the buffers a few sites from each other while the rest is legalized around them
  set_placement_padding -instances [get_cells [lmap inst $buffers {$inst getName}]] -left 2 -right 2
  detailed_placement
  set_placement_padding -instances [get_cells [lmap inst $buffers {$inst getName}]] -left 0 -right 0
  check_placement -verbose
  set after [shared_segments [segment_occupancy $positions $buffers]]
  step_message "[llength $buffers] clock buffers: $moved moved, $stuck without a free spot within $reach um; rail segments with two or more: $before before, $after after"
}

# Widen the rail stacks of both supplies at the given points: copies of the Metal1 to Metal5 vias and
# patches a column step to either side, joined to the TopVia1 landing by a Metal5 bar. Returns the
# number of stacks widened.
proc widen_rail_stacks {stack_keys steps} {
  set block [ord::get_db_block]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set half_width [to_dbu 0.35]
  set half_height [to_dbu 0.1]
  set widened 0
  foreach name [list $::power_net $::ground_net] {
    set net [$block findNet $name]
    set stack_shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layer [[$via getBottomLayer] getName]
          set top [[$via getTopLayer] getName]
          if {$layer ni {Metal1 Metal2 Metal3 Metal4} } {
            continue
          }
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
            continue
          }
          # Patches only, never a strap
          if {[$box getDX] > [to_dbu 5.0] || [$box getDY] > [to_dbu 5.0]} {
            continue
          }
        }
        set centre "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
        dict lappend stack_shapes $centre $box
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach key $stack_keys {
      lassign $key key_net x y
      if {$key_net ne $name} {
        continue
      }
      # Shapes centred within half a micron of the stack's Via1
      set boxes {}
      dict for {centre shapes} $stack_shapes {
        lassign $centre cx cy
        if {abs($cx - $x) <= [to_dbu 0.5] && abs($cy - $y) <= [to_dbu 0.5]} {
          lappend boxes {*}$shapes
        }
      }
      if {[llength $boxes] == 0} {
        continue
      }
      foreach step $steps {
        foreach dx [list [expr {-[to_dbu $step]}] [to_dbu $step]] {
          foreach box $boxes {
            if {[$box isVia]} {
              set via [$box getBlockVia]
              if {$via eq "NULL"} {
                set via [$box getTechVia]
              }
              lassign [$box getViaXY] vx vy
              odb::dbSBox_create $swire $via [expr {$vx + $dx}] $vy STRIPE
            } else {
              odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [$box yMin] \
                [expr {[$box xMax] + $dx}] [$box yMax] STRIPE
            }
          }
          odb::dbSBox_create $swire $metal5 [expr {min($x, $x + $dx) - $half_width}] [expr {$y - $half_height}] \
            [expr {max($x, $x + $dx) + $half_width}] [expr {$y + $half_height}] STRIPE
        }
      }
      incr widened
    }
  }
  return $widened
}

# Current of every rail stack of both supplies, from the router's own static analysis of the placed
# cells with every net switching at the given activity, as a dict of "net x y" (database units) to
# amperes. Each net is fed over its whole top layer, so that the figures show the stacks alone.
proc stack_currents {activity corner} {
  set_power_activity -global -activity $activity
  set currents {}
  foreach name [list $::power_net $::ground_net] {
    set file $::results_dir/supply_$name.current.csv
    analyze_power_grid -net $name -corner $corner -source_type FULL -enable_em -em_outfile $file
    set stream [open $file]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
      if {$layer0 eq "Metal1" && $layer1 eq "Metal2"} {
        dict set currents "$name [to_dbu $x0] [to_dbu $y0]" [expr {abs($current)}]
      }
    }
    close $stream
  }
  return $currents
}

# Widen the stacks that carry more than the given multiples of the median current of their net: one
# column step to either side above the first, and every step above the second. Returns the counts.
proc widen_loaded_stacks {currents ratios steps} {
  lassign $ratios first second
  set one {}
  set all {}
  foreach name [list $::power_net $::ground_net] {
    set values {}
    dict for {key current} $currents {
      if {[lindex $key 0] eq $name} {
        lappend values $current
      }
    }
    set values [lsort -real $values]
    set median [lindex $values [expr {[llength $values] / 2}]]
    dict for {key current} $currents {
      if {[lindex $key 0] ne $name} {
        continue
      }
      if {$current > $second * $median} {
        lappend all $key
      } elseif {$current > $first * $median} {
        lappend one $key
      }
    }
    step_message [format "%s stacks: median %.2f uA, largest %.2f uA" $name [expr {$median * 1e6}] [expr {[lindex $values end] * 1e6}]]
  }
  widen_rail_stacks $one [lrange $steps 0 0]
  widen_rail_stacks $all $steps
  return [list [llength $one] [llength $all]]
}
