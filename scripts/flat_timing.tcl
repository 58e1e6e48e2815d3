# Flat timing through both levels

source [file join [file dirname [info script]] .. flow settings.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [env_or CORNER slow]
set mode [env_or SIGNOFF_MODE func]
set source [env_or SOURCE flow]
set checks [env_or CHECKS timing]
set report_file [env_or REPORT flat_${mode}_$corner.rpt]
set results_file [env_or RESULTS [file rootname $report_file].tsv]
set insertion_limit [env_or INSERTION_LIMIT 5.1]
set skew_limit [env_or SKEW_LIMIT 0.7]
set misses 0
set report [open $report_file w]
set results [open $results_file w]

proc note {text} {
  puts $::report $text
  puts $text
}

# Each result goes to the report and, with its value, to the results table. A value is in ns, and
# worse tells whether the lower or the higher of two readings is the worse one.
proc record {verdict check item value worse text} {
  if {$verdict eq "MISS"} {
    incr ::misses
  }
  note [format "%-4s %s: %s" $verdict $check $text]
  if {$value ne ""} {
    set value [format %.4f $value]
  }
  puts $::results [join [list $verdict $check $item $value $worse $text] \t]
}

proc miss {check item value worse text} {
  record MISS $check $item $value $worse $text
}

proc pass {check item value worse text} {
  record ok $check $item $value $worse $text
}

proc ns {value} {
  return [format %+.3f $value]
}

# Load the cells and memories of one corner, then both netlists
set_thread_count [env_or THREADS 4]
read_liberty $corner_cell_lib($corner)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$corner_sram_suffix($corner).lib
}
foreach netlist [env_or NETLISTS ""] {
  read_verilog $netlist
}
link_design [env_or TOP evr_top]

# Read the top's wires, then each partition's own wires under its instance
set partitions [lsort -dictionary [get_cells -filter "ref_name == [env_or PARTITION evr_partition]" *]]
set top_spef [env_or TOP_SPEF ""]
set partition_spef [env_or PARTITION_SPEF ""]
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$partition_spef ne ""} {
  foreach instance $partitions {
    read_spef -path [get_full_name $instance] $partition_spef
  }
}

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc [env_or SDC constraints/evr_top.sdc]
set_propagated_clock [all_clocks]

set title "[env_or TOP evr_top] with [llength $partitions] partitions, mode $mode, $corner corner"
note "Flat timing of $title, $source extraction"
note "Wires of the top from [expr {$top_spef eq "" ? "no SPEF" : $top_spef}], of each partition from [expr {$partition_spef eq "" ? "no SPEF" : $partition_spef}]"
with_output_to_variable text {report_parasitic_annotation}
foreach line [split $text \n] {
  if {[string match Found* $line]} {
    note $line
  }
}
note ""
puts $results [join [list source $source $title $top_spef $partition_spef] \t]

