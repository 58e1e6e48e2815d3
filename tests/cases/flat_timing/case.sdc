# Miniature flat timing case

# A period that the link paths cannot meet
create_clock -name core_clk -period 1.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_output_delay -clock core_clk 0.0 [get_ports data_out]

# A load on the late register's clock that no driver meets the slew limit into
set_load 3.0 [get_nets late_clock_11]
