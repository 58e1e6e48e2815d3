# Kit and shared layout settings

# Kit files
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Take the technology and cell LEF of the flow's platform, which sign-off reads
# too, because its via rules are named differently from the kit's and a DEF
# written with the kit's names does not load there.
set platform_lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef_dir/sg13g2_tech.lef
set cell_lef $platform_lef_dir/sg13g2_stdcell.lef
# The floorplan check's test case was written with the kit's own LEF, so its recipe names that
if {[info exists ::env(KIT_LEF)] && $::env(KIT_LEF) eq "1"} {
  set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
}
set sram_dir $kit_dir/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Corners
set corner_cell_lib(slow) $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set corner_cell_lib(typ) $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set corner_cell_lib(fast) $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set corner_sram_suffix(slow) slow_1p08V_125C
set corner_sram_suffix(typ) typ_1p20V_25C
set corner_sram_suffix(fast) fast_1p32V_m55C

# Rows and tracks
set site CoreSite
set site_width 0.48
set row_height 3.78
set track_pitches {
  Metal1 0.48 0.42
  Metal2 0.48 0.42
  Metal3 0.48 0.42
  Metal4 0.48 0.42
  Metal5 0.48 0.42
  TopMetal1 2.28 2.28
  TopMetal2 4.0 4.0
}
set track_offsets {TopMetal1 1.46 TopMetal2 2.0}

# Cells
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set buffer_cell sg13g2_buf_4

# Spare cells: each takes a tie-low cell of its own on every input but the clock, and the
# flip-flops are the reset kind with both outputs. On the scan clock they are its scan twin, with a
# tie-high cell of their own on the reset.
set spare_tie_cell sg13g2_tielo
set spare_tie_high_cell sg13g2_tiehi
set spare_flop_cell sg13g2_dfrbp_1
# A spare scan flop's enable joins a tree net with room within this reach (um) of its driver, else a
# buffer of its own beside it
set scan_enable_spare_reach 60.0

# Supplies
set power_net VDD
set ground_net VSS
set power_pin_pattern {^(VDD|VDD!|VDDARRAY!)$}
set ground_pin_pattern {^(VSS|VSS!)$}

# Wire parasitics, from the open flow's correlation for this kit
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Clock tree
# The kit has no cells made for clocks, so the tree takes its plain buffers. Drive 1 is left out: in a
# trial on the partition it raised the tree's skew from 230 to 259 ps and cost 0.13 ns of routed setup slack.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The root drives the trunk from the clock pin, so it takes the strongest of them
set clock_root_buffer sg13g2_buf_16
# Liberty's fanout limit of 8 binds clock nets too, so no leaf cluster may hold more sinks
set clock_cluster_size 8
# Memory clock pins may lead the registers' median arrival by this much (ns, slow corner). Each buffer
# that delays a pin adds about the step.
set memory_clock_lead 0.1
# and lead the registers that capture their read data by at least this much. Repairs after the tree
# moved such registers 0.27 ns earlier at the top, so the lead leaves room for most of that; at 0.3 ns
# the earliest memories set the skew through both levels at 0.710 ns.
set memory_read_lead 0.25
set memory_clock_delay_cell sg13g2_buf_4

# Supply of the clock tree and the memories' read registers
# A clock buffer may move this far (um) to a rail segment of its own
set clock_spread_reach 20.0
# Rail stacks that carry over the first multiple of their net's median current get a column step of
# extra cuts on either side (um), and those over the second both steps. The current comes from the
# placed cells at the switching activity given, as in a power virus.
set supply_activity 0.5
set stack_current_ratios {1.5 2.0}
set stack_widen_steps {1.0 2.0}
set memory_clock_step 0.12
set memory_clock_max_buffers 12
# The kit's integrated clock gate, behind evr_clock_gate
set clock_gate_cell sg13g2_slgcp_1
# Memory read registers behind clock gates are delayed to within this much of the registers' median
# (ns, slow corner), so that the memories' lead counts from where the other registers are
set capture_clock_lag 0.1

# Routing and fill
# The kit's one antenna diode
set antenna_cell sg13g2_antennanp
# Fill cells only: the decap cells break the kit's Metal1 spacing rule M1.b
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Extraction rules of the open flow's platform, which sign-off takes for this kit too
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
# The rules give nominal wires. Sign-off times the slow corner with max RC and the fast one with
# min RC, about 11% from nominal, so the corners read the extracted capacitance scaled by these.
set corner_capacitance_scale(slow) 1.12
set corner_capacitance_scale(typ) 1.0
set corner_capacitance_scale(fast) 0.88
# Output slew above which a net on a path that misses the routed margin gets a buffer at its driver,
# in each round of buffering after the routed repair. The second round finds the edges that the
# first round's new wires leave slow; one round at 0.8 ns left the top 0.10 ns short in the flow's
# timing, and the second took sign-off's setup slack to +0.042 ns.
set route_slew_limits {0.8 0.6}
set route_slew_buffer sg13g2_buf_8
