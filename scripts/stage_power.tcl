# Power of one level at a layout stage

source [file join [file dirname [info script]] .. flow common.tcl]

set stage [env_or STAGE 4_cts]
set power_dir [env_or POWER_DIR $results_dir]
set cell_lib [env_or POWER_CELL_LIB $corner_cell_lib(typ)]
set activity_file $::env(ACTIVITY_FILE)
set activity_scope [split $::env(ACTIVITY_SCOPE) /]
set tree_built [expr {![string match {[23]_*} $stage]}]
file mkdir $power_dir

# Read the typical corner's libraries. Before its final views exist, the partition is linked
# through its slow view, whose pins differ only in their timing.
set_thread_count $threads
read_liberty $cell_lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$corner_sram_suffix(typ).lib
}
if {$uses_partition} {
  set view [partition_lib typ]
  if {![file exists $view]} {
    set view [partition_lib slow]
  }
  read_liberty $view
  step_message "partition linked through [file tail $view]"
}

# Load the stage with its constraints
read_db $results_dir/$stage.odb
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc [env_or SDC constraints/$design.sdc]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_parasitics [list typ] 0

# Estimate or read the wires of the stage
switch -glob $stage {
  2_* - 3_* - 4_* {
    estimate_parasitics -placement
    set wires "estimated from the placement"
  }
  5_1_* {
    estimate_parasitics -global_routing
    set wires "estimated from the global routes"
  }
  default {
    # Take the typical corner's file unless the nominal extraction is newer. The typical corner
    # keeps the nominal capacitance, so either serves.
    set nominal $results_dir/$stage.spef
    set typical $results_dir/$stage.typ.spef
    if {[file exists $typical] && (![file exists $nominal] || [file mtime $typical] >= [file mtime $nominal])} {
      set spef $typical
    } else {
      set spef $nominal
    }
    if {[file exists $spef]} {
      read_spef $spef
      set wires "from [file tail $spef]"
    } else {
      extract_parasitics -ext_model_file $extraction_rules
      set wires "extracted in this session"
    }
  }
}
step_message "$stage wires $wires"

# Read the nets of one instance of a SAIF file, as {name T0 T1 TC}, and the duration in ns
proc read_saif_nets {file scope} {
  set stream [open $file]
  set path {}
  set groups {}
  set nets {}
  set unit_ns 1.0
  set duration ""
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $line -> count unit]} {
      set unit_ns [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> ticks]} {
      set duration $ticks
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend path $name
      lappend groups instance
    } elseif {$line in {"(NET" "(PORT"}} {
      lappend groups section
    } elseif {$line eq ")"} {
      if {[lindex $groups end] eq "instance"} {
        set path [lrange $path 0 end-1]
      }
      set groups [lrange $groups 0 end-1]
    } elseif {$path eq $scope && [lindex $groups end] eq "section"} {
      if {![regexp {^\((\S+)\s+(.*)\)$} $line -> name fields]} {
        error "unparsed line in $file: $line"
      }
      set counts {T0 0 T1 0 TC 0}
      foreach {-> key value} [regexp -all -inline {\((T0|T1|TX|TC|IG)\s+(\d+)\)} $fields] {
        dict set counts $key $value
      }
      lappend nets [list $name [dict get $counts T0] [dict get $counts T1] [dict get $counts TC]]
    }
  }
  close $stream
  if {$duration eq ""} {
    error "$file has no duration"
  }
  if {[llength $nets] == 0} {
    error "$file has no nets under [join $scope /]"
  }
  return [list [expr {$duration * $unit_ns}] $nets]
}

# Give every pin of each simulated net the net's toggle density and duty
lassign [read_saif_nets $activity_file $activity_scope] duration_ns saif_nets
set annotated_nets 0
set annotated_pins 0
set missing {}
foreach item $saif_nets {
  lassign $item saif_name low high toggles
  set name [string map {\\[ [ \\] ]} $saif_name]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    lappend missing $name
    continue
  }
  set density [expr {$toggles / $duration_ns}]
  set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.0}]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
    incr annotated_pins [llength $pins]
  }
  set ports [get_ports -quiet $name -filter "direction == input"]
  if {[llength $ports] > 0} {
    set_power_activity -input_ports $ports -density $density -duty $duty
  }
  incr annotated_nets
}

# Check that the activity is of this netlist
set signal_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 0} {
    incr signal_nets
  }
}
step_message [format "activity of %d nets of %d and %d pins, over %.1f us" \
  $annotated_nets $signal_nets $annotated_pins [expr {$duration_ns / 1000.0}]]
if {[llength $missing] > 0} {
  step_message "[llength $missing] simulated nets are not in the layout, such as [lrange $missing 0 4]"
}
if {$annotated_nets < 0.99 * $signal_nets || [llength $missing] > 0.01 * [llength $saif_nets]} {
  error "the activity in $activity_file does not match the $stage netlist"
}
report_activity_annotation
report_power

# Classify the instances of the layout
set block [ord::get_db_block]
set clock_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      dict set clock_buffers [plain_name [$iterm getInst]] 1
    }
  }
}

proc power_class {name master} {
  if {$master eq "evr_partition"} {
    return partitions
  } elseif {$master in $::sram_masters} {
    return memories
  } elseif {[string match *lgcp* $master]} {
    return "clock gates"
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    return registers
  } elseif {[dict exists $::clock_buffers $name]} {
    return "clock tree buffers"
  }
  return "other logic"
}

