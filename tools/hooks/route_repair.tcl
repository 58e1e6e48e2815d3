# Repair settings of the router on the routed wires

# Weigh slack above area, so that the repair takes every end up to its margin. At its default
# weight it stopped at 0.005 ns and left a partition count output to the register file on five
# buf_1 repeaters with 1.1 ns slews, 0.13 ns in the flow's timing and 0.027 ns in sign-off's.
set_opt_config -area_per_period 20
