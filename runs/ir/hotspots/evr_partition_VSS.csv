# release 1.1 sign-off build: evr_partition VSS from build/evr_partition/final.def, build/signoff/evr_partition/ir/VSS.voltage.csv, build/signoff/evr_partition/ir/VSS.current.csv; made by scripts/ir_hotspots.py report --def build/evr_partition/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.1 sign-off build' --ir build/signoff/evr_partition/ir --rail VSS --level evr_partition --memory-margin 25 --csv runs/ir/hotspots/evr_partition_VSS.csv --segments-csv runs/ir/hotspots/evr_partition_VSS_segments.csv --rst runs/ir/hotspots/evr_partition_VSS.rst
level,rail,rank,x_um,y_um,drop_mv,neighbourhood_median_mv,excess_mv,peak_instance,cells,clock_buffers_within,clock_radius_um,clock_buffers_on_segment,rail_y_um,segment_west_um,segment_east_um,rail_piece_west_um,rail_piece_east_um,rail_piece_stacks,west_stack_x_um,west_distance_um,west_cuts,west_ohms,west_via1_ua,west_topvia1_ua,east_stack_x_um,east_distance_um,east_cuts,east_ohms,east_via1_ua,east_topvia1_ua,topmetal1_distance_um,topmetal2_distance_um,west_grid_mv,west_stack_mv,west_rail_mv,east_grid_mv,east_stack_mv,east_rail_mv
evr_partition,VSS,1,663.840,710.640,0.8560,0.2450,0.6110,FILLER_185_1366,u_hit_buffer1\/u_sram\/read_data_reg\[5\]$_DFF_P_:register;clkbuf_0__00175_:clock buffer;clkbuf_leaf_4_core_clk:clock buffer;_33792_:other logic,4,15.0,2,710.640,645.180,675.180,219.360,680.640,16,645.180,18.66,2/2/2/2/2,42.00,19.76,19.76,675.180,11.34,2/2/2/2/2,42.00,20.36,20.36,9.34,,-0.0139,0.8299,0.0400,0.0009,0.8551,0.0000
evr_partition,VSS,2,219.600,332.640,0.7140,0.2560,0.4580,FILLER_85_441,u_hit_buffer0\/u_sram\/u_macro_1211:memory-adjacent logic,0,15.0,0,332.640,219.360,225.180,219.360,680.640,16,,,,,,,225.180,5.58,2/2/2/2/2,42.00,17.00,17.00,3.58,,,,,0.0000,0.7140,0.0000
evr_partition,VSS,3,276.480,332.640,0.7140,0.3550,0.3590,FILLER_86_556,load_slew2686:other logic;load_slew2694:other logic;rebuffer10326:other logic;remap7770:other logic;load_slew2688:other logic;u_hit_buffer0\/out_data0\[6\]$_DFF_PN0_:register;remap7769:other logic;u_hit_buffer0\/out_data0\[10\]$_DFF_PN0_:register;clkbuf_0__00154_:clock buffer,0,15.0,1,332.640,255.180,285.180,219.360,680.640,16,255.180,21.30,2/2/2/2/2,42.00,17.01,17.01,285.180,8.70,2/2/2/2/2,42.00,16.22,16.22,6.70,,-0.0004,0.7144,0.0000,-0.0132,0.6812,0.0460
evr_partition,VSS,4,652.016,53.225,0.5320,0.3545,0.1775,clkbuf_5_6_0_core_clk,clkbuf_5_6_0_core_clk:clock buffer;clkbuf_6_1__f_core_clk:clock buffer;u_hit_buffer1\/in_data\[39\]$_DFF_PN0_:register;load_slew1412:other logic;hold11224:other logic;u_hit_buffer1\/u_sram\/read_data_reg\[61\]$_DFF_P_:register;clkbuf_leaf_139_core_clk:clock buffer;u_hit_buffer1\/u_sram\/u_macro_1049:other logic,3,15.0,3,52.920,645.180,675.180,219.360,680.640,16,645.180,6.84,2/2/2/2/2,42.00,11.88,11.88,675.180,23.16,2/2/2/2/2,42.00,12.54,12.54,4.84,,-0.0040,0.4990,0.0370,0.0003,0.5267,0.0050
evr_partition,VSS,5,635.746,30.550,0.5200,0.3600,0.1600,_32624_,_32624_:other logic;input221:other logic;input235:other logic;scan_enable_buffer_0_70:other logic;u_hit_buffer1\/in_data\[20\]$_DFF_PN0_:register;_17799_:other logic;clkbuf_leaf_134_core_clk:clock buffer;load_slew1402:other logic;u_hit_buffer1\/write_ptr\[4\]$_DFF_PN0_:register;_32625_:other logic;_32626_:other logic;_17802_:other logic;_17806_:other logic,1,15.0,1,30.240,615.180,645.180,219.360,680.640,16,615.180,20.57,2/2/2/2/2,42.00,12.34,12.34,645.180,9.43,2/2/2/2/2,42.00,12.35,12.35,7.43,,-0.0033,0.5183,0.0050,0.0003,0.5187,0.0010
evr_partition,VSS,6,495.360,1065.960,0.5010,0.1800,0.3210,FILLER_279_1014,_24196_:other logic;u_cassette1\/u_horizon_gate\/u_clock_gate:clock buffer;rebuffer6675:other logic;u_cassette1\/horizon\[10\]$_DFF_PN0_:register;output603:other logic;scan_enable_buffer_0_418:other logic;scan_enable_buffer_0_447:other logic;clkbuf_leaf_2__00180_:clock buffer;load_slew2669:other logic,2,15.0,2,1065.960,495.180,525.180,7.680,892.320,30,495.180,0.18,2/2/2/2/2,42.00,11.92,11.92,525.180,29.82,2/2/2/2/2,42.00,8.67,8.67,0.00,,0.0004,0.5006,0.0000,-0.0001,0.3641,0.1370
evr_partition,VSS,7,662.223,211.374,0.4920,0.2240,0.2680,load_slew1408,load_slew1408:other logic;u_hit_buffer1\/out_data0\[34\]$_DFF_PN0_:register;u_hit_buffer1\/out_data0\[36\]$_DFF_PN0_:register;u_hit_buffer1\/u_sram\/read_data_reg\[46\]$_DFF_P_:register;u_hit_buffer1\/u_sram\/read_data_reg\[47\]$_DFF_P_:register,1,15.0,0,211.680,645.180,675.180,219.360,680.640,16,645.180,17.04,2/2/2/2/2,42.00,11.67,11.67,675.180,12.96,2/2/2/2/2,42.00,11.64,11.64,10.96,,-0.0001,0.4901,0.0020,0.0001,0.4889,0.0030
evr_partition,VSS,8,621.077,211.377,0.4910,0.2400,0.2510,clkbuf_6_0__f_core_clk,clkbuf_6_0__f_core_clk:clock buffer;u_cassette1\/g_entry\[3\].u_entry\/own_q\[20\]$_DFF_PN0_:register;clkbuf_5_5_0_core_clk:clock buffer;u_cassette1\/g_entry\[4\].u_entry\/own_q\[20\]$_DFF_PN0_:register,5,15.0,2,211.680,615.180,645.180,219.360,680.640,16,615.180,5.90,2/2/2/2/2,42.00,11.67,11.67,645.180,24.10,2/2/2/2/2,42.00,11.67,11.67,3.90,,-0.0001,0.4901,0.0010,-0.0001,0.4901,0.0010
evr_partition,VSS,9,237.964,22.303,0.4910,0.2940,0.1970,clkbuf_leaf_43_core_clk,clkbuf_leaf_43_core_clk:clock buffer;scan_enable_buffer_0_8:other logic;input199:other logic;input177:other logic;input189:other logic;input174:other logic;u_hit_buffer0\/in_data\[3\]$_DFF_PN0_:register;u_hit_buffer0\/in_data\[0\]$_DFF_PN0_:register;input205:other logic;u_hit_buffer0\/u_sram\/u_macro_1002:other logic;input182:other logic,1,15.0,1,22.680,225.180,255.180,219.360,680.640,16,225.180,12.78,2/2/2/2/2,42.00,11.61,11.61,255.180,17.22,2/2/2/2/2,42.00,11.65,11.65,10.78,,0.0004,0.4876,0.0030,0.0007,0.4893,0.0010
evr_partition,VSS,10,257.958,22.887,0.4910,0.2935,0.1975,input185,input185:other logic;input209:other logic;input186:other logic;u_hit_buffer0\/in_data\[23\]$_DFF_PN0_:register;u_hit_buffer0\/u_sram\/read_data_reg\[0\]$_DFF_P_:register;rebuffer5501:other logic,0,15.0,0,22.680,255.180,285.180,219.360,680.640,16,255.180,2.78,2/2/2/2/2,42.00,11.65,11.65,285.180,27.22,2/2/2/2/2,42.00,11.55,11.55,0.78,,0.0007,0.4893,0.0010,0.0009,0.4851,0.0050
