# Revision 2 logic on spare cells

# The logic that eco/evr_top_rev2.patch adds, as gates of the spare kinds. Nets are written as
#   {q REGISTER}       output of a register of the base (REGISTER as the RTL names it)
#   {d REGISTER}       net on the register's data input in the base
#   {pin INSTANCE PIN} net on a pin of an instance of the base
#   {port PORT}        net that carries an input port to its loads
#   {reset PREFIX}     reset net of the registers whose names start with PREFIX, the nearest one
#   NAME               a new net
# The base's set registers hold their complement (the TAP's state and instruction bit 0), so the
# gates below read their outputs inverted.

# A new net longer than this (um, across its pins' box) gets a strong spare buffer beside its driver,
# 120 um because at 150 um the group flag of the histogram's engine kept an antenna violation that
# metal bridges could not cure,
# and so does a base net whose new loads lie further than the tap reach beyond its pins or would
# take it over the kit's fanout limit
set patch_buffer_reach 120.0
set patch_tap_reach 50.0
set patch_max_fanout 8
set patch_buffer_kind buf_4
# Nets of cells this close (um) to a changed pin may move to give the router access; the rest stay
set patch_free_reach 15.0
# Nets on setup paths within this margin (ns) of the start's worst slack stay held near changed pins too
set patch_critical_margin 0.5
# Spacing of the changed nets to others, as a multiple of each layer's own
set patch_spacing_factor 3
# Weight of the nets on the data inputs of base registers against the others, in the choice of spares
set patch_data_weight 10

# Revision constants and their values after the ECO
set revision_constants {
  u_regs/u_revision 8 0x02
  u_tap/u_version 4 0x2
}

# Gates: kind, name, pins
set patch_gates {}

# TAP: Capture-DR and Shift-DR of MBIST_STATUS
lappend patch_gates \
  nor3_1 tap_status_low {A {q u_tap/instruction[2]} B {q u_tap/instruction[1]} C {q u_tap/instruction[0]} Y tap_status_low} \
  nand3_1 tap_state_common_n {A {q u_tap/instruction[3]} B {q u_tap/state[3]} C {q u_tap/state[0]} Y tap_state_common_n} \
  nor2_1 tap_state_common {A tap_state_common_n B {q u_tap/state[1]} Y tap_state_common} \
  nand2_1 tap_status_dr_n {A tap_status_low B tap_state_common Y tap_status_dr_n} \
  nor2_1 tap_status_capture {A tap_status_dr_n B {q u_tap/state[2]} Y tap_status_capture} \
  inv_1 tap_state2_n {A {q u_tap/state[2]} Y tap_state2_n} \
  nor2_1 tap_status_shift {A tap_status_dr_n B tap_state2_n Y tap_status_shift}

# TAP: MBIST_STATUS shifts in at bit 7 and captures the group flags into bits 7:3
lappend patch_gates \
  mux2_1 tap_shift_next_2 {A0 {d u_tap/data_shift[2]} A1 {q u_tap/data_shift[3]} S tap_status_shift X tap_shift_next_2}
foreach bit {3 4 5 6 7} {
  set group [expr {$bit - 3}]
  if {$bit == 7} {
    set shift_in {port jtag_tdi}
  } else {
    set shift_in [list q u_tap/data_shift\[[expr {$bit + 1}]\]]
  }
  lappend patch_gates \
    mux2_1 tap_shift_hold_$bit [list A0 [list d u_tap/data_shift\[$bit\]] A1 $shift_in S tap_status_shift X tap_shift_hold_$bit] \
    mux2_1 tap_shift_next_$bit [list A0 tap_shift_hold_$bit A1 u_tap/g_group\[$group\].u_failed_sync/sync_stage2 S tap_status_capture X tap_shift_next_$bit]
}

