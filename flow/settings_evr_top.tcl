# Top layout settings

set uses_partition 1

# Floorplan
# The margins hold the supply ring, and on the north and south edges the taps outside it
set die_margin {15.36 22.68}
set partition_channel 40.0
# Rows stop this far from each partition. At one row the rails beside the partitions got no via up
# to the straps (PDN-0257), and the first row over each partition dropped 12.3 mV on VSS.
set partition_halo 7.56
set histogram_sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
# Between the memory rows, for the bank pipelines in front of the memories' pins
set update_band_height 100.0
# Between the partitions and the lower memory row, for the partitions' north pins and the edge links
set south_band_height 150.0
# Between the memory columns, for the clock trunk and the first time-order levels
set sram_column_gap 60.0
set sram_halo 10.0

# Pins
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}
set hit_pin_length 0.72
set east_pin_patterns {event_* s_axi_* axi_clk axi_rst_n jtag_* scan_*}
set pin_min_tracks 2
set direct_port_patterns {}
# Rows under the partitions, below their keep-out, for the buffers of the hit ports straight below
# their pins. Without them the buffers crossed the channels twice.
set port_buffer_rows 3
set band_port_patterns {hit*}

# Power grid
# Layer, width, pitch, offset and gap to the other net's strap. TopMetal2 carries supply only.
set supply_pin_layer TopMetal2
set rail_width 0.44
set ring_layers {TopMetal2 TopMetal1}
set ring_width 4.8
set ring_spacing 2.5
set ring_core_offset 2.0
set core_straps {
  TopMetal1 10.0 60.0 20.0 20.0
  TopMetal2 24.0 75.0 10.0 13.5
}
# Two columns of cuts from each rail, where a stack as wide as the strap took most of the
# vertical tracks under it; each rail crossing carries microamperes
set rail_via_columns 2
set core_connects {{Metal1 TopMetal1} {TopMetal1 TopMetal2}}
set sram_grid_halo 2.0
set sram_grid_extent -grid_over_boundary
set sram_straps {
  Metal5 2.0 20.0 5.0 8.0
  TopMetal1 4.0 40.0 10.0 16.0
}
set sram_connects {{Metal4 Metal5} {Metal5 TopMetal1} {TopMetal1 TopMetal2}}
set partition_grid_halo 2.0
# Five taps for each supply on the north and on the south edge
set taps_per_edge 5
set tap_depth 6.0
set tap_width 30.0
set bridge_width 24.0
set channel_strap_width 8.0

# Scan
set scan_chains {
  {scan_in[16]} {scan_out[16]}
  {scan_in[17]} {scan_out[17]}
  {scan_in[18]} {scan_out[18]}
  {scan_in[19]} {scan_out[19]}
}
set scan_clock_port core_clk
set scan_enable_port scan_en
set scan_exclude_patterns {u_tap/*}
set sync_first_stage_patterns {*sync*/sync_stage1*}
set scan_enable_max_fanout 8

# Placement
# A buffer every 600 um, and 10% under the slew and capacitance limits for the routed wires. With a
# buffer every millimetre, the scan outputs of the westmost partition crossed the die to the east
# edge on Metal5 stretches of up to 1.4 mm behind a single inverter, and held the least setup slack
# through both levels.
set max_wire_length 600
set electrical_margin 10
set place_density 0.70
set initial_place_density 0.70
# Global route capacity held back on each layer, for the overflow estimate
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Checks
# The south band adds free rows that serve mainly the wires, so the floor sits below 0.30
set check_utilization {0.25 0.75}
set check_top_layer TopMetal1

# Clock tree
# Hold into the memories needs about 0.1 ns of margin to pass at sign-off
set hold_margin 0.1
set setup_margin 0.15

# The partition clock pins are sized on the routed wires (flow/clock_balance.tcl) once their late
# arrivals spread by more than this at either corner, well under the limit of 0.1 ns, since sign-off's
# extraction and the flat timing of both levels read them apart from the flow's
set partition_clock_spread_target 0.05

