# Revision 2 of the top in metal alone

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/late_stages.tcl
source [file join [file dirname [file normalize [info script]]] evr_top_rev2_logic.tcl]

set ::clock_tree_built 1
set corners {slow fast}

# Read the supply ECO's final database and its extracted wires
set eco_dir $results_dir
set start_dir [env_or START_DIR build/evr_top_eco]
set results_dir $start_dir
load_stage_corners 6_final $corners
set results_dir $eco_dir
foreach corner $corners {
  read_spef -corner $corner $start_dir/6_final.$corner.spef
}
set block [ord::get_db_block]
step_message "read $start_dir/6_final.odb"

# Nets on the start's setup paths within the margin of its worst slack, at each corner, which stay
# where they are unless the ECO changes them, each with its least slack over the corner's worst. The
# keys are the database's net names, which escape the hierarchy's separators and brackets. The timer
# gives one path for each group, so the worst is the least of them.
set critical_nets [dict create]
foreach corner $corners {
  set first [find_timing_paths -path_delay max -scene $corner -group_path_count 1]
  set worst [tcl::mathfunc::min {*}[lmap path $first {get_property $path slack}]]
  step_message [format "worst setup slack %.3f ns at the %s corner" $worst $corner]
  foreach path [find_timing_paths -path_delay max -scene $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$worst + $patch_critical_margin}]] {
    set over [expr {[get_property $path slack] - $worst}]
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne ""} {
        set name [[sta::sta_to_db_net $net] getName]
        if {![dict exists $critical_nets $name] || [dict get $critical_nets $name] > $over} {
          dict set critical_nets $name $over
        }
      }
    }
  }
}
step_message "[dict size $critical_nets] nets on setup paths within [format %.2f $patch_critical_margin] ns of the worst"

# Record every cell's master and place, which the ECO must leave as they are
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Registers by the RTL's name, without the suffix that synthesis appends
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set registers [lindex [split [plain_name $inst] \$] 0] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the base"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net of a reference to the base, and the place that anchors it (the driver, or the register that
# a data input belongs to)
proc base_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    q {
      set inst [register $name]
      return [list [pin_net $inst Q] [centre $inst]]
    }
    d {
      set inst [register $name]
      if {![info exists ::old_data($name)]} {
        set ::old_data($name) [pin_net $inst D]
      }
      return [list $::old_data($name) [centre $inst]]
    }
    pin {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name in the base"
      }
      set iterm [$inst findITerm $pin]
      set box [$iterm getBBox]
      return [list [pin_net $inst $pin] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    port {
      set net [port_signal_net $name]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          return [list $net [centre [$iterm getInst]]]
        }
      }
      set box [[[ord::get_db_block] findBTerm $name] getBBox]
      return [list $net [list [$box xMin] [$box yMin]]]
    }
  }
  error "unknown reference $reference"
}

