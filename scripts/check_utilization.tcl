# Utilization and partition channels of a final layout

source [file join [file dirname [info script]] .. flow common.tcl]

set report_file [env_or REPORT $results_dir/utilization.rpt]
set report [open $report_file w]
set misses 0

proc note {text} {
  puts $::report $text
  puts $text
}

proc miss {check text} {
  incr ::misses
  note "MISS $check: $text"
}

proc pass {check text} {
  note "ok   $check: $text"
}

# Read the final database, or a DEF on the LEF views
if {[env_or DEF ""] ne ""} {
  read_layouts
  read_def [env_or DEF ""]
  set source [env_or DEF ""]
} else {
  set source [env_or ODB $results_dir/6_final.odb]
  read_db $source
}
set block [ord::get_db_block]
set die [$block getDieArea]
lassign $die_margin margin_x margin_y
set core_width [expr {[to_um [$die dx]] - 2 * $margin_x}]
set core_height [expr {[to_um [$die dy]] - 2 * $margin_y}]
set core_area [expr {$core_width * $core_height}]
note "$design from [file tail $source]: die [format %.2f [to_um [$die dx]]] x [format %.2f [to_um [$die dy]]] um, core [format %.2f $core_width] x [format %.2f $core_height] um inside the die margins"

# Sum the areas by kind; fill cells carry no function
set cell_area 0.0
set fill_area 0.0
set macro_area 0.0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {fill|decap} [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
note [format "standard cells %d, %.0f um2; fill %.0f um2; %d macros, %.0f um2; core %.0f um2" \
  $cells $cell_area $fill_area [llength $macros] $macro_area $core_area]

# Cell area over the free core, and with the macros over the whole core
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
set with_macros [expr {($cell_area + $macro_area) / $core_area}]
lassign $check_utilization low high
set text [format "%.3f of the core less macros (%.3f with macros), range %.2f to %.2f" $utilization $with_macros $low $high]
if {$utilization < $low || $utilization > $high} {
  miss utilization $text
} else {
  pass utilization $text
}

# Channels between neighbouring partitions, from west to east
if {$uses_partition} {
  set parts {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "evr_partition"} {
      lappend parts [list [[$macro getBBox] xMin] $macro]
    }
  }
  set parts [lsort -integer -index 0 $parts]
  if {[llength $parts] < 2} {
    miss channel "[llength $parts] partitions, no channel to measure"
  }
  set previous ""
  foreach item $parts {
    set part [lindex $item 1]
    if {$previous ne ""} {
      set left [$previous getBBox]
      set right [$part getBBox]
      set gap [to_um [expr {[$right xMin] - [$left xMax]}]]
      set overlap [expr {min([$left yMax], [$right yMax]) - max([$left yMin], [$right yMin])}]
      set text [format "%s to %s, %.2f um, allowed %.2f to %.2f um" [plain_name $previous] [plain_name $part] $gap $partition_halo $partition_channel]
      if {$overlap <= 0} {
        miss channel "$text, but the two do not face each other"
      } elseif {$gap < $partition_halo - 0.005 || $gap > $partition_channel + 0.005} {
        miss channel $text
      } else {
        pass channel $text
      }
    }
    set previous $part
  }
}

note "utilization $design: $misses misses"
close $report
if {$misses > 0} {
  exit 1
}
