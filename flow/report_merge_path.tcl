# Cross-boundary merge path at the top

source [file join [file dirname [info script]] common.tcl]

load_stage [env_or STAGE 3_place]
estimate_parasitics -placement

# Report each boundary between partitions, both directions
set report [open $results_dir/merge_path.rpt w]
puts $report "Cross-boundary merge path, slow corner, placement parasitics"
puts $report "The partition views carry each side's own part of the path."
puts $report ""
foreach {from to} {
  u_partition0/hi_offer_out* u_partition1/lo_offer_in*
  u_partition1/lo_offer_out* u_partition0/hi_offer_in*
  u_partition1/hi_offer_out* u_partition2/lo_offer_in*
  u_partition2/lo_offer_out* u_partition1/hi_offer_in*
  u_partition2/hi_offer_out* u_partition3/lo_offer_in*
  u_partition3/lo_offer_out* u_partition2/hi_offer_in*
} {
  set paths [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max -group_path_count 1]
  foreach path $paths {
    puts $report [format "%-28s -> %-28s slack %7.3f ns" $from $to [get_property $path slack]]
  }
}
close $report
step_message "merge path report in merge_path.rpt"
set stream [open $results_dir/merge_path.rpt]
puts [read $stream]
close $stream
report_checks -from [get_pins u_partition1/hi_offer_out*] -to [get_pins u_partition2/lo_offer_in*] -format full_clock_expanded