# Slack of every path group
if {"timing" in $checks} {
  foreach {kind label} {max setup min hold} {
    set worst [worst_slack -$kind]
    set total [total_negative_slack -$kind]
    set paths [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1]
    set endpoint [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : "no path"}]
    set text "$mode $corner, worst [ns $worst] ns at $endpoint, total [ns $total] ns"
    if {$worst < 0} {
      miss $label $label $worst low $text
    } else {
      pass $label $label $worst low $text
    }
  }

  # Merge path across each channel, both ways
  foreach {from to} {0 1 1 0 1 2 2 1 2 3 3 2} {
    set sender u_partition$from
    set receiver u_partition$to
    if {$from < $to} {
      set out_side hi
      set in_side lo
    } else {
      set out_side lo
      set in_side hi
    }
    set through_out [get_pins -quiet $sender/${out_side}_*_out*]
    set through_in [get_pins -quiet $receiver/${in_side}_*_in*]
    if {[llength $through_out] == 0 || [llength $through_in] == 0} {
      miss merge-path "link $sender to $receiver" "" low "no link pins between $sender and $receiver"
      continue
    }
    foreach {kind label} {max setup min hold} {
      set item "$label $sender/$out_side to $receiver/$in_side"
      set paths [find_timing_paths -through $through_out -through $through_in -path_delay $kind -group_path_count 1]
      if {[llength $paths] == 0} {
        miss merge-path $item "" low "no $label path from $sender/$out_side to $receiver/$in_side"
        continue
      }
      set path [lindex $paths 0]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set text [format "%s %-24s %s %s ns, %s -> %s" $label "$sender/$out_side to $receiver/$in_side" $corner [ns $slack] $start $end]
      if {![string match $sender/* $start] || ![string match $receiver/* $end]} {
        miss merge-path $item $slack low "$text: not a register in one partition to a register in the other"
      } elseif {$slack < 0} {
        miss merge-path $item $slack low $text
      } else {
        pass merge-path $item $slack low $text
      }
    }
  }
  note ""
  with_output_to_variable text {report_checks -path_delay max -group_path_count 3 -format end}
  note $text
  with_output_to_variable text {report_checks -path_delay min -group_path_count 3 -format end}
  note $text
  with_output_to_variable text {report_checks -path_delay max -format full_clock_expanded}
  note $text
}

# Driver of a net, crossing from a partition's own net to the top's net at its pin
proc net_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] > 0} {
    return [lindex $drivers 0]
  }
  set name [get_full_name $net]
  foreach instance $::partitions {
    if {[string first "[get_full_name $instance]/" $name] == 0} {
      set boundary [get_pins -quiet $name]
      if {[llength $boundary] == 1} {
        set outer [get_nets -quiet -of_objects $boundary]
        if {[llength $outer] == 1} {
          return [net_driver $outer]
        }
      }
    }
  }
  return ""
}

# Walk every clock tree back from the clock pins of its sinks, through both levels. Fills
# ::tree_pins (name to pin) and ::clock_makers (instances that drive a clock from a clock pin).
proc walk_clock_trees {} {
  set ::tree_pins {}
  set ::clock_makers {}
  set pending {}
  foreach pin [get_pins -hierarchical -filter "is_clock" *] {
    dict set ::tree_pins [get_full_name $pin] $pin
    lappend pending $pin
  }
  while {[llength $pending] > 0} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [dict exists $::tree_pins [get_full_name $driver]]} {
      continue
    }
    dict set ::tree_pins [get_full_name $driver] $driver
    set instance [$driver instance]
    set master [get_property $instance ref_name]
    foreach input [get_pins -of_objects $instance -filter "direction == input"] {
      set port [get_name [get_property $input liberty_port]]
      set follow 0
      if {[get_property $input is_clock]} {
        dict set ::clock_makers [get_full_name $instance] 1
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dlyg)} $master] && $port eq "A"} {
        set follow 1
      } elseif {[regexp {^sg13g2_mux} $master] && [regexp {^A\d$} $port]} {
        set follow 1
      }
      if {$follow && ![dict exists $::tree_pins [get_full_name $input]]} {
        dict set ::tree_pins [get_full_name $input] $input
        lappend pending $input
      }
    }
  }
}

if {"clock" in $checks || "slew" in $checks} {
  walk_clock_trees
}

proc sink_line {entry} {
  lassign $entry name late early kind
  return [format "      %8.3f %8.3f  %-9s %s" $late $early $kind $name]
}

# Late and early arrival spread over a group of sinks, judged against the skew limit
proc judge_skew {label group {judged 1}} {
  set late [lmap entry $group {lindex $entry 1}]
  set early [lmap entry $group {lindex $entry 2}]
  set high [tcl::mathfunc::max {*}$late]
  set skew [expr {$high - [tcl::mathfunc::min {*}$early]}]
  set late_skew [expr {$high - [tcl::mathfunc::min {*}$late]}]
  set text [format "%s, %s (%d): skew %.3f ns, latest late arrival less earliest early arrival (%.3f ns on late arrivals alone)" \
    $::corner $label [llength $group] $skew $late_skew]
  if {!$judged} {
    record info skew $label $skew high $text
  } elseif {$skew > $::skew_limit} {
    miss skew $label $skew high "$text, above $::skew_limit ns"
  } else {
    pass skew $label $skew high "$text, within $::skew_limit ns"
  }
}

# Insertion and skew from the core clock port to every sink through both levels. Clock gates are
# part of the tree. A register that makes a clock, such as the AXI divider, is the source of its own
# clock and is judged for insertion only, as a tree builder takes such a pin. Its paths to the core's
# registers are timed like any other.
if {"clock" in $checks} {
  set registers [lmap pin [all_registers -clock_pins] {get_full_name $pin}]
  set core {}
  set others 0
  foreach pin [get_pins -hierarchical -filter "is_clock" *] {
    set name [get_full_name $pin]
    set instance [get_full_name [$pin instance]]
    set is_register [expr {$name in $registers}]
    if {[dict exists $clock_makers $instance] && !$is_register} {
      continue
    }
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      incr others
      continue
    }
    if {[dict exists $clock_makers $instance]} {
      set kind divider
    } elseif {[get_property [$pin instance] ref_name] in $sram_masters} {
      set kind [expr {$is_register ? "memory" : "memory-nr"}]
    } else {
      set kind register
    }
    lappend core [list $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $kind]
  }
  set kinds {}
  foreach entry $core {
    dict incr kinds [lindex $entry 3]
  }
  note ""
  note "Clock sinks of core_clk: [llength $core] ($kinds), $others on other clocks"
  note "memory-nr marks memory clock pins without a read arc (the BIST clocks), divider a register that makes a clock."
  if {[llength $core] == 0} {
    miss insertion core_clk "" high "no sink of core_clk"
  } else {
    set by_late [lsort -real -index 1 $core]
    set latest [lindex $by_late end]
    set insertion [lindex $latest 1]
    set text [format "%s, %.3f ns at %s" $corner $insertion [lindex $latest 0]]
    if {$insertion > $insertion_limit} {
      miss insertion core_clk $insertion high "$text, above $insertion_limit ns"
    } else {
      pass insertion core_clk $insertion high "$text, within $insertion_limit ns"
    }
    judge_skew "all sinks" $core 0
    set without [lmap entry $core {expr {[lindex $entry 3] eq "divider" ? [continue] : $entry}}]
    judge_skew "without the clock-making registers" $without
    set functional [lmap entry $core {expr {[lindex $entry 3] eq "memory-nr" ? [continue] : $entry}}]
    judge_skew "without the BIST clock pins" $functional 0
    set functional [lmap entry $functional {expr {[lindex $entry 3] eq "divider" ? [continue] : $entry}}]
    judge_skew "without the BIST clock pins and the clock-making registers" $functional 0
    note "          late    early  kind      latest sinks"
    foreach entry [lrange [lreverse $by_late] 0 9] {
      note [sink_line $entry]
    }
    note "          late    early  kind      earliest sinks"
    foreach entry [lrange [lsort -real -index 2 $core] 0 9] {
      note [sink_line $entry]
    }
    foreach entry $core {
      if {[lindex $entry 3] eq "divider"} {
        note "[sink_line $entry]  (clock-making register)"
      }
    }
  }
}

# Slew at every pin of every clock tree
if {"slew" in $checks} {
  set stream [open [env_or SDC constraints/evr_top.sdc]]
  set sdc_text [read $stream]
  close $stream
  set limit_source "The constraints set no clock-path transition limit, so each pin is held to its Liberty max_transition."
  if {[regexp {set_max_transition[^\n]*-clock_path} $sdc_text]} {
    set limit_source "Each pin is held to the lower of the constraints' clock-path limit and its Liberty max_transition."
  }
  set rows {}
  set unlimited 0
  dict for {name pin} $tree_pins {
    set slew [get_property $pin slew_max]
    set limit [sta::max_slew_check_limit $pin]
    if {$limit <= 0} {
      incr unlimited
      continue
    }
    lappend rows [list $name $slew $limit [expr {$limit - $slew}]]
  }
  set rows [lsort -real -index 3 $rows]
  set failing [llength [lmap row $rows {expr {[lindex $row 3] < 0 ? 1 : [continue]}}]]
  note ""
  note "Clock tree pins: [dict size $tree_pins], [llength $rows] with a limit, $unlimited without"
  note $limit_source
  if {[llength $rows] == 0} {
    miss clock-slew "clock trees" "" low "no clock tree pin with a transition limit"
  } else {
    lassign [lindex $rows 0] name slew limit slack
    set worst_slew [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]
    set text [format "%s, %d of %d pins over their limit, least margin %.3f ns (slew %.3f of %.3f ns at %s), largest slew %.3f ns" \
      $corner $failing [llength $rows] $slack $slew $limit $name $worst_slew]
    if {$failing > 0} {
      miss clock-slew "clock trees" $slack low $text
    } else {
      pass clock-slew "clock trees" $slack low $text
    }
    note "       slew    limit   pin"
    foreach row [lrange $rows 0 9] {
      lassign $row name slew limit slack
      note [format "   %8.3f %8.3f   %s" $slew $limit $name]
    }
  }
}

note ""
note "flat timing $mode $corner, $source extraction: $misses misses"
puts $results [join [list end $misses] \t]
close $results
close $report
