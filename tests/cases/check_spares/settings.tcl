# Spare plan of the check's test case
set spare_kit {
  sg13g2_inv_1 2
  sg13g2_mux2_1 1
}
set spare_sites 1
set spare_flops {core_clk 1 jtag_tck 1}
set spare_reach 200.0
