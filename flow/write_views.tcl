# Abstract and timing view of one corner

source [file join [file dirname [info script]] common.tcl]

set corner [env_or CORNER slow]
set stage [env_or VIEW_STAGE 6_final]
set view_dir [env_or VIEW_DIR $results_dir]
file mkdir $view_dir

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

# Take the level's own wires of the corner, unless the nominal extraction is newer. Derive
# them from the nominal file where they are missing or stale.
set nominal_spef $results_dir/$stage.spef
set corner_file $results_dir/$stage.$corner.spef
if {[file exists $corner_file] && (![file exists $nominal_spef] || [file mtime $corner_file] >= [file mtime $nominal_spef])} {
  read_spef $corner_file
  step_message "wires from [file tail $corner_file]"
} elseif {[file exists $nominal_spef]} {
  source $flow_dir/late_stages.tcl
  read_spef [corner_spef $nominal_spef $corner]
  step_message "wires from [file tail $nominal_spef], scaled to $corner"
} elseif {[string match {6_*} $stage]} {
  error "no extracted wires of $stage in $results_dir"
} else {
  estimate_parasitics -placement
}

# Write the timing view and, once, the abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
step_message "wrote ${design}_$corner.lib from $stage"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  step_message "wrote $design.lef from $stage"
}
