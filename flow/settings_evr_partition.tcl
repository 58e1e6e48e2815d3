# Partition layout settings

set uses_partition 0

# Floorplan
# A quarter of the top's width less its channels and margins
set partition_width 900.0
# The tallest outline in whole rows under which the top's die stays within the 7 mm2 allotment
set partition_height 1111.32
set die_margin {7.68 7.56}
set hit_sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set west_sram_pattern {*hit_buffer0/*}
set east_sram_pattern {*hit_buffer1/*}
set sram_halo 20.0

# Pins
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}
# Two tracks apart, so that the record and horizon groups fit the middle of the north edge
set pin_min_tracks 2
set direct_port_patterns {}
# Edge-link pins in pairs on the west and east edges, from this far under the north edge down,
# two tracks a pin on alternate layers
set link_bus_order {offer reply open time}
set link_pin_start 10.08
set link_pin_step 0.84
set link_pin_size {0.72 0.2}
set link_pin_layers {Metal3 Metal5}
# Regions of the north edge as fractions of the width, west to east
set north_pin_groups {
  {ev0_* horizon0* count0*} 0.10 0.50
  {ev1_* horizon1* count1*} 0.50 0.90
}

# Power grid
# Layer, width, pitch, offset and gap to the other net's strap. The TopMetal1 straps are the
# supply pins and run over the memories too. Metal5 straps run along the rows, so the rails,
# which run the same way, cannot reach them, and the stack from the rails to TopMetal1 stops
# at them (PDN-0179 with Metal5 straps over the logic). Over the logic the rails therefore join
# TopMetal1 directly, and Metal5 carries straps over the memories only.
set supply_pin_layer TopMetal1
set rail_width 0.44
set core_straps {
  TopMetal1 4.0 30.0 7.5 11.0
}
# Two columns of cuts from each rail, where a stack as wide as the strap took most of the
# vertical tracks under it; each rail crossing carries microamperes
set rail_via_columns 2
set core_connects {{Metal1 TopMetal1}}
# The memories are turned, so their Metal4 supply pins run along the rows, in pairs 11.24 um
# apart: 32 pairs with VDD first below the middle of a memory and 32 with VSS first above it.
# A Metal5 strap lies on each of these pins and takes it up with cuts along its whole length.
# The grid over the pins starts 1 um outside the memory, so each offset is the first pin's
# centre from the memory's edge. The few pins in the middle are joined by the TopMetal1
# straps alone.
set sram_grid_halo 2.0
set sram_grid_extent -grid_over_pg_pins
set sram_strap_sets {
  Metal5 2.0 11.24 5.665 3.62 32 POWER
  Metal5 2.0 11.24 424.755 3.62 32 GROUND
}
set sram_connects {{Metal4 Metal5} {Metal5 TopMetal1} {Metal4 TopMetal1}}

# Scan
set scan_chains {
  {scan_in[0]} {scan_out[0]}
  {scan_in[1]} {scan_out[1]}
  {scan_in[2]} {scan_out[2]}
  {scan_in[3]} {scan_out[3]}
}
set scan_clock_port core_clk
set scan_enable_port scan_en
set scan_exclude_patterns {}
set sync_first_stage_patterns {*sync*stage1*}
set scan_enable_max_fanout 8

# Placement
# Below 0.70, so that the logic fills the south centre between the strips instead of
# packing under the north edge, where vertical demand was twice the capacity
set place_density 0.60
set initial_place_density 0.60
# Give the hit buffers' memories no lead, because they are the earliest sinks through both levels:
# at a lead of 0.1 ns the skew came to 0.723 ns. Their read registers stand beside the pins.
set memory_clock_lead 0.0
set memory_read_lead 0.0

# Global route capacity held back on each layer, for the overflow estimate
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Checks
# Scan flops and repairs bring the cells to about 79% of the free core
set check_utilization {0.60 0.85}
set check_top_layer Metal5
# Supply pin shapes of each memory that carry a Metal5 strap: VSS, VDD and VDDARRAY of the 64 pairs
set check_sram_strapped_pins 192

# Clock tree
# Hold into the memories needs about 0.1 ns of margin to pass at sign-off
set hold_margin 0.1
# The edge-link output paths lost 0.11 ns of setup slack from the global to the detailed route, and
# the routed partition kept 0.26 ns at sign-off with 0.15 ns in hand, so repairs keep 0.10 ns
set setup_margin 0.10

# Global route
# The edge-link wires run along the north edge to the pin groups at both ends and went a few tracks over
# the adjusted horizontal capacity there, with real tracks still free, so Metal3 holds back less than at placement
set global_route_adjustments {Metal2 0.65 Metal3 0.4 Metal4 0.15 Metal5 0.15}
# Antenna ratios kept 30% under the limit, for the wires that the detailed route adds or moves
set antenna_margin 30

# Repair after routing
set route_setup_margin 0.0
set route_hold_margin 0.0
set route_slew_margin 0.0

# Spare cells, as doc/plan.rst derives them: the kit of kit cells and counts at each site, the
# number of sites, and flip-flops for each clock port
set spare_kit {
  sg13g2_inv_1 2
  sg13g2_buf_2 1
  sg13g2_buf_4 5
  sg13g2_nand2_1 1
  sg13g2_nand3_1 1
  sg13g2_nor2_1 2
  sg13g2_nor3_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 2
}
set spare_sites 20
set spare_flops {core_clk 15}

# Farthest that a register may lie from the nearest free spare of each kind (um, Manhattan)
set spare_reach 400.0
