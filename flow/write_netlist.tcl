# Netlist of a stage layout

source [file join [file dirname [info script]] common.tcl]

set stage [env_or STAGE 3_place]
set netlist [env_or NETLIST_FILE $results_dir/$stage.v]

# Write the logic alone, without supply connections
load_stage $stage
file mkdir [file dirname $netlist]
write_verilog $netlist
step_message "wrote [file tail $netlist] from $stage"
