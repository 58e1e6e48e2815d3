# Shared steps of the supply ECOs

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/late_stages.tcl

set eco_corners {slow fast}
set ::clock_tree_built 1

# New supply shapes, as {layer x1 y1 x2 y2} in database units, for the search of blocked wires
set eco_shapes {}

# Shapes of the group being drawn, kept apart until the group is accepted
set group_open 0
set group_boxes {}
set group_shapes {}

# Wire shapes of the kept nets, in buckets
set protected_shapes [dict create]

# Read the level's routed database from its own build, and keep the results in the ECO folder
proc load_routed {} {
  set eco_dir $::results_dir
  set ::results_dir [env_or START_DIR build/$::design]
  load_stage_corners 6_final $::eco_corners
  foreach corner $::eco_corners {
    read_spef -corner $corner $::results_dir/6_final.$corner.spef
  }
  set ::results_dir $eco_dir
  step_message "read [env_or START_DIR build/$::design]/6_final.odb"
}

# Find the nets whose timing the ECO must leave exactly as it was: every net on a path within the
# margin of the worst slack, setup and hold, in each mode and corner, every net on a path from an input
# or to an output, the clock nets, the port nets and, at the top, the nets into the partitions. A group
# of new shapes keeps the clearance, or the guard if one is given, from their wires. The constraints
# are read again for each mode, and last for the functional one.
proc protect_critical_nets {margin {guard 0.0}} {
  set ::guard [to_dbu $guard]
  set names [dict create]
  foreach mode {shift mbist func} {
    set ::SIGNOFF_MODE $mode
    read_sdc [env_or SDC constraints/$::design.sdc]
    foreach kind {max min} {
      foreach corner $::eco_corners {
        set first [find_timing_paths -path_delay $kind -scene $corner -group_path_count 1]
        if {[llength $first] == 0} {
          continue
        }
        set worst [get_property [lindex $first 0] slack]
        set paths [find_timing_paths -path_delay $kind -scene $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max [expr {$worst + $margin}]]

        # Take every port path, whatever its slack here. Sign-off gives the ports budgets of its own,
        # from the tree's mean arrival, so its worst port path can lie far from the flow's.
        foreach group [list [list -from [all_inputs]] [list -to [all_outputs]]] {
          lappend paths {*}[find_timing_paths {*}$group -path_delay $kind -scene $corner \
            -group_path_count 100000 -endpoint_path_count 1]
        }
        foreach path $paths {
          foreach point [get_property $path points] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            if {$net ne ""} {
              dict set names [get_full_name $net] 1
            }
          }
        }
      }
    }
  }

  # Keep every clock net. Sign-off times the ports from the registers' mean clock arrival, so a
  # rerouted leaf or a strap beside one moved every port path, by 0.6 ps in shift mode.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set names [$net getName] 1
    }
  }

  # Keep the port nets, because their wires give the pins' antenna figures in a partition's abstract,
  # which the top's database holds
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set names [$net getName] 1
    }
  }

  # and the nets into the partitions at the top, whose antennas sign-off judges with the figures of the
  # partition's abstract
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $::sram_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set names [$net getName] 1
      }
    }
  }

  # and the nets that an earlier pass rerouted beside a kept wire
  set restless_file $::results_dir/eco_restless_nets.txt
  if {[file exists $restless_file]} {
    set stream [open $restless_file]
    foreach name [split [string trim [read $stream]] "\n"] {
      dict set names $name 1
    }
    close $stream
  }

  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      foreach layer [shape_layers $shape] {
        bucket_add ::protected_shapes $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    incr count
  }
  step_message "wires of $count clock, port and critical nets kept"
}