# BIST controller: clear at a start in the idle state, load at done in the run state
lappend patch_gates \
  nor3_1 bist_idle {A {q u_bist_ctrl/state[2]} B {q u_bist_ctrl/state[1]} C {q u_bist_ctrl/state[0]} Y bist_idle} \
  nand3_1 bist_start_ready_n {A {q u_bist_ctrl/settle_cycles[1]} B {q u_bist_ctrl/settle_cycles[0]} C {q u_bist_ctrl/u_start_sync/sync_stage2} Y bist_start_ready_n} \
  nor2_1 bist_start_edge {A bist_start_ready_n B {q u_bist_ctrl/start_previous} Y bist_start_edge} \
  nand2_1 bist_clear_n {A bist_idle B bist_start_edge Y bist_clear_n} \
  inv_1 bist_clear {A bist_clear_n Y bist_clear} \
  nand3_1 bist_done_low_n {A {pin u_partition0 bist_done} B {pin u_partition1 bist_done} C {pin u_partition2 bist_done} Y bist_done_low_n} \
  nand2_1 bist_done_high_n {A {pin u_partition3 bist_done} B {q u_histogram/u_mbist/done} Y bist_done_high_n} \
  nor2_1 bist_done_all {A bist_done_low_n B bist_done_high_n Y bist_done_all} \
  nor2_1 bist_run_state {A {q u_bist_ctrl/state[2]} B {q u_bist_ctrl/state[0]} Y bist_run_state} \
  nand3_1 bist_load_n {A bist_run_state B {q u_bist_ctrl/state[1]} C bist_done_all Y bist_load_n}
foreach group {0 1 2 3 4} {
  if {$group < 4} {
    set fail [list pin u_partition$group bist_fail]
  } else {
    set fail {q u_histogram/u_mbist/fail}
  }
  set flag u_bist_ctrl/status_group_failed\[$group\]
  lappend patch_gates \
    mux2_1 bist_group_hold_$group [list A0 $fail A1 $flag S bist_load_n X bist_group_hold_$group] \
    inv_1 bist_group_hold_n_$group [list A bist_group_hold_$group Y bist_group_hold_n_$group] \
    nor2_1 bist_group_next_$group [list A bist_group_hold_n_$group B bist_clear Y bist_group_next_$group]
}

# Registers: the group flags of a STATUS read (word 9 of the register space), taken with a new
# read request or with a read that the core reset answers, and cleared with a histogram read. A request is new only while the core is active and
# the AXI slave is live, as the core's synchronizer shows it. The flags have no reset, like the read
# data beside them, so their spares keep RESET_B on their tie cells.
lappend patch_gates \
  inv_1 regs_seen_n {A {q u_regs/request_seen} Y regs_seen_n} \
  mux2_1 regs_request_changed {A0 {q u_regs/request_seen} A1 regs_seen_n S {q u_axi_slave/request_toggle} X regs_request_changed} \
  nor3_1 regs_not_serving {A {q u_regs/read_waiting} B {q u_regs/read_valid} C {q u_regs/read_data_waiting} Y regs_not_serving} \
  nand2_1 regs_inactive {A {q u_regs/core_active} B {q u_regs/u_live_sync/sync_stage2} Y regs_inactive} \
  nor2_1 regs_read {A {q u_axi_slave/request_write} B regs_inactive Y regs_read} \
  nand3_1 regs_load_n {A regs_read B regs_request_changed C regs_not_serving Y regs_load_n} \
  nor3_1 regs_space_high {A {q u_axi_slave/request_address[15]} B {q u_axi_slave/request_address[14]} C {q u_axi_slave/request_address[13]} Y regs_space_high} \
  nor3_1 regs_space_middle {A {q u_axi_slave/request_address[12]} B {q u_axi_slave/request_address[11]} C {q u_axi_slave/request_address[10]} Y regs_space_middle} \
  nor2_1 regs_space_low {A {q u_axi_slave/request_address[9]} B {q u_axi_slave/request_address[8]} Y regs_space_low} \
  nand3_1 regs_space_n {A regs_space_high B regs_space_middle C regs_space_low Y regs_space_n} \
  nor3_1 regs_word_zeros {A {q u_axi_slave/request_address[7]} B {q u_axi_slave/request_address[6]} C {q u_axi_slave/request_address[4]} Y regs_word_zeros} \
  nand2_1 regs_word_ones_n {A {q u_axi_slave/request_address[5]} B {q u_axi_slave/request_address[2]} Y regs_word_ones_n} \
  nor2_1 regs_word_ones {A regs_word_ones_n B {q u_axi_slave/request_address[3]} Y regs_word_ones} \
  nand2_1 regs_word_n {A regs_word_zeros B regs_word_ones Y regs_word_n} \
  nor2_1 regs_status {A regs_space_n B regs_word_n Y regs_status} \
  inv_1 regs_status_n {A regs_status Y regs_status_n} \
  nand2_1 regs_histogram_read_n {A {q u_regs/read_data_waiting} B {q u_histogram/read_data_valid} Y regs_histogram_read_n} \
  inv_1 regs_histogram_read {A regs_histogram_read_n Y regs_histogram_read} \
  inv_1 regs_write_n {A {q u_axi_slave/request_write} Y regs_write_n} \
  inv_1 regs_answered_n {A {q u_regs/response_toggle} Y regs_answered_n} \
  mux2_1 regs_answer_due {A0 {q u_regs/response_toggle} A1 regs_answered_n S {q u_axi_slave/request_toggle} X regs_answer_due} \
  nand3_1 regs_reset_read_n {A regs_inactive B regs_answer_due C regs_write_n Y regs_reset_read_n} \
  nand2_1 regs_group_load {A regs_load_n B regs_reset_read_n Y regs_group_load}
