# release 1.2 sign-off build: evr_top_eco VDD from build/evr_top_eco/final.def, build/signoff/evr_top_eco/ir/VDD.voltage.csv, build/signoff/evr_top_eco/ir/VDD.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top_eco/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build' --ir build/signoff/evr_top_eco/ir --rail VDD --level evr_top_eco --memory-margin 15 --csv runs/ir/hotspots/release_1.2/evr_top_eco_VDD.csv --segments-csv runs/ir/hotspots/release_1.2/evr_top_eco_VDD_segments.csv --rst runs/ir/hotspots/release_1.2/evr_top_eco_VDD.rst
level,rail,rank,x_um,y_um,drop_mv,neighbourhood_median_mv,excess_mv,peak_instance,cells,clock_buffers_within,clock_radius_um,clock_buffers_on_segment,rail_y_um,segment_west_um,segment_east_um,rail_piece_west_um,rail_piece_east_um,rail_piece_stacks,west_stack_x_um,west_distance_um,west_cuts,west_ohms,west_via1_ua,west_topvia1_ua,east_stack_x_um,east_distance_um,east_cuts,east_ohms,east_via1_ua,east_topvia1_ua,topmetal1_distance_um,topmetal2_distance_um,west_grid_mv,west_stack_mv,west_rail_mv,east_grid_mv,east_stack_mv,east_rail_mv
evr_top_eco,VDD,1,1826.400,1175.580,4.0310,3.4070,0.6240,FILLER_304_3769,clkbuf_1_0_0_core_clk:clock buffer,1,15.0,1,1175.580,1805.360,1865.360,1.260,3749.460,64,1805.360,21.04,2/2/2/2/2,42.00,14.97,14.97,1865.360,38.96,2/2/2/2/2,42.00,16.44,16.44,16.04,7.60,3.2203,0.6287,0.1820,3.0575,0.6905,0.2830
evr_top_eco,VDD,2,1272.720,1175.580,3.8830,3.6625,0.2205,FILLER_304_2619,u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[17\]$_DFFE_PN0P_:register;clkbuf_leaf_170_core_clk:clock buffer;clkbuf_2_0__f_core_clk:clock buffer;u_time_order\/g_pair\[1\].u_node\/out_horizon\[19\]$_DFF_PN0_:register;u_time_order\/g_pair\[1\].u_node\/out_horizon_valid$_DFF_PN0_:register;u_time_order\/g_pair\[1\].u_node\/out_horizon\[6\]$_DFF_PN0_:register;hold11523:other logic;scan_enable_buffer_0_552:other logic;u_time_order\/g_pair\[1\].u_node\/out_horizon\[1\]$_DFF_PN0_:register;u_time_order\/g_pair\[1\].u_node\/out_horizon\[23\]$_DFF_PN0_:register,2,15.0,2,1175.580,1265.360,1325.360,1.260,3749.460,64,1265.360,7.36,10/10/10/10/2,10.00,43.78,43.78,1325.360,52.64,10/10/10/10/2,10.00,41.52,41.52,2.36,7.60,3.4362,0.4378,0.0090,3.4328,0.4152,0.0350
evr_top_eco,VDD,3,1216.560,1175.580,3.8570,3.6750,0.1820,FILLER_304_2502,_26729_:other logic;_26730_:other logic;_39474_:other logic;_39473_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[13\]$_DFFE_PN0P_:register;load_slew3692:other logic;_38275_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[16\]$_DFFE_PN0P_:register;_39480_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[15\]$_DFFE_PN0P_:register;_39479_:other logic;_39443_:other logic;_34886_:other logic;_39482_:other logic;_38264_:other logic;_38255_:other logic;load_slew3610:other logic;_38265_:other logic;_39475_:other logic;_39476_:other logic;_38256_:other logic,2,15.0,0,1175.580,1205.360,1265.360,1.260,3749.460,64,1205.360,11.20,10/10/10/10/2,10.00,33.68,33.68,1265.360,48.80,10/10/10/10/2,10.00,43.78,43.78,6.20,7.60,3.4412,0.3368,0.0790,3.4362,0.4378,-0.0170
evr_top_eco,VDD,4,1167.360,1228.500,3.7930,3.6810,0.1120,FILLER_319_2398,clkbuf_9_6_0_core_clk:clock buffer;_36159_:other logic;fanout11026:other logic;_38224_:other logic;load_slew5486:other logic;rebuffer7118:other logic;_39499_:other logic;_39498_:other logic;_36162_:other logic;_38318_:other logic;_38223_:other logic;rebuffer8666:other logic;rebuffer7124:other logic;_36177_:other logic;fanout4802:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[1\]$_DFFE_PN0P_:register;_36252_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[26\]$_DFFE_PN0P_:register;_38192_:other logic;_38301_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[27\]$_DFFE_PN0P_:register,1,15.0,1,1228.500,1145.360,1205.360,1.260,3749.460,64,1145.360,22.00,10/10/10/10/2,10.00,27.55,27.55,1205.360,38.00,10/10/10/10/2,10.00,33.48,33.48,17.00,21.32,3.4375,0.2755,0.0800,3.4432,0.3348,0.0150
evr_top_eco,VDD,5,1213.680,1266.300,3.7830,3.6790,0.1040,FILLER_328_2496,_36029_:other logic;fanout4742:other logic;_31811_:other logic;clkbuf_leaf_167_core_clk:clock buffer;_37867_:other logic;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/head_data\[8\]$_DFFE_PN0P_:register;_37736_:other logic;fanout4795:other logic;_37866_:other logic;_37865_:other logic;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/tail_data\[73\]$_DFFE_PN0P_:register;load_slew5311:other logic;load_slew5359:other logic;u_time_order\/g_half\[0\].u_node\/out_horizon\[4\]$_DFF_PN0_:register,2,15.0,1,1266.300,1205.360,1265.360,1.260,3749.460,64,1205.360,8.32,10/10/10/10/2,10.00,29.58,29.58,1265.360,51.68,10/10/10/10/2,10.00,28.48,28.48,3.32,0.00,3.4382,0.2958,0.0490,3.4382,0.2848,0.0600
evr_top_eco,VDD,6,1183.680,1175.580,3.7780,3.6770,0.1010,FILLER_304_2430,fanout11267:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[20\]$_DFFE_PN0P_:register;load_slew3672:other logic;_38399_:other logic;fanout11227:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[56\]$_DFFE_PN0P_:register;rebuffer7129:other logic;_39488_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[22\]$_DFFE_PN0P_:register;_38398_:other logic;_39487_:other logic;_39557_:other logic;clkbuf_leaf_168_core_clk:clock buffer;fanout11063:other logic;_39558_:other logic;_38401_:other logic;_38402_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[57\]$_DFFE_PN0P_:register;_39574_:other logic,0,15.0,1,1175.580,1145.360,1205.360,1.260,3749.460,64,1145.360,38.32,10/10/10/10/2,10.00,32.55,32.55,1205.360,21.68,10/10/10/10/2,10.00,33.68,33.68,16.68,7.60,3.4375,0.3255,0.0150,3.4412,0.3368,0.0000
evr_top_eco,VDD,7,1215.840,1228.500,3.7780,3.6730,0.1050,FILLER_318_2499,_38187_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[2\]$_DFFE_PN0P_:register;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[0\]$_DFFE_PN0P_:register;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[10\]$_DFFE_PN0P_:register;_38227_:other logic;rebuffer6235:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[7\]$_DFFE_PN0P_:register;u_time_order\/g_pair\[1\].u_node\/out_horizon\[5\]$_DFF_PN0_:register;_24081_:other logic;_24087_:other logic;_24089_:other logic;rebuffer8620:other logic;_24135_:other logic;_35983_:other logic;_36313_:other logic,0,15.0,0,1228.500,1205.360,1265.360,1.260,3749.460,64,1205.360,10.48,10/10/10/10/2,10.00,33.48,33.48,1265.360,49.52,6/6/6/6/2,15.33,14.24,14.24,5.48,21.32,3.4432,0.3348,0.0000,3.4386,0.2184,0.1210
evr_top_eco,VDD,8,1236.960,1228.500,3.7780,3.6670,0.1110,FILLER_318_2543,rebuffer6235:other logic;_38227_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[7\]$_DFFE_PN0P_:register;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[10\]$_DFFE_PN0P_:register;u_time_order\/g_pair\[1\].u_node\/out_horizon\[5\]$_DFF_PN0_:register;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[2\]$_DFFE_PN0P_:register;_24081_:other logic;_38187_:other logic;_24087_:other logic;_24089_:other logic;rebuffer8620:other logic;_24135_:other logic;_35983_:other logic;_36313_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[0\]$_DFFE_PN0P_:register,0,15.0,0,1228.500,1205.360,1265.360,1.260,3749.460,64,1205.360,31.60,10/10/10/10/2,10.00,33.48,33.48,1265.360,28.40,6/6/6/6/2,15.33,14.24,14.24,23.40,21.32,3.4432,0.3348,0.0000,3.4386,0.2184,0.1210
evr_top_eco,VDD,9,1137.600,1205.820,3.7750,3.6800,0.0950,FILLER_312_2337,_39547_:other logic;_39524_:other logic;_36246_:other logic;clkbuf_leaf_159_core_clk:clock buffer;_36243_:other logic;_36082_:other logic;_36032_:other logic;_38345_:other logic;_39523_:other logic;_36002_:other logic;_37596_:other logic;_38175_:other logic;load_slew3662:other logic;fanout4887:other logic;load_slew5310:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[34\]$_DFFE_PN0P_:register;_38327_:other logic;_38328_:other logic;fanout11215:other logic;fanout4903:other logic;_39544_:other logic;_24199_:other logic;_25154_:other logic;_24032_:other logic;_36112_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[59\]$_DFFE_PN0P_:register;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[77\]$_DFFE_PN0P_:register;fanout4786:other logic;load_slew3717:other logic,1,15.0,1,1205.820,1085.360,1145.360,1.260,3749.460,64,1085.360,52.24,10/10/10/10/2,10.00,28.27,28.27,1145.360,7.76,10/10/10/10/2,10.00,26.33,26.33,2.76,0.00,3.4243,0.2827,0.0680,3.4397,0.2633,0.0720
evr_top_eco,VDD,10,1019.520,1190.700,3.7700,3.6660,0.1040,FILLER_308_2091,clkbuf_leaf_105_core_clk:clock buffer;u_time_order\/g_held\[0\].held\[1\]$_DFFE_PN0P_:register;_42892_:other logic;_42889_:other logic;_42891_:other logic;_42890_:other logic;_42885_:other logic;_42893_:other logic;_42884_:other logic;_42886_:other logic;_32755_:other logic,1,15.0,1,1190.700,965.360,1025.360,1.260,3749.460,64,965.360,54.16,2/2/2/2/2,42.00,7.39,7.39,1025.360,5.84,2/2/2/2/2,42.00,8.58,8.58,0.84,0.00,3.3886,0.3104,0.0710,3.4096,0.3604,0.0000