# Reset net nearest to a place among the registers whose names start with a prefix. The nets of the
# reset tree above those registers' own, through buffers, carry the same reset and count too, since
# the leaf nets may have no room left under the fanout limit. A register without a reset, such as one
# cleared synchronously, holds RESET_B on a tie cell, whose net is no reset.
proc nearest_reset {prefix place} {
  lassign $place x y
  set candidates [dict create]
  dict for {name inst} $::registers {
    if {![string match $prefix* $name]} {
      continue
    }
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || [regexp {^sg13g2_tie} [[$driver getMaster] getName]]} {
        break
      }
      dict set candidates [$net getName] [list $net $driver]
      if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set best ""
  set best_distance ""
  dict for {name candidate} $candidates {
    lassign $candidate net driver
    if {[llength [$net getITerms]] > $::patch_max_fanout} {
      continue
    }
    lassign [centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    return $best
  }

  # With every such net at the limit, a spare buffer on the nearest one takes over its load nearest
  # the place, so that its output has room and the base net keeps its fanout
  set nearest ""
  dict for {name candidate} $candidates {
    lassign $candidate net driver
    lassign [centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no reset net among registers $prefix*"
  }
  set moved ""
  foreach iterm [$nearest getITerms] {
    if {![$iterm isInputSignal] || [string match spare_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [centre [$iterm getInst]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$moved eq "" || $distance < $moved_distance} {
      set moved $iterm
      set moved_distance $distance
    }
  }
  set name eco_reset_tap_[llength $::reset_taps]
  set buffer [buffer_loads $nearest [list $moved] $::patch_buffer_kind $place $name]
  lappend ::reset_taps [list $name $::patch_buffer_kind [$buffer getName] [centre $buffer]]
  step_message "[$nearest getName]: full, so [$buffer getName] takes [[$moved getInst] getName]/RESET_B onto $name for the new reset loads"
  return [[ord::get_db_block] findNet $name]
}
set reset_taps {}

# Cells of the patch as {name kind pins}, gates first
set patch_cells {}
foreach {kind name pins} $patch_gates {
  lappend patch_cells [list $name $kind $pins]
}
foreach {port name pins} $patch_flops {
  lappend patch_cells [list $name flop_$port $pins]
}

# Nets of the patch, each with the box of its fixed pins and the new cells on it. A base net's
# fixed pins are all its pins in the base; a new net's are the register inputs moved on to it.
set net_boxes [dict create]
set net_cells [dict create]
proc net_key {reference} {
  if {[llength $reference] == 1} {
    return new:$reference
  }
  if {[lindex $reference 0] in {reset tie}} {
    return ""
  }
  return base:[[lindex [base_net $reference] 0] getName]
}

proc box_add {key place} {
  lassign $place x y
  if {![dict exists $::net_boxes $key]} {
    dict set ::net_boxes $key [list $x $x $y $y]
    return
  }
  lassign [dict get $::net_boxes $key] x1 x2 y1 y2
  dict set ::net_boxes $key [list [expr {min($x1, $x)}] [expr {max($x2, $x)}] [expr {min($y1, $y)}] [expr {max($y2, $y)}]]
}

foreach cell $patch_cells {
  lassign $cell name kind pins
  foreach {pin reference} $pins {
    set key [net_key $reference]
    if {$key eq ""} {
      continue
    }
    dict lappend net_cells $key $name
    if {[string match base:* $key] && ![dict exists $net_boxes $key]} {
      set net [lindex [base_net $reference] 0]
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        box_add $key [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
foreach {register pin net_name} $patch_rewires {
  base_net [list d $register]
  box_add new:$net_name [centre [register $register]]
}

# Registers that a cell's outputs reach through at most a few gates
proc registers_reached {inst {depth 6}} {
  set reached {}
  set frontier [list $inst]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set target [$load getInst]
          if {[dict exists $seen [$target getName]]} {
            continue
          }
          dict set seen [$target getName] 1
          if {[is_register [[$target getMaster] getName]]} {
            lappend reached [lindex [split [plain_name $target] \$] 0]
          } else {
            lappend next $target
          }
        }
      }
    }
    set frontier $next
  }
  return $reached
}

# Loads that move to new nets: those whose logic leads to the given register and not back to the
# source register, scan inputs left where they are. They anchor the new nets where they stand.
proc moved_loads {reference target} {
  set source [lindex $reference 1]
  set loads {}
  foreach iterm [[lindex [base_net $reference] 0] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE} || [string match spare_* [[$iterm getInst] getName]]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register [[$inst getMaster] getName]]} {
      set reached [list [lindex [split [plain_name $inst] \$] 0]]
    } else {
      set reached [registers_reached $inst]
    }
    if {$target in $reached && $source ni $reached} {
      lappend loads $iterm
    } elseif {$target in $reached} {
      error "a load of $source reaches both $source and $target"
    }
  }
  return $loads
}
set load_moves {}
foreach {reference net_name target} $patch_load_moves {
  set loads [moved_loads $reference $target]
  if {[llength $loads] == 0} {
    error "no loads to move from $reference"
  }
  foreach iterm $loads {
    box_add new:$net_name [centre [$iterm getInst]]
  }
  lappend load_moves $net_name $loads
}

# The data inputs of base registers lie on their timed paths, so the nets into them and their old
# data nets weigh more than the rest
set net_weights [dict create]
foreach {register pin net_name} $patch_rewires {
  dict set net_weights new:$net_name $patch_data_weight
  dict set net_weights [net_key [list d $register]] $patch_data_weight
}
foreach key [dict keys $net_cells] {
  if {[string match base:* $key] && [dict exists $critical_nets [string range $key 5 end]]} {
    dict set net_weights $key $patch_data_weight
  }
}
proc net_weight {key} {
  if {[dict exists $::net_weights $key]} {
    return [dict get $::net_weights $key]
  }
  return 1
}

# Free spares of each kind, and their places
set free_spares [dict create]
set spare_places [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_\d+$} [$inst getName] -> kind] && ![string match *_tie [$inst getName]]} {
    dict lappend free_spares $kind $inst
    dict set spare_places $inst [centre $inst]
  }
}

