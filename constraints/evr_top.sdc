# Salalah-EVR top constraints

# Timing mode: func, shift or mbist
set timing_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift mbist}} {
    error "evr_top.sdc: unknown timing mode $timing_mode"
}
set shift [expr {$timing_mode eq "shift"}]

# Core clock of the speed grade. CORE_CLOCK_PERIOD=7.843 in the environment gives the
# 127.5 MHz grade.
set functional_period 7.6
if {[info exists ::env(CORE_CLOCK_PERIOD)]} {
    set functional_period $::env(CORE_CLOCK_PERIOD)
}
if {$shift} {
    set core_period 40.0
} else {
    set core_period $functional_period
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# AXI clock
if {$shift} {
    # Scan mode forwards the core clock itself
    create_generated_clock -name axi_clk -combinational -source [get_ports core_clk] [get_ports axi_clk]
} else {
    # The divided clock starts at the buffer after the divider's register,
    # since a clock on the register's own output stops the tree builder.
    create_generated_clock -name axi_clk_div -source [get_ports core_clk] -divide_by 2 [get_pins u_axi_clock_div/u_clock_buffer/X]
    # A combinational clock at the mux output keeps the divided clock's
    # latency from being traced through the mux select.
    create_generated_clock -name axi_clk_mux -combinational -source [get_pins u_axi_clock_mux/u_clock_mux/A0] -master_clock axi_clk_div [get_pins u_axi_clock_mux/u_clock_mux/X]
    create_generated_clock -name axi_clk -source [get_pins u_axi_clock_mux/u_clock_mux/X] -master_clock axi_clk_mux -divide_by 1 [get_ports axi_clk]
}

# JTAG clock
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]

# Uncertainty
set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan mode
if {$shift} {
    # The tester holds the scan enable high for the whole shift.
    set_case_analysis 1 [get_ports scan_en]
    # Scan mode clocks the AXI domain from the core clock and bypasses the
    # reset synchronizers, and stays high for the whole scan test.
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # The scan enable stays low outside the scan test, so the chains carry
    # no data there.
    set_case_analysis 0 [get_ports scan_en]
    # Scan mode stays low outside the scan test, so the AXI domain runs on
    # the divided clock.
    set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set jtag_reference [at_mean_arrival jtag_tck]
set axi_reference [at_mean_arrival axi_clk]

set half_period [expr {$core_period / 2.0}]
if {$shift} {
    set hit_budget $half_period
    set event_budget $half_period
    set axi_budget $half_period
    set reset_bound $half_period
} else {
    set hit_budget 3.1
    set event_budget 3.5
    set axi_budget 7.8
    set reset_bound $core_period
}
set scan_budget $half_period
set jtag_budget 20.0

# Hit streams
set hit_inputs [get_ports {hit*_data[*] hit*_valid}]
set hit_outputs [get_ports hit*_ready]
set_input_delay {*}$core_reference -max $hit_budget $hit_inputs
set_input_delay {*}$core_reference -min 0.0 $hit_inputs
set_output_delay {*}$core_reference -max $hit_budget $hit_outputs
set_output_delay {*}$core_reference -min 0.0 $hit_outputs

# Event stream
set event_inputs [get_ports event_ready]
set event_outputs [get_ports {event_data[*] event_valid}]
set_input_delay {*}$core_reference -max $event_budget $event_inputs
set_input_delay {*}$core_reference -min 0.0 $event_inputs
set_output_delay {*}$core_reference -max $event_budget $event_outputs
set_output_delay {*}$core_reference -min 0.0 $event_outputs

# AXI slave, counted from the forwarded clock at its port
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_reference -max $axi_budget $axi_inputs
set_input_delay {*}$axi_reference -min 0.0 $axi_inputs
set_output_delay {*}$axi_reference -max $axi_budget $axi_outputs
set_output_delay {*}$axi_reference -min 0.0 $axi_outputs

# Test access port
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set jtag_outputs [get_ports jtag_tdo]
set_input_delay {*}$jtag_reference -max $jtag_budget $jtag_inputs
set_input_delay {*}$jtag_reference -min 0.0 $jtag_inputs
set_output_delay {*}$jtag_reference -max $jtag_budget $jtag_outputs
set_output_delay {*}$jtag_reference -min 0.0 $jtag_outputs

# Scan chains
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_reference -max $scan_budget $scan_inputs
set_input_delay {*}$core_reference -min 0.0 $scan_inputs
set_output_delay {*}$core_reference -max $scan_budget $scan_outputs
set_output_delay {*}$core_reference -min 0.0 $scan_outputs

# Asynchronous resets
set reset_inputs [get_ports {rst_n axi_rst_n jtag_trst_n}]
# Resets assert without a clock and are released through synchronizers
# (bypassed in scan mode), so only their wires to the reset pins are bounded.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_inputs -to [all_registers -async_pins]
# Removal has no meaning for an input that no clock launches.
set_false_path -hold -from $reset_inputs

# JTAG and core clock crossings
set crossing_bound $functional_period
set core_synchronizers [get_pins u_bist_ctrl/u_start_sync/sync_stage1*/D]
set jtag_synchronizers [get_pins {u_tap/u_running_sync/sync_stage1*/D u_tap/u_done_sync/sync_stage1*/D u_tap/u_failed_sync/sync_stage1*/D}]
# The BIST start flag enters the core domain through a two-stage
# synchronizer, so only its wire is bounded, to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks jtag_tck] -to $core_synchronizers
# The synchronizer samples an unrelated clock, so hold is not checked.
set_false_path -hold -from [get_clocks jtag_tck] -to $core_synchronizers
# The BIST status bits enter the JTAG domain through two-stage
# synchronizers, so only their wires are bounded, to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $jtag_synchronizers
# The synchronizers sample an unrelated clock, so hold is not checked.
set_false_path -hold -from [get_clocks core_clk] -to $jtag_synchronizers
