# Procedures of the stages after placement

# Read a stage database with the libraries of each named corner, so that repairs hold at all of them.
# Set ::clock_tree_built before this call once the tree exists, so that the port budgets follow it.
proc load_stage_corners {name corners} {
  set_thread_count $::threads
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::corner_cell_lib($corner)
    foreach master $::sram_masters {
      read_liberty -corner $corner $::sram_dir/lib/${master}_$::corner_sram_suffix($corner).lib
    }
    if {$::uses_partition} {
      read_liberty -corner $corner [partition_lib $corner]
    }
  }
  read_db $::results_dir/$name.odb
  read_sdc [env_or SDC constraints/$::design.sdc]
  set_parasitics $corners
  set_dont_use $::dont_use_cells
}

# Extract the routed wires into a SPEF file of the stage, and give it to the timer at each corner
proc read_extracted_wires {stage corners} {
  extract_parasitics -ext_model_file $::extraction_rules
  set spef $::results_dir/$stage.spef
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}

# Copy of a nominal SPEF file with the corner's capacitance unit, as NAME.CORNER.spef
proc corner_spef {spef corner} {
  set stream [open $spef]
  set text [read $stream]
  close $stream
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::corner_capacitance_scale($corner) PF" text]} {
    error "$spef has no capacitance unit of 1 PF"
  }
  set copy [file rootname $spef].$corner.spef
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

# Early and late clock arrival at each register, memory and partition clock pin of one corner, in ns
proc clock_arrivals {corner} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    set master [get_property [$pin instance] ref_name]
    if {$master in $::sram_masters} {
      set kind memory
    } elseif {$master eq "evr_partition"} {
      set kind partition
    } else {
      set kind register
    }
    lappend arrivals [list $kind $early $late]
  }
  return $arrivals
}

# Early and late clock arrival at each partition clock pin of one corner, as {pin early late}
proc partition_pin_arrivals {corner} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == evr_partition" *] -filter "name == core_clk"] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend found [list $pin $early $late]
    }
  }
  return $found
}

# Insertion delay inside the partition from its own final report, as {min max} for one corner and
# kind (Registers or Memories). The partition times its tree from its clock pin alone, so these
# add to the arrival at each partition clock pin of the top.
proc partition_latency {corner kind} {
  set report [file join [file dirname [partition_lef]] 6_final.rpt]
  if {![file exists $report]} {
    return {}
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp -line "^$corner, $kind \\(\\d+\\) +(\\S+) +(\\S+)" $text -> low high]} {
    return {}
  }
  return [list $low $high]
}

proc latency_row {label arrivals kinds {unit ""}} {
  set low ""
  set high ""
  set count 0
  foreach item $arrivals {
    lassign $item kind early late
    if {$kind ni $kinds} {
      continue
    }
    incr count
    set low [expr {$low eq "" ? $early : min($low, $early)}]
    set high [expr {$high eq "" ? $late : max($high, $late)}]
  }
  if {$count == 0} {
    return {}
  }
  return [list [list "$label ($count$unit)" $low $high [expr {$high - $low}]]]
}

# Insertion delay from the clock port, as min, max and their spread, for each kind of sink. At a
# level with partitions, the sinks inside them count as their pin's arrival plus the partition's own
# insertion delay, so that the last rows hold the whole tree through both levels.
proc clock_latency_rows {corner} {
  set arrivals [clock_arrivals $corner]
  set rows {}
  foreach {label kinds} {Registers register Memories memory} {
    lappend rows {*}[latency_row $label $arrivals $kinds]
  }
  if {!$::uses_partition} {
    lappend rows {*}[latency_row All $arrivals {register memory}]
    return $rows
  }
  lappend rows {*}[latency_row "Top sinks" $arrivals {register memory}]
  lappend rows {*}[latency_row "Partition pins" $arrivals partition]
  set through {}
  foreach item $arrivals {
    lassign $item kind early late
    if {$kind ne "partition"} {
      lappend through $item
      continue
    }
    foreach {inner_kind inner_label} {register Registers memory Memories} {
      set inner [partition_latency $corner $inner_label]
      if {$inner ne ""} {
        lappend through [list inner_$inner_kind [expr {$early + [lindex $inner 0]}] [expr {$late + [lindex $inner 1]}]]
      }
    }
  }
  lappend rows {*}[latency_row "Partition registers" $through inner_register " pins"]
  lappend rows {*}[latency_row "Partition memories" $through inner_memory " pins"]
  lappend rows {*}[latency_row "All, both levels" $through {register memory inner_register inner_memory}]
  return $rows
}

# Cell count and area without fill
proc cell_figures {} {
  set cells 0
  set buffers 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    incr cells
    if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      incr buffers
    }
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return [list $cells $buffers $area]
}

# Write the stage report: slack at each corner, insertion delay, cells and any stage lines
proc write_stage_report {stage corners extra_rows} {
  set report [open $::results_dir/$stage.rpt w]
  puts $report "$stage of $::design"
  puts $report ""
  puts $report [format "%-34s %8s %12s %8s %12s" Corner "Setup" "Setup TNS" "Hold" "Hold TNS"]
  foreach corner $corners {
    puts $report [format "%-34s %8.3f %12.3f %8.3f %12.3f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  puts $report ""
  puts $report [format "%-34s %8s %8s %8s" "Clock insertion delay (ns)" Min Max Spread]
  foreach corner $corners {
    foreach row [clock_latency_rows $corner] {
      lassign $row label low high spread
      puts $report [format "%-34s %8.3f %8.3f %8.3f" "$corner, $label" $low $high $spread]
    }
  }
  if {$::uses_partition} {
    puts $report ""
    puts $report [format "%-34s %8s %8s" "Partition clock pins (ns)" Early Late]
    foreach corner $corners {
      set lates {}
      foreach item [partition_pin_arrivals $corner] {
        lassign $item pin early late
        puts $report [format "%-34s %8.3f %8.3f" "$corner, [get_full_name $pin]" $early $late]
        lappend lates $late
      }
      if {[llength $lates] > 0} {
        set balance [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
        puts $report [format "%-34s %17.3f" "$corner, spread of late arrivals" $balance]
      }
    }
  }
  puts $report ""
  lassign [cell_figures] cells buffers area
  puts $report [format "%-34s %12d" "Standard cells, without fill" $cells]
  puts $report [format "%-34s %12d" "Buffers and delay cells" $buffers]
  puts $report [format "%-34s %12.0f" "Cell area (um2)" $area]
  foreach row $extra_rows {
    puts $report [format "%-34s %12s" {*}$row]
  }
  close $report
  set stream [open $::results_dir/$stage.rpt]
  puts [read $stream]
  close $stream
}

# Congested gcell edges, their overflow in tracks and the worst usage, from a congestion report
proc congestion_figures {file} {
  set edges 0
  set overflow 0
  set worst 0.0
  if {![file exists $file]} {
    return [list 0 0 0.0]
  }
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage excess]} {
      incr edges
      incr overflow $excess
      if {$capacity > 0} {
        set worst [expr {max($worst, double($usage) / $capacity)}]
      }
    }
  }
  close $stream
  return [list $edges $overflow $worst]
}

# Violations listed in a router or checker report
proc drc_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Registers that capture a memory's read data
proc read_registers {inst} {
  set registers {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  # Follow the read data through buffers and inverters to the registers, a few cells deep
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[is_register $master]} {
          lappend registers [$cell getName]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $registers]
}