# Length of a net's box with the new cells where the assignment puts them
set assigned [dict create]
proc net_length {key {moved ""} {place ""}} {
  set box {}
  if {[dict exists $::net_boxes $key]} {
    set box [dict get $::net_boxes $key]
  }
  foreach name [dict get $::net_cells $key] {
    if {$name eq $moved} {
      set point $place
    } elseif {[dict exists $::assigned $name]} {
      set point [dict get $::spare_places [dict get $::assigned $name]]
    } else {
      continue
    }
    lassign $point x y
    if {$box eq ""} {
      set box [list $x $x $y $y]
    } else {
      lassign $box x1 x2 y1 y2
      set box [list [expr {min($x1, $x)}] [expr {max($x2, $x)}] [expr {min($y1, $y)}] [expr {max($y2, $y)}]]
    }
  }
  if {$box eq ""} {
    return 0
  }
  lassign $box x1 x2 y1 y2
  return [expr {($x2 - $x1) + ($y2 - $y1)}]
}

proc cell_cost {name pins place} {
  set cost 0
  foreach key [lsort -unique [lmap {pin reference} $pins {net_key $reference}]] {
    if {$key ne ""} {
      incr cost [expr {[net_weight $key] * [net_length $key $name $place]}]
    }
  }
  return $cost
}

# Best free spare of a kind for a cell, by the length of its nets
proc best_spare {name kind pins {current ""}} {
  set candidates [dict get $::free_spares $kind]
  if {$current ne ""} {
    lappend candidates $current
  }
  if {[llength $candidates] == 0} {
    error "no spare $kind left for $name"
  }
  set best ""
  set best_cost ""
  foreach inst $candidates {
    set cost [cell_cost $name $pins [dict get $::spare_places $inst]]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  return $best
}

proc assign {name kind inst} {
  dict set ::assigned $name $inst
  dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $inst]
}

proc release {name kind} {
  set inst [dict get $::assigned $name]
  dict unset ::assigned $name
  dict lappend ::free_spares $kind $inst
  return $inst
}

# Assign each cell in turn, then move cells to better spares until the total length settles
foreach cell $patch_cells {
  lassign $cell name kind pins
  assign $name $kind [best_spare $name $kind $pins]
}
proc total_length {} {
  set total 0
  foreach key [dict keys $::net_cells] {
    incr total [expr {[net_weight $key] * [net_length $key]}]
  }
  return $total
}
set length [total_length]
step_message "patch nets [format %.0f [to_um $length]] um long, weighted, after the first assignment"
for {set pass 1} {$pass <= 10} {incr pass} {
  set moves 0
  foreach cell $patch_cells {
    lassign $cell name kind pins
    set current [release $name $kind]
    set best [best_spare $name $kind $pins $current]
    if {[cell_cost $name $pins [dict get $spare_places $best]] >= [cell_cost $name $pins [dict get $spare_places $current]]} {
      set best $current
    }
    assign $name $kind $best
    if {$best ne $current} {
      incr moves
    }
  }
  set length [total_length]
  step_message "pass $pass: $moves cells moved, patch nets [format %.0f [to_um $length]] um long"
  if {$moves == 0} {
    break
  }
}

