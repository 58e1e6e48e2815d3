# Salalah-EVR partition constraints

# Timing mode: func, shift or mbist
set timing_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift mbist}} {
    error "evr_partition.sdc: unknown timing mode $timing_mode"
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
set setup_uncertainty 0.235
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Scan mode
if {$shift} {
    # The tester holds the scan enable high for the whole shift.
    set_case_analysis 1 [get_ports scan_en]
    # Scan mode stays high for the whole scan test.
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # The scan enable stays low outside the scan test, so the chains carry
    # no data there.
    set_case_analysis 0 [get_ports scan_en]
    # Scan mode stays low outside the scan test.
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

set half_period [expr {$core_period / 2.0}]
if {$shift} {
    set edge_output_delay $half_period
    set edge_input_delay $half_period
    set hit_delay $half_period
} else {
    # Edge-link outputs leave within 1.2 ns of the clock (1.2 + 0.8 + 4.6 ns merge path)
    set edge_output_delay [expr {$core_period - $setup_uncertainty - 1.2}]
    # Edge-link inputs arrive 2.0 ns after the clock: 1.2 ns in the sending
    # partition and 0.8 ns of wire across the channel, because the link decision
    # is made in the receiving partition
    set edge_input_delay 2.0
    # Hit ports come straight from the top's ports and keep their 3.1 ns
    set hit_delay 3.1
}
# Every other port gets half the period each way
set other_delay $half_period

# Edge links
set edge_inputs [get_ports {lo_*_in* hi_*_in*} -filter "direction == input"]
set edge_outputs [get_ports {lo_*_out* hi_*_out*} -filter "direction == output"]
set_input_delay {*}$core_reference -max $edge_input_delay $edge_inputs
set_input_delay {*}$core_reference -min 0.0 $edge_inputs
set_output_delay {*}$core_reference -max $edge_output_delay $edge_outputs
set_output_delay {*}$core_reference -min 0.0 $edge_outputs

# Hit streams
set hit_inputs [get_ports {hit*_data[*] hit*_valid}]
set hit_outputs [get_ports hit*_ready]
set_input_delay {*}$core_reference -max $hit_delay $hit_inputs
set_input_delay {*}$core_reference -min 0.0 $hit_inputs
set_output_delay {*}$core_reference -max $hit_delay $hit_outputs
set_output_delay {*}$core_reference -min 0.0 $hit_outputs

# Configuration, records, horizons, counters, BIST and scan
set other_inputs [get_ports {rst_n partition_id[*] phase cfg_* join_* stop bist_run ev*_ready scan_in[*]}]
set other_outputs [get_ports {idle[*] bist_done bist_fail ev*_valid ev*_data[*] horizon* count*[*]}]
set_input_delay {*}$core_reference -max $other_delay $other_inputs
set_input_delay {*}$core_reference -min 0.0 $other_inputs
set_output_delay {*}$core_reference -max $other_delay $other_outputs
set_output_delay {*}$core_reference -min 0.0 $other_outputs

# Scan outputs cross the top to its scan ports on the east edge, which keep half the period of
# their own: from the west partition that wire and its repeaters take 1.2 ns, so the partition
# leaves 1.5 ns of the period to the top. Without it, a chain whose last register also feeds a
# memory input shared that input's hold delay cell with the scan output.
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -max [expr {$other_delay + 1.5}] $scan_outputs
set_output_delay {*}$core_reference -min 0.0 $scan_outputs