# Via of a supply box, from the block's vias or the technology's
proc box_via {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

# Buckets of boxes by layer and by a coarse grid, for quick overlap searches
set bucket_size 20000

proc bucket_add {dict_name layer box} {
  upvar #0 $dict_name buckets
  lassign $box x1 y1 x2 y2
  for {set bx [expr {$x1 / $::bucket_size}]} {$bx <= $x2 / $::bucket_size} {incr bx} {
    for {set by [expr {$y1 / $::bucket_size}]} {$by <= $y2 / $::bucket_size} {incr by} {
      dict lappend buckets "$layer,$bx,$by" $box
    }
  }
}

# Whether a box comes within the margin of a box of the layer in the buckets
proc bucket_hit {dict_name layer box margin} {
  upvar #0 $dict_name buckets
  lassign $box x1 y1 x2 y2
  for {set bx [expr {($x1 - $margin) / $::bucket_size}]} {$bx <= ($x2 + $margin) / $::bucket_size} {incr bx} {
    for {set by [expr {($y1 - $margin) / $::bucket_size}]} {$by <= ($y2 + $margin) / $::bucket_size} {incr by} {
      if {![dict exists $buckets "$layer,$bx,$by"]} {
        continue
      }
      foreach other [dict get $buckets "$layer,$bx,$by"] {
        lassign $other ox1 oy1 ox2 oy2
        if {$ox1 < $x2 + $margin && $ox2 > $x1 - $margin && $oy1 < $y2 + $margin && $oy2 > $y1 - $margin} {
          return 1
        }
      }
    }
  }
  return 0
}

proc shape_layers {shape} {
  if {![$shape isVia]} {
    return [list [[$shape getTechLayer] getName]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc begin_group {} {
  set ::group_open 1
  set ::group_boxes {}
  set ::group_shapes {}
}

# Whether a new shape comes within the clearance of a kept wire on its layer or, with a guard, within
# the guard of one on its layer or the two layers either side of it
proc near_kept_wire {layer box} {
  if {$::guard == 0} {
    return [bucket_hit ::protected_shapes $layer $box [clearance $layer]]
  }
  set index [lsearch -exact $::metal_stack $layer]
  foreach neighbour [lrange $::metal_stack [expr {max(0, $index - 2)}] [expr {$index + 2}]] {
    if {[bucket_hit ::protected_shapes $neighbour $box [expr {max($::guard, [clearance $layer])}]]} {
      return 1
    }
  }
  return 0
}

set metal_stack {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# Keep the group's shapes unless one comes near a kept wire; returns whether it was kept
proc end_group {} {
  set ::group_open 0
  foreach shape $::group_shapes {
    set layer [lindex $shape 0]
    set box [lrange $shape 1 end]
    if {[near_kept_wire $layer $box]} {
      foreach sbox $::group_boxes {
        odb::dbSBox_destroy $sbox
      }
      return 0
    }
  }
  lappend ::eco_shapes {*}$::group_shapes
  return 1
}

proc start_eco {} {
  remove_fillers
  foreach {layer adjustment} $::global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

proc remember_shape {layer x1 y1 x2 y2} {
  set shape [list [$layer getName] $x1 $y1 $x2 $y2]
  if {$::group_open} {
    lappend ::group_shapes $shape
  } else {
    lappend ::eco_shapes $shape
  }
}

proc track_box {sbox} {
  if {$::group_open} {
    lappend ::group_boxes $sbox
  }
}

proc add_rect {swire layer x1 y1 x2 y2} {
  track_box [odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE]
  remember_shape $layer $x1 $y1 $x2 $y2
}

# Copy of a supply via or patch, moved by dx and dy
proc copy_box {swire box dx dy} {
  if {[$box isVia]} {
    set via [box_via $box]
    lassign [$box getViaXY] x y
    set copy [odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] [$box getWireShapeType]]
    track_box $copy
    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
      remember_shape $layer [$copy xMin] [$copy yMin] [$copy xMax] [$copy yMax]
    }
    return
  }
  set layer [$box getTechLayer]
  set x1 [expr {[$box xMin] + $dx}]
  set y1 [expr {[$box yMin] + $dy}]
  set x2 [expr {[$box xMax] + $dx}]
  set y2 [expr {[$box yMax] + $dy}]
  track_box [odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 [$box getWireShapeType]]
  remember_shape $layer $x1 $y1 $x2 $y2
}

# TopVia2 cuts over an overlap of TopMetal1 and TopMetal2, at the pitch of the supply taps, where
# no cut of the net stands yet
proc add_top_cuts {swire x1 y1 x2 y2} {
  set cut [[ord::get_db_tech] findVia TopVia2EWNS]
  set pitch [to_dbu 1.96]
  set margin [to_dbu 0.95]
  set half [to_dbu 0.45]
  set space [to_dbu 1.06]
  set taken {}
  foreach box [supply_boxes [$swire getNet]] {
    if {[$box isVia] && [$box xMax] > $x1 - $pitch && [$box xMin] < $x2 + $pitch && [$box yMax] > $y1 - $pitch && [$box yMin] < $y2 + $pitch} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set count 0
  for {set y [expr {$y1 + $margin}]} {$y <= $y2 - $margin} {incr y $pitch} {
    for {set x [expr {$x1 + $margin}]} {$x <= $x2 - $margin} {incr x $pitch} {
      set free 1
      foreach box $taken {
        lassign $box bx1 by1 bx2 by2
        if {$x - $half - $space < $bx2 && $x + $half + $space > $bx1 && $y - $half - $space < $by2 && $y + $half + $space > $by1} {
          set free 0
          break
        }
      }
      if {$free} {
        track_box [odb::dbSBox_create $swire $cut $x $y STRIPE]
        incr count
      }
    }
  }
  return $count
}

# Stack shapes of one rail crossing: the vias from Metal1 up to TopMetal1 and the patches between,
# centred on it
proc stack_boxes {net x y} {
  set boxes {}
  foreach box [supply_boxes $net] {
    set layer [expr {[$box isVia] ? [[[box_via $box] getBottomLayer] getName] : [[$box getTechLayer] getName]}]
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5} || ($layer eq "Metal1" && ![$box isVia])} {
      continue
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($centre_x - $x) <= [to_dbu 0.5] && abs($centre_y - $y) <= [to_dbu 0.5]} {
      lappend boxes $box
    }
  }
  return $boxes
}

# Give every rail via stack of both supplies inside the windows (x1 y1 x2 y2 in um) columns of cuts
# at the given offsets (um) on either side below TopVia1, each joined by a Metal5 bar to the TopVia1
# landing. A column goes only where the net has no cut yet, since the flow widens the most loaded
# stacks before routing. Each column is a group of its own, so that a stack beside a kept wire still
# gets the others. Returns the columns added and those left out.
proc widen_stacks {windows {offsets {1.0}}} {
  set block [ord::get_db_block]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set half_width [to_dbu 0.35]
  set half_height [to_dbu 0.1]
  set added 0
  set left_out 0
  foreach net [list [$block findNet $::power_net] [$block findNet $::ground_net]] {
    set swire [odb::dbSWire_create $net ROUTED]
    set bottoms {}
    set landings {}
    foreach box [supply_boxes $net] {
      if {![$box isVia]} {
        continue
      }
      switch [[[box_via $box] getBottomLayer] getName] {
        Metal1 {lappend bottoms [$box getViaXY]}
        Metal5 {dict set landings [join [$box getViaXY] " "] 1}
      }
    }
    # Cut sites of the net, and the stacks that reach TopMetal1, which no added column does
    set cut_sites {}
    foreach bottom $bottoms {
      dict set cut_sites [join $bottom " "] 1
    }
    set bottoms [lmap bottom $bottoms {expr {[dict exists $landings [join $bottom " "]] ? $bottom : [continue]}}]
    foreach bottom $bottoms {
      lassign $bottom x y
      set hot 0
      foreach {x1 y1 x2 y2} $windows {
        if {$x >= [to_dbu $x1] && $x <= [to_dbu $x2] && $y >= [to_dbu $y1] && $y <= [to_dbu $y2]} {
          set hot 1
        }
      }
      if {!$hot} {
        continue
      }
      set boxes {}
      set has_metal5 0
      foreach box [stack_boxes $net $x $y] {
        if {[$box isVia]} {
          set top_layer [[[box_via $box] getTopLayer] getName]
          if {$top_layer eq "TopMetal1"} {
            continue
          }
          if {$top_layer eq "Metal5"} {
            set has_metal5 1
          }
        }
        lappend boxes $box
      }
      set columns {}
      foreach offset $offsets {
        lappend columns [expr {-[to_dbu $offset]}] [to_dbu $offset]
      }
      foreach dx $columns {
        if {[dict exists $cut_sites "[expr {$x + $dx}] $y"]} {
          continue
        }
        begin_group
        foreach box $boxes {
          copy_box $swire $box $dx 0
        }
        if {$has_metal5} {
          add_rect $swire $metal5 [expr {min($x, $x + $dx) - $half_width}] [expr {$y - $half_height}] \
            [expr {max($x, $x + $dx) + $half_width}] [expr {$y + $half_height}]
        }
        if {[end_group]} {
          incr added
        } else {
          incr left_out
        }
      }
    }
  }
  return [list $added $left_out]
}

# Supply boxes of a net, on one layer or all of them
proc supply_boxes {net {layer_name ""}} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {$layer_name eq ""} {
        lappend boxes $box
      } elseif {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# Whether a box keeps the given space from every supply shape of the other nets on its layer
proc clear_of_other_supplies {net layer_name x1 y1 x2 y2 space} {
  foreach other [[ord::get_db_block] getNets] {
    if {![$other isSpecial] || $other eq $net} {
      continue
    }
    foreach box [supply_boxes $other $layer_name] {
      if {[$box xMin] < $x2 + $space && [$box xMax] > $x1 - $space && [$box yMin] < $y2 + $space && [$box yMax] > $y1 - $space} {
        return 0
      }
    }
  }
  return 1
}

# Space kept from new supply shapes: the wide-metal spacing on the thick top metals, else a margin over
# the widest spacing of Metal1 to Metal5
proc clearance {layer} {
  return [to_dbu [expr {[string match Top* $layer] ? 2.0 : 0.6}]]
}

# Signal nets with a wire or via on a layer of a new shape, within the clearance of it
proc blocked_nets {} {
  set ::new_shapes [dict create]
  foreach shape $::eco_shapes {
    bucket_add ::new_shapes [lindex $shape 0] [lrange $shape 1 end]
  }
  set found {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    set hit 0
    while {!$hit && [$iterator next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach layer [shape_layers $shape] {
        if {[bucket_hit ::new_shapes $layer $box [clearance $layer]]} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Rerouted nets with a wire within a micron of a kept wire on its layer, where the extraction counts
# a new coupling. A crossing on the next layer adds only a hundredth of a femtofarad.
proc restless_nets {nets} {
  set found {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set reach [to_dbu 1.0]
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    $iterator begin [$net getWire]
    set near 0
    while {!$near && [$iterator next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach layer [shape_layers $shape] {
        if {[bucket_hit ::protected_shapes $layer $box $reach]} {
          set near 1
        }
      }
    }
    if {$near} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Take the wires off the blocked nets and route them again. A net that comes back beside a kept
# wire is added to the kept nets and the pass ends unsaved, so that the next pass leaves out the
# shapes that blocked it. Once none does, the routed stage is saved, and the flow's final step then
# fills, checks and times it.
proc finish_eco {} {
  set nets [blocked_nets]
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  step_message "[llength $::eco_shapes] new supply shapes; wires taken off [llength $nets] signal nets"
  connect_supplies
  global_route -end_incremental
  set drc_file $::results_dir/5_2_detail_route_drc.rpt
  detailed_route -output_drc $drc_file -verbose 1
  set violations [drc_count $drc_file]
  step_message "detailed_route after the supply ECO left $violations violations"

  set restless [restless_nets $nets]
  if {[llength $restless] > 0} {
    set stream [open $::results_dir/eco_restless_nets.txt a]
    puts $stream [join $restless "\n"]
    close $stream
    step_message "[llength $restless] rerouted nets came beside kept wires; they are kept in the next pass"
    exit
  }

  set antenna_nets [check_antennas -report_file $::results_dir/5_2_detail_route_antennas.rpt]
  save_stage 5_2_detail_route
  if {$violations > 0} {
    error "the supply ECO left $violations router violations, listed in $drc_file"
  }
  step_message "antenna check: $antenna_nets nets"
}