# Nets whose pins change, whose wires are taken off and routed again
set touched [dict create]
# A net that loses a pin has its wires taken off and is routed anew. One that only gains pins keeps
# its wires, and the router joins the new pins to them.
set stripped [dict create]
set changed_cells {}
set changed_pins {}
proc touch {net {lost 0}} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
    if {$lost} {
      dict set ::stripped [$net getName] $net
    }
  }
}

proc new_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# Free a spare's inputs from its tie cells, then wire its pins. A scan spare keeps its clock, scan
# input and scan enable.
proc wire_spare {inst pins place} {
  lappend ::changed_cells $inst [[ord::get_db_block] findInst [$inst getName]_tie]
  set high [[ord::get_db_block] findInst [$inst getName]_tie_high]
  if {$high ne "NULL"} {
    lappend ::changed_cells $high
  }
  $inst setDoNotTouch 0
  set freed {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
      dict set freed [[$iterm getMTerm] getName] [$iterm getNet]
      touch [$iterm getNet] 1
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
  }
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[[$inst getMaster] getName] has no pin $pin"
    }
    if {[llength $reference] > 1} {
      if {[lindex $reference 0] eq "reset"} {
        set net [nearest_reset [lindex $reference 1] $place]
      } elseif {$reference eq {tie kept}} {
        set net [dict get $freed $pin]
      } else {
        set net [lindex [base_net $reference] 0]
      }
    } else {
      set net [new_net $reference]
    }
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      touch [$iterm getNet] 1
      $iterm disconnect
    }
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $net
    }
    lappend ::changed_pins $iterm
    touch $net
  }
  $inst setDoNotTouch 1
}

# Give each chain link of a used scan spare the name of the new net on its output, so that the new
# loads join the link and the spare still feeds the next scan input. A synchronizer's first stage
# must drive its second stage alone, so it never takes a spare on a chain.
foreach cell $patch_cells {
  lassign $cell name kind pins
  set spare [dict get $assigned $name]
  foreach {pin reference} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [llength $reference] > 1} {
      continue
    }
    if {[matches_any $name $sync_first_stage_patterns]} {
      error "$name is a synchronizer's first stage, and [$spare getName] is on a scan chain"
    }
    if {[$block findNet $reference] ne "NULL"} {
      error "the base already has a net $reference"
    }
    [$iterm getNet] rename $reference
  }
}

# Free spare of a kind nearest to a place, taken off the free list
proc nearest_free_spare {kind place} {
  lassign $place x y
  set best ""
  set best_distance ""
  foreach inst [dict get $::free_spares $kind] {
    lassign [dict get $::spare_places $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no spare $kind left"
  }
  dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $best]
  return $best
}

# Move loads to a new net driven by a spare buffer on the old one
proc buffer_loads {net loads kind place new_name} {
  set buffer [nearest_free_spare $kind $place]
  drive_loads $buffer $net $net $loads $new_name
  return $buffer
}

# Move loads of a net to a new net driven by a spare buffer, whose input takes the same signal from
# the source net (the net itself or a buffered copy of it). A net that hands all its new loads to a
# copy's tap and lost none of its own pins is as it was, so it is no longer counted as touched and
# stays held while the router works.
proc drive_loads {buffer source net loads new_name} {
  wire_spare $buffer [list A [$source getName] X $new_name] [centre $buffer]
  set buffered_net [[ord::get_db_block] findNet $new_name]
  foreach iterm $loads {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $buffered_net
    lappend ::changed_pins $iterm
    $load setDoNotTouch $kept
  }
  if {$source eq $net} {
    touch $net
  } elseif {![dict exists $::stripped [$net getName]]} {
    dict unset ::touched [$net getName]
  }
  touch $buffered_net
}

