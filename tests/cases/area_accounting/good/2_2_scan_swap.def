VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
COMPONENTS 6 ;
    - _100_ sg13g2_nand2_1 ;
    - _101_ sg13g2_buf_2 ;
    - _102_ sg13g2_tiehi ;
    - count\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 ;
    - u_gate\/u_clock_gate sg13g2_slgcp_1 ;
    - u_store\/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20000 20000 ) R90 ;
END COMPONENTS
END DESIGN
