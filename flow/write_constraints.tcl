# Constraints of one timing mode

source [file join [file dirname [info script]] common.tcl]

set mode [env_or SIGNOFF_MODE func]
set stage [env_or VIEW_STAGE 6_final]
set sdc [env_or SDC constraints/$design.sdc]
set sdc_file [env_or SDC_FILE $results_dir/$design.$mode.sdc]
set spef $results_dir/$stage.slow.spef

# Load the layout with its slow wires ahead of the constraints, so that the port budgets are
# resolved against the routed tree. The constraints take the mode from SIGNOFF_MODE.
set ::env(SDC) ""
set ::clock_tree_built 1
load_stage $stage slow
if {![file exists $spef]} {
  error "no slow wires $spef"
}
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]

# Write the resolved constraints
file mkdir [file dirname $sdc_file]
write_sdc -no_timestamp $sdc_file
step_message "wrote [file tail $sdc_file] for mode $mode from $stage"
