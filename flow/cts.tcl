# Clock tree

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/late_stages.tcl

set corners {slow fast}
load_stage_corners 3_place $corners
estimate_parasitics -placement

# Build the tree from the clock port
step_message "clock_tree_synthesis"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size
report_cts -out_file $results_dir/4_cts_tree.rpt

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc [env_or SDC constraints/$design.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
step_message "after the tree: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Repair setup, then hold with a margin at both corners
step_message "repair_timing setup"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
step_message "repair_timing hold, margin $hold_margin ns"
repair_timing -hold -hold_margin $hold_margin
connect_supplies

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
save_stage 4_cts

# Count clock nets over the fanout limit
set wide_clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads > $clock_cluster_size} {
    incr wide_clock_nets
    step_message "clock net [$net getName] drives $loads pins"
  }
}

# Report the tree and the worst paths
write_stage_report 4_cts $corners [list [list "Clock nets over $clock_cluster_size loads" $wide_clock_nets]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