# Global route
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# Antenna ratios kept 30% under the limit, for the wires that the detailed route adds or moves
set antenna_margin 30
# Partition inputs on nets that span more than this (um, half perimeter of the pins' cells) get a diode
set antenna_net_span 1000.0

# Repair after routing. The flow's extraction leaves out the cut resistance, and sign-off's reading of
# the long port paths across the die, with a via stack at every repeater, came up to 0.134 ns worse, so
# the routed wires keep 0.25 ns.
set route_setup_margin 0.25
# The flat check counts the port budgets from the mean clock arrival of both levels' registers, and
# there the hold of a scan input read 0.037 ns less than in the top alone, so hold keeps 0.1 ns here.
set route_hold_margin 0.1

# Spare cells, as doc/plan.rst derives them: the kit of kit cells and counts at each site, the
# number of sites, and flip-flops for each clock port
set spare_kit {
  sg13g2_inv_1 2
  sg13g2_buf_2 1
  sg13g2_buf_4 3
  sg13g2_nand2_1 1
  sg13g2_nand3_1 1
  sg13g2_nor2_1 2
  sg13g2_nor3_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 2
}
set spare_sites 100
set spare_flops {core_clk 30 jtag_tck 30}

# Farthest that a register may lie from the nearest free spare of each kind (um, Manhattan), and the
# registers that each clock port's spare flip-flops serve, first match first
set spare_reach 300.0
set spare_flop_registers {
  jtag_tck u_tap/* u_jtag_reset_sync/*
  core_clk *
}

# Skew through both levels, held by sizing the buffers behind late clock gates after routing. The
# divider register, whose clock pin makes axi_clk, is left out as the skew check leaves it out. The
# routing after the sizing moves the sinks again by up to 0.03 ns: a margin of 0.06 ns sized ten
# more gates and still ended at 0.702 ns flat, against 0.697 ns with this one.

set clock_skew_limit 0.7
set clock_skew_margin 0.03
# A late gate whose registers stay late after the sizing takes its clock from the input of the buffer
# in front of it, up to this many levels, where that net has room within the fanout limit
set clock_retap_levels 2
# and keeps a move only where the branch's latest register comes this much earlier (ns, slow), since
# the new wire has no extraction until it is routed
set clock_retap_gain 0.05
# Memories that lead the latest sink by more than the skew limit less this margin take delay buffers
# in front of their clock pins after routing, while the setup slack of their read data keeps the
# second figure (ns, slow). The margin is twice the gates' own, because no later stage sizes a
# memory's buffer again: at 0.03 ns the stage added none and the skew ended at 0.675 ns flat.
set memory_skew_margin 0.06
set memory_read_slack_margin 0.10
# Cells tried as that delay, the one that lowers the skew most kept
set memory_clock_balance_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# Rounds of sizing the buffers above the latest register after routing, each buffer tried only where
# it drives no more than this many sinks, which bounds the timer's work
set clock_trunk_rounds 12
set clock_trunk_sinks 1500
set clock_making_registers {u_axi_clock_div/*}

# The top's second round of slow-net buffers after the routed repair takes nets over 0.45 ns of slew:
# a scan input's wire to partition 1 crossed the die through a buffer and two inverters at 0.47 to
# 0.51 ns of slew and missed sign-off's setup by 0.010 ns with the round at 0.6 ns.
set route_slew_limits {0.8 0.45}
# The rounds take slow nets on paths within this much of the period. Sign-off timed an event output
# that crosses the die, through a buf_4 and an inv_2 that each drive 0.24 to 0.41 pF at 0.8 ns of
# slew, 0.54 ns later than the flow did, so a path that the flow met by 0.3 ns missed the flat
# check by 0.213 ns.
set route_slew_margin 0.6