# Take each unit from the instance names. Synthesis names most gates without their unit, so such a
# gate counts to the unit that most of its loads belong to, found backwards from the named registers.
set masters {}
set fillers {}
set unit_of {}
set loads_of {}
set drivers_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name $inst]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fillers $name 1
    continue
  }
  dict set masters $name [$master getName]
  if {[dict exists $clock_buffers $name]} {
    dict set unit_of $name "(clock tree)"
    continue
  }
  if {[$master getName] eq "evr_partition"} {
    dict set unit_of $name $name
  } elseif {[regexp {^(u_[^/.]+)/} $name -> unit]} {
    dict set unit_of $name $unit
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set load_name [plain_name [$load getInst]]
        dict lappend loads_of $name $load_name
        dict lappend drivers_of $load_name $name
      }
    }
  }
}
set queue {}
dict for {name loads} $loads_of {
  if {![dict exists $unit_of $name]} {
    lappend queue $name
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach name $queue {
    if {[dict exists $unit_of $name]} {
      continue
    }
    set votes {}
    foreach load [dict get $loads_of $name] {
      if {[dict exists $unit_of $load] && [string match u_* [dict get $unit_of $load]] \
          && [dict get $masters $load] ne "evr_partition"} {
        dict incr votes [dict get $unit_of $load]
      }
    }
    if {[dict size $votes] == 0} {
      continue
    }
    set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    dict set unit_of $name $best
    if {[dict exists $drivers_of $name]} {
      lappend next {*}[dict get $drivers_of $name]
    }
  }
  set queue $next
}

# Each partition counts at its own level's figure
set partition_power {}
if {$uses_partition} {
  set stream [open $::env(PARTITION_POWER)]
  set partition_power [read $stream]
  close $stream
}

# Sum the instances by class and unit, in watts
proc add_power {table key figures} {
  upvar $table sums
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0.0 0.0 0.0 0.0}
  }
  lassign [dict get $sums $key] count internal switching leakage total
  lassign $figures add_internal add_switching add_leakage
  dict set sums $key [list [expr {$count + 1}] [expr {$internal + $add_internal}] \
    [expr {$switching + $add_switching}] [expr {$leakage + $add_leakage}] \
    [expr {$total + $add_internal + $add_switching + $add_leakage}]]
}

with_output_to_variable instance_text {report_power -instances [get_cells *] -digits 6}
set classes {}
set units {}
set levels {}
set parsed 0
foreach line [split $instance_text "\n"] {
  if {![regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
    continue
  }
  set name [string map {\\ ""} $name]
  incr parsed
  if {[dict exists $fillers $name]} {
    continue
  }
  if {![dict exists $masters $name]} {
    error "report_power names $name, which the layout does not hold"
  }
  set class [power_class $name [dict get $masters $name]]
  set figures [list $internal $switching $leakage]
  if {$class eq "partitions"} {
    set figures [list [dict get $partition_power internal] [dict get $partition_power switching] \
      [dict get $partition_power leakage]]
  } else {
    add_power levels own $figures
  }
  add_power levels all $figures
  add_power classes $class $figures
  add_power units [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "(no unit)"}] $figures
}
if {$parsed < [llength [get_cells *]]} {
  error "report_power gave $parsed instances of [llength [get_cells *]]"
}

# Write the report and the level's summary line
proc mw {watts} {
  return [format %.3f [expr {$watts * 1000.0}]]
}

proc table_rows {sums} {
  set rows {}
  dict for {key figures} $sums {
    lappend rows [list $key {*}$figures]
  }
  return [lsort -real -decreasing -index 5 $rows]
}

lassign [dict get $levels all] count internal switching leakage total
set report [open $power_dir/$design.rpt w]
puts $report "$design at $stage, typical corner, activity of [join $activity_scope /] in [file tail $activity_file]"
puts $report "Wires $wires, cells from [file tail $cell_lib]"
puts $report ""
puts $report [format "%-28s %7s %10s %10s %10s %10s %7s" "Power (mW)" Cells Internal Switching Leakage Total Share]
set sections [list Level [list [list $design {*}[dict get $levels all]]]]
if {$uses_partition} {
  set sections [list Level [list [list "own cells and memories" {*}[dict get $levels own]] \
    [list "with the partitions" {*}[dict get $levels all]]]]
}
lappend sections Class [table_rows $classes] Unit [table_rows $units]
foreach {heading rows} $sections {
  puts $report "$heading"
  foreach row $rows {
    lassign $row key count row_internal row_switching row_leakage row_total
    puts $report [format "  %-26s %7d %10s %10s %10s %10s %6.1f%%" $key $count [mw $row_internal] \
      [mw $row_switching] [mw $row_leakage] [mw $row_total] [expr {100.0 * $row_total / $total}]]
  }
}
close $report

set stream [open $power_dir/$design.power w]
puts $stream [list total $total internal $internal switching $switching leakage $leakage]
close $stream

set class_list {}
foreach row [table_rows $classes] {
  lappend class_list "[lindex $row 0] [mw [lindex $row 5]]"
}
set unit_list {}
foreach row [table_rows $units] {
  lappend unit_list "[lindex $row 0] [mw [lindex $row 5]]"
}
set line "$design $stage: [mw $total] mW (internal [mw $internal], switching [mw $switching], leakage [mw $leakage])"
if {$uses_partition} {
  lassign [dict get $levels own] count own_internal own_switching own_leakage own_total
  set line "$line, own cells and memories [mw $own_total] mW (internal [mw $own_internal],\
    switching [mw $own_switching], leakage [mw $own_leakage])"
}
set line "$line; by class: [join $class_list {, }]; by unit: [join $unit_list {, }]"
set stream [open $power_dir/$design.line w]
puts $stream $line
close $stream
step_message "wrote [file tail $power_dir]/$design.rpt"
puts $line