# Follow the changes in the global router from here on
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Wire the assigned spares
set mapping {}
foreach cell $patch_cells {
  lassign $cell name kind pins
  set spare [dict get $assigned $name]
  wire_spare $spare $pins [centre $spare]
  lappend mapping [list $name $kind [$spare getName] [centre $spare]]
}
set mapping [concat $mapping $reset_taps]
step_message "[llength $mapping] cells of revision 2 on spares, [llength $reset_taps] of them buffers that give the reset room"

# Move the base registers' data inputs to the new logic
foreach {register pin net_name} $patch_rewires {
  set iterm [[register $register] findITerm $pin]
  lappend changed_cells [register $register]
  touch [$iterm getNet] 1
  $iterm disconnect
  set net [new_net $net_name]
  $iterm connect $net
  lappend changed_pins $iterm
  touch $net
}
step_message "[expr {[llength $patch_rewires] / 3}] register inputs moved to the new logic"

# Move the loads of base nets to new nets
set moved 0
foreach {net_name loads} $load_moves {
  set net [new_net $net_name]
  foreach iterm $loads {
    lappend changed_cells [$iterm getInst]
    touch [$iterm getNet] 1
    $iterm disconnect
    $iterm connect $net
    lappend changed_pins $iterm
    incr moved
  }
  touch $net
}
step_message "$moved loads of base nets moved to new nets"

# Nets that carry a base net's signal: the net itself and those behind its buffers
proc signal_copies {net {depth 4}} {
  set copies [list $net]
  set frontier [list $net]
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match spare_* [$inst getName]] \
            || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          continue
        }
        set copy [[$inst findITerm X] getNet]
        if {$copy ne "NULL" && [$copy getSigType] eq "SIGNAL"} {
          lappend copies $copy
          lappend next $copy
        }
      }
    }
    set frontier $next
  }
  return $copies
}

proc manhattan_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Tap point of a base net for its new loads: the source net (the net itself, or a buffered copy with
# room under the fanout limit) and the free spare buffer that add the least weighted wire. The branch
# from the source's nearest pin to the spare loads the base's own paths and weighs as a data input;
# the spare's output to the new loads counts once. The pins are the source's own, without the new
# loads, or the driver alone where the base net is full and hands its loads nearest the driver over.
proc tap_point {net kind patch_loads full} {
  set load_places [lmap iterm $patch_loads {centre [$iterm getInst]}]
  set best ""
  foreach source [signal_copies $net] {
    if {$source ne $net && [llength [$source getITerms]] > $::patch_max_fanout} {
      continue
    }
    set pins {}
    foreach iterm [$source getITerms] {
      if {$iterm in $patch_loads || ($full && $source eq $net && ![$iterm isOutputSignal])} {
        continue
      }
      lappend pins [centre [$iterm getInst]]
    }
    foreach inst [dict get $::free_spares $kind] {
      set place [dict get $::spare_places $inst]
      set branch [tcl::mathfunc::min {*}[lmap pin $pins {manhattan_distance $pin $place}]]
      set xs [lmap point [concat [list $place] $load_places] {lindex $point 0}]
      set ys [lmap point [concat [list $place] $load_places] {lindex $point 1}]
      set output [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set cost [expr {$::patch_data_weight * $branch + $output}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $source $inst $branch]
      }
    }
  }
  if {$best eq ""} {
    error "no spare $kind left"
  }
  lassign $best cost source inst branch
  dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $inst]
  return [list $source $inst $branch]
}

