VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 9 ;
    - reg_a sg13g2_dfrbpq_1 + PLACED ( 10000 10000 ) N ;
    - reg_b sg13g2_sdfrbpq_1 + PLACED ( 150000 150000 ) N ;
    - spare_inv_1_0 sg13g2_inv_1 + PLACED ( 20000 20000 ) N ;
    - spare_inv_1_0_tie sg13g2_tielo + PLACED ( 23000 20000 ) N ;
    - spare_mux2_1_0 sg13g2_nand2_1 + PLACED ( 80000 80000 ) N ;
    - spare_mux2_1_0_tie sg13g2_tielo + PLACED ( 83000 80000 ) N ;
    - spare_flop_core_clk_0 sg13g2_dfrbp_1 + PLACED ( 90000 90000 ) N ;
    - spare_flop_jtag_tck_0 sg13g2_sdfrbp_1 + PLACED ( 90000 120000 ) N ;
    - spare_flop_jtag_tck_0_tie sg13g2_tielo + PLACED ( 108240 120000 ) N ;
END COMPONENTS
NETS 6 ;
    - spare_inv_1_0_low ( spare_inv_1_0_tie L_LO ) ( spare_inv_1_0 A ) + USE SIGNAL ;
    - spare_mux2_1_0_low ( spare_mux2_1_0_tie L_LO ) ( spare_mux2_1_0 A0 ) ( spare_mux2_1_0 A1 ) ( spare_mux2_1_0 S ) + USE SIGNAL ;
    - spare_flop_core_clk_0_low ( spare_flop_core_clk_0 D ) ( spare_flop_core_clk_0 RESET_B ) + USE SIGNAL ;
    - spare_flop_jtag_tck_0_low ( spare_flop_jtag_tck_0_tie L_LO ) ( spare_flop_jtag_tck_0 D ) + USE SIGNAL ;
    - spare_flop_jtag_tck_0_high ( spare_flop_jtag_tck_0 RESET_B ) + USE SIGNAL ;
    - spare_flop_jtag_tck_0_scan_q ( spare_flop_jtag_tck_0 Q ) ( reg_b SCD ) + USE SIGNAL ;
END NETS
END DESIGN
