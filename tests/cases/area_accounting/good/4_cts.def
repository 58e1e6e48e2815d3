VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
COMPONENTS 15 ;
    - _100_ sg13g2_nand2_2 ;
    - _102_ sg13g2_tiehi ;
    - count\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 ;
    - u_gate\/u_clock_gate sg13g2_slgcp_1 ;
    - u_store\/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20000 20000 ) R90 ;
    - scan_enable_buffer_0_0 sg13g2_buf_4 ;
    - input1 sg13g2_dlygate4sd3_1 ;
    - load_slew2 sg13g2_buf_1 ;
    - u_store\/u_macro_3 sg13g2_tiehi ;
    - max_length4 sg13g2_buf_1 ;
    - rebuffer5 sg13g2_inv_1 ;
    - remap6 sg13g2_nand2_1 ;
    - clkbuf_0_core_clk sg13g2_buf_16 ;
    - memory_clock_delay_0 sg13g2_buf_4 ;
    - hold7 sg13g2_dlygate4sd3_1 ;
END COMPONENTS
END DESIGN
