# Failing setup paths of one stage at one corner, grouped by the units that they start and end in
#
# STAGE (default 3_place) and CORNER (default slow) pick the database and corner; PATH_COUNT bounds
# the endpoints read (default 5000), PATH_DETAIL the worst paths printed in full (default 3). The
# groups go to $results_dir/STAGE_path_groups.rpt: one row per pair of start and end units with the
# count of failing endpoints, the worst slack, and the worst path's start and end.

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/late_stages.tcl

set stage [env_or STAGE 3_place]
set corner [env_or CORNER slow]
set path_count [env_or PATH_COUNT 5000]
set path_detail [env_or PATH_DETAIL 3]

set ::clock_tree_built [expr {![string match {[23]_*} $stage]}]
load_stage_corners $stage [list $corner]
switch -glob $stage {
  2_* - 3_* {
    estimate_parasitics -placement
  }
  4_* {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  5_1_* {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  default {
    set_propagated_clock [all_clocks]
    read_extracted_wires ${stage}_path_groups [list $corner]
  }
}

# The unit of a pin: a port, a memory, or the first levels of the instance's hierarchical name
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    return "port [regsub {\[\d+\]$} [regsub {\d+(_|$)} $name {N\1}] {}]"
  }
  set inst [get_property $pin instance]
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set parts [split [regsub -all {\\/} $name "\x01"] /]
  set parts [lmap part $parts {string map [list "\x01" /] $part}]
  if {[llength $parts] == 1} {
    set parts [split $name /]
  }
  if {[llength $parts] == 1} {
    set parts [split [regsub -all {\\} $name {}] /]
  }
  set depth [expr {[string match evr_top* $::design] ? 2 : 1}]
  set unit [join [lrange $parts 0 [expr {min($depth, [llength $parts] - 1) - 1}]] /]
  set unit [regsub -all {\d+} $unit N]
  if {[string match RM_IHPSG13* $cell]} {
    return "memory $unit"
  }
  if {$cell eq "evr_partition"} {
    return "partition [get_property $pin lib_pin_name]"
  }
  return $unit
}

set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -slack_max 0.0]
set groups [dict create]
set endpoints 0
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set key "[unit_of $start] -> [unit_of $end]"
  incr endpoints
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack [get_full_name $start] [get_full_name $end]]
  }
  lassign [dict get $groups $key] count worst first_start first_end
  incr count
  if {$slack < $worst} {
    set worst $slack
    set first_start [get_full_name $start]
    set first_end [get_full_name $end]
  }
  dict set groups $key [list $count $worst $first_start $first_end]
}

set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
set report [open $results_dir/${stage}_path_groups.rpt w]
puts $report "Failing setup endpoints of $design at $stage, $corner corner: $endpoints (read at most $path_count)"
puts $report "worst setup slack [format %.3f [worst_slack -max]] ns, TNS [format %.3f [total_negative_slack -max]] ns"
puts $report ""
puts $report [format "%6s  %8s  %s" Count Worst Group]
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst first_start first_end
  puts $report [format "%6d  %8.3f  %s" $count $worst $key]
  puts $report [format "%16s  worst: %s -> %s" "" $first_start $first_end]
}
close $report
step_message "$endpoints failing endpoints in [dict size $groups] groups, in ${stage}_path_groups.rpt"

# The worst paths in full
set sorted [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends]
foreach path_end [lrange $sorted 0 [expr {$path_detail - 1}]] {
  report_checks -path_delay max -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