# Tap each base net whose new loads lie far from its pins, or that would exceed the fanout limit,
# through a spare buffer at its tap point, so that the base's own paths keep their load. Critical
# nets come first, the least slack first, so that they take the spares nearest their pins.
set tapped 0
set critical_keys {}
set other_keys {}
foreach key [lsort [dict keys $net_cells]] {
  if {![string match base:* $key]} {
    continue
  }
  set name [string range $key 5 end]
  if {[dict exists $critical_nets $name]} {
    lappend critical_keys [list $key [dict get $critical_nets $name]]
  } else {
    lappend other_keys $key
  }
}
set tap_order [concat [lmap entry [lsort -real -index 1 $critical_keys] {lindex $entry 0}] $other_keys]
foreach key $tap_order {
  set net [$block findNet [string range $key 5 end]]
  set patch_loads {}
  set base_pins {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match spare_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
      lappend patch_loads $iterm
    } else {
      lappend base_pins $iterm
    }
  }
  set base_loads [llength $base_pins]
  if {$driver eq "" || [llength $patch_loads] == 0} {
    continue
  }
  lassign [dict get $net_boxes $key] x1 x2 y1 y2
  set farthest 0
  foreach iterm $patch_loads {
    lassign [centre [$iterm getInst]] x y
    set outside [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
    set farthest [expr {max($farthest, $outside)}]
  }
  if {$farthest <= [to_dbu $patch_tap_reach] && $base_loads + [llength $patch_loads] <= $patch_max_fanout} {
    continue
  }
  # A base net already at the fanout limit hands its loads nearest the driver to the buffer too,
  # unless a buffered copy takes the tap
  set full [expr {$base_loads + 1 > $patch_max_fanout}]
  lassign [tap_point $net $patch_buffer_kind $patch_loads $full] source buffer branch
  set shifted {}
  if {$full && $source eq $net} {
    lassign [centre [$driver getInst]] dx dy
    set by_distance [lsort -integer -index 0 [lmap iterm $base_pins {
      lassign [centre [$iterm getInst]] x y
      list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm
    }]]
    foreach entry [lrange $by_distance 0 [expr {$base_loads - $patch_max_fanout}]] {
      lappend shifted [lindex $entry 1]
    }
    touch $net 1
  }
  drive_loads $buffer $source $net [concat $patch_loads $shifted] eco_tap_$tapped
  lappend mapping [list eco_tap_$tapped $patch_buffer_kind [$buffer getName] [centre $buffer]]
  if {$source eq $net} {
    set tap_net "the net"
  } else {
    set tap_net "its copy [$source getName]"
  }
  step_message [format "%s: %d new loads up to %.0f um beyond its pins, tapped on %s through %s, %.0f um from its nearest pin, which also takes %d of its loads" \
    [$net getName] [llength $patch_loads] [to_um $farthest] $tap_net [$buffer getName] [to_um $branch] [llength $shifted]]
  incr tapped
}
step_message "$tapped base nets tapped"

# Give each long new net a strong spare buffer beside its driver, which then drives the loads
proc net_span {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre [$iterm getInst]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set buffered 0
foreach key [lsort [dict keys $net_cells]] {
  if {![string match new:* $key]} {
    continue
  }
  set net [$block findNet [string range $key 4 end]]
  if {$net eq "NULL" || [net_span $net] < [to_dbu $patch_buffer_reach]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  # Take only the pins that the ECO put on the net, so that a chain link keeps its wire to the next
  # scan input
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm in $changed_pins} {
      lappend loads $iterm
    }
  }
  set name [$net getName]
  set buffer [buffer_loads $net $loads $patch_buffer_kind [centre [$driver getInst]] ${name}_buffered]
  lappend mapping [list ${name}_buffer $patch_buffer_kind [$buffer getName] [centre $buffer]]
  step_message [format "%s: %.0f um, driven through %s" $name [to_um [net_span [$block findNet ${name}_buffered]]] [$buffer getName]]
  incr buffered
}
step_message "$buffered long nets buffered"

