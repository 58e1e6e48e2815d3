# release 1.2 sign-off build: evr_top VDD from build/evr_top/final.def, build/signoff/evr_top/ir/VDD.voltage.csv, build/signoff/evr_top/ir/VDD.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build' --ir build/signoff/evr_top/ir --rail VDD --level evr_top --memory-margin 15 --csv runs/ir/hotspots/release_1.2/evr_top_VDD.csv --segments-csv runs/ir/hotspots/release_1.2/evr_top_VDD_segments.csv --rst runs/ir/hotspots/release_1.2/evr_top_VDD.rst
level,rail,rank,x_um,y_um,drop_mv,neighbourhood_median_mv,excess_mv,peak_instance,cells,clock_buffers_within,clock_radius_um,clock_buffers_on_segment,rail_y_um,segment_west_um,segment_east_um,rail_piece_west_um,rail_piece_east_um,rail_piece_stacks,west_stack_x_um,west_distance_um,west_cuts,west_ohms,west_via1_ua,west_topvia1_ua,east_stack_x_um,east_distance_um,east_cuts,east_ohms,east_via1_ua,east_topvia1_ua,topmetal1_distance_um,topmetal2_distance_um,west_grid_mv,west_stack_mv,west_rail_mv,east_grid_mv,east_stack_mv,east_rail_mv
evr_top,VDD,1,1826.400,1175.580,4.8520,4.2190,0.6330,FILLER_304_3769,clkbuf_1_0_0_core_clk:clock buffer,1,15.0,1,1175.580,1805.360,1865.360,1.260,3749.460,64,1805.360,21.04,2/2/2/2/2,42.00,14.90,14.90,1865.360,38.96,2/2/2/2/2,42.00,14.70,14.70,16.04,7.60,4.0412,0.6258,0.1850,3.9546,0.6174,0.2800
evr_top,VDD,2,1272.720,1175.580,4.6230,4.4110,0.2120,FILLER_304_2619,u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[17\]$_DFFE_PN0P_:register;clkbuf_leaf_170_core_clk:clock buffer;clkbuf_2_0__f_core_clk:clock buffer;u_time_order\/g_pair\[1\].u_node\/out_horizon\[19\]$_DFF_PN0_:register;u_time_order\/g_pair\[1\].u_node\/out_horizon_valid$_DFF_PN0_:register;u_time_order\/g_pair\[1\].u_node\/out_horizon\[6\]$_DFF_PN0_:register;hold11523:other logic;scan_enable_buffer_0_552:other logic;u_time_order\/g_pair\[1\].u_node\/out_horizon\[1\]$_DFF_PN0_:register;u_time_order\/g_pair\[1\].u_node\/out_horizon\[23\]$_DFF_PN0_:register,2,15.0,2,1175.580,1265.360,1325.360,1.260,3749.460,64,1265.360,7.36,10/10/10/10/2,10.00,43.69,43.69,1325.360,52.64,10/10/10/10/2,10.00,40.78,40.78,2.36,7.60,4.1771,0.4369,0.0090,4.1812,0.4078,0.0340
evr_top,VDD,3,1216.560,1175.580,4.5930,4.4090,0.1840,FILLER_304_2502,_26729_:other logic;_26730_:other logic;_39474_:other logic;_39473_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[13\]$_DFFE_PN0P_:register;load_slew3692:other logic;_38275_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[16\]$_DFFE_PN0P_:register;_39480_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[15\]$_DFFE_PN0P_:register;_39479_:other logic;_39443_:other logic;_34886_:other logic;_39482_:other logic;_38264_:other logic;_38255_:other logic;load_slew3610:other logic;_38265_:other logic;_39475_:other logic;_39476_:other logic;_38256_:other logic,2,15.0,0,1175.580,1205.360,1265.360,1.260,3749.460,64,1205.360,11.20,10/10/10/10/2,10.00,33.34,33.34,1265.360,48.80,10/10/10/10/2,10.00,43.69,43.69,6.20,7.60,4.1746,0.3334,0.0850,4.1771,0.4369,-0.0210
evr_top,VDD,4,1213.680,1266.300,4.5210,4.4070,0.1140,FILLER_328_2496,_36029_:other logic;fanout4742:other logic;_31811_:other logic;clkbuf_leaf_167_core_clk:clock buffer;_37867_:other logic;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/head_data\[8\]$_DFFE_PN0P_:register;_37736_:other logic;fanout4795:other logic;_37866_:other logic;_37865_:other logic;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/tail_data\[73\]$_DFFE_PN0P_:register;load_slew5311:other logic;load_slew5359:other logic;u_time_order\/g_half\[0\].u_node\/out_horizon\[4\]$_DFF_PN0_:register,2,15.0,1,1266.300,1205.360,1265.360,1.260,3749.460,64,1205.360,8.32,10/10/10/10/2,10.00,29.39,29.39,1265.360,51.68,10/10/10/10/2,10.00,28.76,28.76,3.32,0.00,4.1711,0.2939,0.0560,4.1784,0.2876,0.0550
evr_top,VDD,5,1167.360,1228.500,4.5200,4.4070,0.1130,FILLER_319_2398,clkbuf_9_6_0_core_clk:clock buffer;_36159_:other logic;fanout11026:other logic;_38224_:other logic;load_slew5486:other logic;rebuffer7118:other logic;_39499_:other logic;_39498_:other logic;_36162_:other logic;_38318_:other logic;_38223_:other logic;rebuffer8666:other logic;rebuffer7124:other logic;_36177_:other logic;fanout4802:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[1\]$_DFFE_PN0P_:register;_36252_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[26\]$_DFFE_PN0P_:register;_38192_:other logic;_38301_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[27\]$_DFFE_PN0P_:register,1,15.0,1,1228.500,1145.360,1205.360,1.260,3749.460,64,1145.360,22.00,10/10/10/10/2,10.00,27.17,27.17,1205.360,38.00,10/10/10/10/2,10.00,32.97,32.97,17.00,21.32,4.1633,0.2717,0.0850,4.1763,0.3297,0.0140
evr_top,VDD,6,1254.241,1228.920,4.5070,4.4080,0.0990,_24081_,_24081_:other logic;_24087_:other logic;_24089_:other logic;rebuffer8620:other logic;_24135_:other logic;_35983_:other logic;u_time_order\/g_pair\[1\].u_node\/out_horizon\[5\]$_DFF_PN0_:register;_36313_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[7\]$_DFFE_PN0P_:register;rebuffer6235:other logic;_38227_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[10\]$_DFFE_PN0P_:register;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[2\]$_DFFE_PN0P_:register;_38187_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[0\]$_DFFE_PN0P_:register,1,15.0,0,1228.500,1205.360,1265.360,1.260,3749.460,64,1205.360,48.88,10/10/10/10/2,10.00,32.97,32.97,1265.360,11.12,6/6/6/6/2,15.33,14.50,14.50,6.12,21.32,4.1763,0.3297,0.0010,4.1796,0.2224,0.1050
evr_top,VDD,7,1215.840,1228.500,4.5060,4.4060,0.1000,FILLER_318_2499,_38187_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[2\]$_DFFE_PN0P_:register;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[0\]$_DFFE_PN0P_:register;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[10\]$_DFFE_PN0P_:register;_38227_:other logic;rebuffer6235:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[7\]$_DFFE_PN0P_:register;u_time_order\/g_pair\[1\].u_node\/out_horizon\[5\]$_DFF_PN0_:register;_24081_:other logic;_24087_:other logic;_24089_:other logic;rebuffer8620:other logic;_24135_:other logic;_35983_:other logic;_36313_:other logic,0,15.0,0,1228.500,1205.360,1265.360,1.260,3749.460,64,1205.360,10.48,10/10/10/10/2,10.00,32.97,32.97,1265.360,49.52,6/6/6/6/2,15.33,14.50,14.50,5.48,21.32,4.1763,0.3297,0.0000,4.1796,0.2224,0.1040
evr_top,VDD,8,1521.600,1243.620,4.5040,4.3940,0.1100,FILLER_322_3134,clkbuf_9_7_0_core_clk:clock buffer;rebuffer6410:other logic;max_length3470:other logic,2,15.0,1,1243.620,1505.360,1565.360,1.260,3749.460,64,1505.360,16.24,6/6/6/6/2,15.33,19.69,19.68,1565.360,43.76,2/2/2/2/2,42.00,6.65,6.65,11.24,14.56,4.1522,0.3018,0.0500,4.1227,0.2793,0.1020
evr_top,VDD,9,1134.238,1206.240,4.4950,4.4040,0.0910,_36243_,_36243_:other logic;clkbuf_leaf_159_core_clk:clock buffer;_36032_:other logic;_36002_:other logic;_39547_:other logic;_37596_:other logic;_39524_:other logic;_38175_:other logic;_36246_:other logic;load_slew3662:other logic;_36082_:other logic;_38345_:other logic;fanout4887:other logic;_39523_:other logic;load_slew5310:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[34\]$_DFFE_PN0P_:register;_38327_:other logic;_38328_:other logic;fanout11215:other logic;fanout4903:other logic;_39544_:other logic;_24199_:other logic;_25154_:other logic;_24032_:other logic;_36112_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[59\]$_DFFE_PN0P_:register;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[77\]$_DFFE_PN0P_:register;fanout4786:other logic;load_slew3717:other logic,1,15.0,1,1205.820,1085.360,1145.360,1.260,3749.460,64,1085.360,48.88,10/10/10/10/2,10.00,27.96,27.96,1145.360,11.12,10/10/10/10/2,10.00,26.31,26.31,6.12,0.00,4.1414,0.2796,0.0740,4.1639,0.2631,0.0680
evr_top,VDD,10,1124.160,1175.580,4.4920,4.4110,0.0810,FILLER_304_2309,_38442_:other logic;clkbuf_leaf_154_core_clk:clock buffer;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[71\]$_DFFE_PN0P_:register;fanout11266:other logic;_38417_:other logic;_38443_:other logic;_38416_:other logic;load_slew3737:other logic;fanout11225:other logic;_38333_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[62\]$_DFFE_PN0P_:register;rebuffer10076:other logic;_27473_:other logic;_38414_:other logic;_38412_:other logic;_39560_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[58\]$_DFFE_PN0P_:register;fanout4916:other logic;_38404_:other logic;_26733_:other logic;_39527_:other logic;_38336_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[40\]$_DFFE_PN0P_:register,1,15.0,1,1175.580,1085.360,1145.360,1.260,3749.460,64,1085.360,38.80,6/6/6/6/2,15.33,21.39,21.39,1145.360,21.20,10/10/10/10/2,10.00,32.71,32.71,16.20,7.60,4.1471,0.3279,0.0170,4.1629,0.3271,0.0020