foreach group {0 1 2 3 4} {
  set held u_regs/response_groups\[$group\]
  lappend patch_gates \
    nor2_1 regs_group_hold_$group [list A regs_histogram_read B regs_group_held_n_$group Y regs_group_hold_$group] \
    nor2_1 regs_group_take_$group [list A regs_status_n B bist_group_failed_n_$group Y regs_group_take_$group] \
    mux2_1 regs_group_next_$group [list A0 regs_group_hold_$group A1 regs_group_take_$group S regs_group_load X regs_group_next_$group]
}

# AXI slave: the read data bits 7:3 joined with the held group flags
foreach bit {3 4 5 6 7} {
  set group [expr {$bit - 3}]
  lappend patch_gates \
    inv_1 axi_word_n_$bit [list A [list q u_regs/response_data\[$bit\]] Y axi_word_n_$bit] \
    nand2_1 axi_word_$bit [list A axi_word_n_$bit B regs_group_held_n_$group Y axi_word_$bit]
}

# TAP: a buffer between the stages of each group flag synchronizer for hold margin, as the flow's
# hold repair gives the base's own synchronizers
foreach group {0 1 2 3 4} {
  lappend patch_gates \
    buf_2 tap_group_stage1_delay_$group [list A u_tap/g_group\[$group\].u_failed_sync/sync_stage1 X tap_group_stage1_delayed_$group]
}

# Flip-flops: clock port, name, pins
set patch_flops {}
foreach group {0 1 2 3 4} {
  set flag u_bist_ctrl/status_group_failed\[$group\]
  set held u_regs/response_groups\[$group\]
  set sync u_tap/g_group\[$group\].u_failed_sync
  lappend patch_flops \
    core_clk $flag [list D bist_group_next_$group RESET_B {reset u_bist_ctrl/} Q $flag Q_N bist_group_failed_n_$group] \
    core_clk $held [list D regs_group_next_$group RESET_B {tie kept} Q $held Q_N regs_group_held_n_$group] \
    jtag_tck $sync/sync_stage1 [list D $flag RESET_B {reset u_tap/} Q $sync/sync_stage1] \
    jtag_tck $sync/sync_stage2 [list D tap_group_stage1_delayed_$group RESET_B {reset u_tap/} Q $sync/sync_stage2]
}

# Data inputs of base registers moved to new nets
set patch_rewires {}
foreach bit {2 3 4 5 6 7} {
  lappend patch_rewires u_tap/data_shift\[$bit\] D tap_shift_next_$bit
}

# Loads of base nets moved to new nets: base net, new net, and the register whose logic the moved
# loads belong to
set patch_load_moves {}
foreach bit {3 4 5 6 7} {
  lappend patch_load_moves [list q u_regs/response_data\[$bit\]] axi_word_$bit u_axi_slave/s_axi_rdata\[$bit\]
}