# Set each bit of the revision constants by moving its net to the tie cell of the new value
set moved_bits 0
foreach {path width value} $revision_constants {
  for {set bit 0} {$bit < $width} {incr bit} {
    set high [$block findInst "$path/g_bit\\\[$bit\\\].u_high"]
    set low [$block findInst "$path/g_bit\\\[$bit\\\].u_low"]
    if {$high eq "NULL" || $low eq "NULL"} {
      foreach inst [$block getInsts] {
        if {[plain_name $inst] eq "$path/g_bit\[$bit\].u_high"} {
          set high $inst
        } elseif {[plain_name $inst] eq "$path/g_bit\[$bit\].u_low"} {
          set low $inst
        }
      }
    }
    if {$high eq "NULL" || $low eq "NULL"} {
      error "no tie cells for bit $bit of $path"
    }
    set high_pin [$high findITerm L_HI]
    set low_pin [$low findITerm L_LO]
    # The used cell is the one whose net has loads; synthesis may leave the other on a net of its own
    set driver ""
    foreach pin [list $high_pin $low_pin] {
      if {[$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      error "bit $bit of $path drives nothing"
    }
    set net [$driver getNet]
    set wanted [expr {($value >> $bit) & 1 ? $high_pin : $low_pin}]
    if {$wanted ne $driver} {
      foreach cell [list $high $low] {
        $cell setDoNotTouch 0
      }
      $net setDoNotTouch 0
      if {[$wanted getNet] ne "NULL"} {
        [$wanted getNet] setDoNotTouch 0
        $wanted disconnect
      }
      $driver disconnect
      $wanted connect $net
      lappend changed_cells $high $low
      lappend changed_pins $wanted
      foreach cell [list $high $low] {
        $cell setDoNotTouch 1
      }
      $net setDoNotTouch 1
      touch $net 1
      incr moved_bits
    }
  }
}
step_message "$moved_bits revision bits moved to the other tie cell"

# Write the mapping
set stream [open $results_dir/rev2_mapping.rpt w]
puts $stream [format "%-44s %-16s %-28s %10s %10s" cell kind spare x_um y_um]
foreach entry $mapping {
  lassign $entry name kind spare place
  puts $stream [format "%-44s %-16s %-28s %10.1f %10.1f" $name $kind $spare [to_um [lindex $place 0]] [to_um [lindex $place 1]]]
}
close $stream

# Route the touched nets again in metal: take their wires off, route globally and in detail
set rerouted 0
dict for {name net} $stripped {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
step_message "[dict size $touched] nets changed, wires taken off $rerouted of them"

# Route the changed nets at wide spacing, so that they add little coupling to the base's wires
create_ndr -name eco_spacing -spacing *$patch_spacing_factor
dict for {name net} $touched {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    assign_ndr -ndr eco_spacing -net $name
  }
}

# Hold every other signal net, so that the router does not move base wires to make way, by making it special
# as fixed metal, except the nets of cells close to a changed pin, which may make way for it. Clock
# nets stay held however close: rerouted around the patch, 72 of them (trunks among them) moved the
# level's clock arrivals by up to 0.057 ns and broke the skew limit through both levels.
set changed_places [lmap inst [lsort -unique $changed_cells] {centre $inst}]
set reach [to_dbu $patch_free_reach]
set grid [expr {4 * $reach}]
set changed_grid [dict create]
foreach place $changed_places {
  lassign $place x y
  dict lappend changed_grid "[expr {$x / $grid}],[expr {$y / $grid}]" $place
}
proc near_change {inst} {
  lassign [centre $inst] x y
  set column [expr {$x / $::grid}]
  set row [expr {$y / $::grid}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {![dict exists $::changed_grid $key]} {
        continue
      }
      foreach place [dict get $::changed_grid $key] {
        lassign $place px py
        if {abs($px - $x) <= $::reach && abs($py - $y) <= $::reach} {
          return 1
        }
      }
    }
  }
  return 0
}
set held_nets {}
set freed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set near 0
  if {![dict exists $critical_nets [$net getName]] && [$net getSigType] ne "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[near_change [$iterm getInst]]} {
        set near 1
        break
      }
    }
  }
  if {$near} {
    incr freed
    continue
  }
  $net setSpecial
  lappend held_nets $net
}
step_message "$freed nets of cells within [format %.0f $patch_free_reach] um of a changed pin may move"

