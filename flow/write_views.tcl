# Partition abstract and timing view of one corner

source [file join [file dirname [info script]] common.tcl]

set corner [env_or CORNER slow]
set stage [env_or VIEW_STAGE 6_final]

# Write each corner in a session of its own: with several corners loaded, the fast view takes
# the slow clock-to-output times. The port drivers stay out of the constraints, because the
# model would count them into every arc.
set ::env(TIMING_VIEW) 1
set tree_built [expr {![string match {[23]_*} $stage]}]
if {$tree_built} {
  set ::clock_tree_built 1
}
load_stage $stage $corner

# Time the built tree on the stage's extracted wires, so that the view carries the tree's latency
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {[file exists $results_dir/$stage.spef]} {
  source $flow_dir/late_stages.tcl
  read_spef [corner_spef $results_dir/$stage.spef $corner]
} else {
  estimate_parasitics -placement
}

# Write the timing view and, once, the abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $results_dir/${design}_$corner.lib
step_message "wrote ${design}_$corner.lib from $stage"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
  step_message "wrote $design.lef from $stage"
}
