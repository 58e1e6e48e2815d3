# Placement settings of the router

# Give the slack beyond the repair's target back as area in the partition. The top keeps it: its
# paths through the partition ports and across the die lost 0.2 ns from estimate to routed wires,
# and with the slack given away the event ready loop through the top missed by 0.20 ns once routed.
if {$design eq "evr_partition"} {
  set_opt_config -spend_slack 1
} else {
  set_opt_config -spend_slack 0
}