# Let a held net move too where its metal passes over a changed pin, which it would shut in
set pin_margin [to_dbu 1.0]
set pin_grid [to_dbu 20.0]
set pin_buckets [dict create]
foreach iterm [lsort -unique $changed_pins] {
  set box [$iterm getBBox]
  for {set column [expr {([$box xMin] - $pin_margin) / $pin_grid}]} {$column <= ([$box xMax] + $pin_margin) / $pin_grid} {incr column} {
    for {set row [expr {([$box yMin] - $pin_margin) / $pin_grid}]} {$row <= ([$box yMax] + $pin_margin) / $pin_grid} {incr row} {
      dict lappend pin_buckets $column,$row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc over_changed_pin {x1 y1 x2 y2} {
  for {set column [expr {$x1 / $::pin_grid}]} {$column <= $x2 / $::pin_grid} {incr column} {
    for {set row [expr {$y1 / $::pin_grid}]} {$row <= $y2 / $::pin_grid} {incr row} {
      if {![dict exists $::pin_buckets $column,$row]} {
        continue
      }
      foreach box [dict get $::pin_buckets $column,$row] {
        lassign $box px1 py1 px2 py2
        if {$x1 <= $px2 + $::pin_margin && $x2 >= $px1 - $::pin_margin && $y1 <= $py2 + $::pin_margin && $y2 >= $py1 - $::pin_margin} {
          return 1
        }
      }
    }
  }
  return 0
}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
# A clock net or a critical net counts only with its Metal1 and Metal2 wires and the vias between
# them, which reach down to the pins; its wires on higher metal stay. A critical net freed for a
# Metal5 run over a changed pin came back with jogs beside new neighbours, and the scan output
# behind it lost 0.13 ns in the flow's timing.
proc shape_level {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      return 1
    }
    return [[$via getBottomLayer] getRoutingLevel]
  }
  return [[$shape getTechLayer] getRoutingLevel]
}
set still_held {}
set over_pins 0
set over_clock_nets 0
set over_critical_nets 0
foreach net $held_nets {
  set wire [$net getWire]
  set box [$wire getBBox]
  set over 0
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set critical [dict exists $critical_nets [$net getName]]
  if {[over_changed_pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {($clock || $critical) && [shape_level $shape] > 2} {
        continue
      }
      if {[over_changed_pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set over 1
        break
      }
    }
  }
  if {$over} {
    $net clearSpecial
    incr over_pins
    if {$clock} {
      incr over_clock_nets
    } elseif {$critical} {
      incr over_critical_nets
    }
  } else {
    lappend still_held $net
  }
}
set held_nets $still_held
step_message "$over_pins held nets pass over a changed pin and may move, $over_clock_nets of them clock nets and $over_critical_nets critical"
step_message "[llength $held_nets] other nets held as they are"
global_route -end_incremental
# Cure antenna violations with metal bridges alone, since a diode would be a new cell
set drc_file $results_dir/5_2_detail_route_drc.rpt
detailed_route -output_drc $drc_file -verbose 1 -bridge_antennas
set violations [drc_count $drc_file]
set antenna_nets [check_antennas -report_file $results_dir/5_2_detail_route_antennas.rpt]
step_message "detailed_route left $violations violations, antenna check: $antenna_nets nets"
foreach net $held_nets {
  $net clearSpecial
}

# Confirm that no cell was added, removed, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    step_message "cell $name differs from the base"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  incr changed
}
if {$changed > 0} {
  error "the ECO changed $changed cells of the base layers"
}
save_stage 5_2_detail_route
if {$violations > 0} {
  error "the ECO left $violations router violations, listed in $drc_file"
}
if {$antenna_nets > 0} {
  error "the ECO left antenna violations on $antenna_nets nets"
}
