# release 1.1 sign-off build: evr_top VDD from build/evr_top/final.def, build/signoff/evr_top/ir/VDD.voltage.csv, build/signoff/evr_top/ir/VDD.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.1 sign-off build' --ir build/signoff/evr_top/ir --rail VDD --level evr_top --memory-margin 15 --csv runs/ir/hotspots/evr_top_VDD.csv --segments-csv runs/ir/hotspots/evr_top_VDD_segments.csv --rst runs/ir/hotspots/evr_top_VDD.rst
level,rail,rank,x_um,y_um,drop_mv,neighbourhood_median_mv,excess_mv,peak_instance,cells,clock_buffers_within,clock_radius_um,clock_buffers_on_segment,rail_y_um,segment_west_um,segment_east_um,rail_piece_west_um,rail_piece_east_um,rail_piece_stacks,west_stack_x_um,west_distance_um,west_cuts,west_ohms,west_via1_ua,west_topvia1_ua,east_stack_x_um,east_distance_um,east_cuts,east_ohms,east_via1_ua,east_topvia1_ua,topmetal1_distance_um,topmetal2_distance_um,west_grid_mv,west_stack_mv,west_rail_mv,east_grid_mv,east_stack_mv,east_rail_mv
evr_top,VDD,1,711.840,1440.180,5.6760,3.5480,2.1280,FILLER_374_1449,_26744_:memory-adjacent logic;u_histogram\/g_bank\[4\].u_bank\/transport_addr\[7\]$_DFFE_PN0P_:register,0,15.0,0,1440.180,708.480,725.360,708.480,753.120,1,,,,,,,725.360,13.52,2/2/2/2/2,42.00,57.85,57.85,8.52,8.00,,,,3.2463,2.4297,0.0000
evr_top,VDD,2,1156.320,1228.500,5.4420,4.8570,0.5850,FILLER_318_2373,u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[62\]$_DFFE_PN0P_:register;_38479_:other logic;_38381_:other logic;_37329_:other logic;clkbuf_2_0__f_core_clk:clock buffer;_38478_:other logic;_38467_:other logic;_38468_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[56\]$_DFFE_PN0P_:register;_34766_:other logic;fanout4179:other logic;_35013_:other logic;rebuffer6748:other logic;_24405_:other logic;_35132_:other logic;_24335_:other logic;_24409_:other logic;_24516_:other logic;clkbuf_11_33__f_core_clk:clock buffer;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[39\]$_DFFE_PN0P_:register;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[76\]$_DFFE_PN0P_:register,2,15.0,2,1228.500,1145.360,1205.360,1.260,3749.460,64,1145.360,10.96,2/2/2/2/2,42.00,31.58,31.58,1205.360,49.04,2/2/2/2/2,42.00,30.03,30.03,5.96,21.32,4.1116,1.3264,0.0040,4.1247,1.2613,0.0560
evr_top,VDD,3,1212.480,1228.500,5.3860,4.8880,0.4980,FILLER_318_2490,_34765_:other logic;_34933_:other logic;rebuffer5629:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[74\]$_DFFE_PN0P_:register;_35129_:other logic;_35115_:other logic;_34768_:other logic;_24921_:other logic;_34962_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[25\]$_DFFE_PN0P_:register;rebuffer6568:other logic;_34989_:other logic;_34943_:other logic;_35056_:other logic;_37310_:other logic;_35060_:other logic;rebuffer6680:other logic;_35050_:other logic;rebuffer6757:other logic;_37186_:other logic;rebuffer6755:other logic;_34769_:other logic;_34918_:other logic,1,15.0,0,1228.500,1205.360,1265.360,1.260,3749.460,64,1205.360,7.12,2/2/2/2/2,42.00,30.03,30.03,1265.360,52.88,2/2/2/2/2,42.00,22.45,22.45,2.12,21.32,4.1247,1.2613,0.0000,4.1331,0.9429,0.3100
evr_top,VDD,4,1956.960,1281.420,5.2170,4.4930,0.7240,FILLER_332_4043,clkbuf_leaf_270_core_clk:clock buffer;rebuffer7700:memory-adjacent logic;load_slew5268:memory-adjacent logic;u_histogram\/g_bank\[6\].u_bank\/capture_valid$_DFF_PN0_:register;u_histogram\/g_bank\[3\].u_bank\/capture_valid$_DFF_PN0_:register;_26769_:memory-adjacent logic;remap6902:memory-adjacent logic;remap6905:memory-adjacent logic;u_histogram\/read_data_valid$_DFF_PN0_:register;remap6903:memory-adjacent logic;max_cap3163:other logic;_31837_:other logic;remap6904:memory-adjacent logic;scan_enable_buffer_0_319:other logic;scan_enable_buffer_0_320:other logic;clkbuf_9_1_0_core_clk:clock buffer,1,15.0,2,1281.420,1925.360,1985.360,1.260,3749.460,64,1925.360,31.60,2/2/2/2/2,42.00,28.89,28.89,1985.360,28.40,2/2/2/2/2,42.00,29.65,29.65,23.40,0.00,3.9906,1.2134,0.0130,3.9707,1.2453,0.0010
evr_top,VDD,5,1411.680,1251.180,5.2080,4.8990,0.3090,FILLER_325_2907,clkbuf_leaf_205_core_clk:clock buffer;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/tail_data\[13\]$_DFFE_PN0P_:register;fanout11929:other logic;_36675_:other logic;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/head_data\[40\]$_DFFE_PN0P_:register;_26366_:other logic;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/head_data\[13\]$_DFFE_PN0P_:register;_26365_:other logic;_25205_:other logic;_36802_:other logic;_36776_:other logic;fanout11977:other logic;_26848_:other logic;_34797_:other logic;_35139_:other logic;_35094_:other logic;clkbuf_leaf_207_core_clk:clock buffer;fanout11981:other logic;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/tail_data\[78\]$_DFFE_PN0P_:register;clkbuf_11_6__f_core_clk:clock buffer;_35093_:other logic;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/head_data\[62\]$_DFFE_PN0P_:register,1,15.0,3,1251.180,1385.360,1445.360,1.260,3749.460,64,1385.360,26.32,2/2/2/2/2,42.00,24.78,24.78,1445.360,33.68,2/2/2/2/2,42.00,25.38,25.38,21.32,7.00,4.1362,1.0408,0.0310,4.1310,1.0660,0.0110
evr_top,VDD,6,1433.520,1251.180,5.2070,4.8950,0.3120,FILLER_324_2954,_34797_:other logic;_26848_:other logic;_35094_:other logic;_36776_:other logic;clkbuf_leaf_207_core_clk:clock buffer;clkbuf_11_6__f_core_clk:clock buffer;_35093_:other logic;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/head_data\[13\]$_DFFE_PN0P_:register;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/head_data\[62\]$_DFFE_PN0P_:register;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/head_data\[40\]$_DFFE_PN0P_:register;clkbuf_leaf_205_core_clk:clock buffer;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/tail_data\[13\]$_DFFE_PN0P_:register;fanout11929:other logic;_36675_:other logic;_26366_:other logic;_26365_:other logic;_25205_:other logic;_36802_:other logic;fanout11977:other logic;_35139_:other logic;fanout11981:other logic;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/tail_data\[78\]$_DFFE_PN0P_:register,2,15.0,3,1251.180,1385.360,1445.360,1.260,3749.460,64,1385.360,48.16,2/2/2/2/2,42.00,24.78,24.78,1445.360,11.84,2/2/2/2/2,42.00,25.38,25.38,6.84,7.00,4.1362,1.0408,0.0300,4.1310,1.0660,0.0100
evr_top,VDD,7,1283.850,1228.220,5.2030,4.9220,0.2810,_24490_,_24490_:other logic;clkbuf_11_34__f_core_clk:clock buffer;_24494_:other logic;_24458_:other logic;_24427_:other logic;_24473_:other logic;_24451_:other logic;_24452_:other logic;_24501_:other logic;_24492_:other logic;fanout4137:other logic;_24440_:other logic;_34807_:other logic;_24446_:other logic;_24468_:other logic;rebuffer6744:other logic;rebuffer6763:other logic;_37187_:other logic;_34965_:other logic;_35203_:other logic;rebuffer7654:other logic;_34974_:other logic;_35204_:other logic;_33151_:other logic;_35146_:other logic;rebuffer6546:other logic;_24506_:other logic;_35172_:other logic;remap9994:other logic;_35173_:other logic;rebuffer6540:other logic;_24485_:other logic;_24330_:other logic;_33818_:other logic;_24336_:other logic;_35178_:other logic;_24338_:other logic;rebuffer6627:other logic;_35208_:other logic,1,15.0,1,1228.500,1265.360,1325.360,1.260,3749.460,64,1265.360,18.49,2/2/2/2/2,42.00,22.45,22.45,1325.360,41.51,2/2/2/2/2,42.00,23.88,23.88,13.49,21.32,4.1331,0.9429,0.1270,4.1370,1.0030,0.0630
evr_top,VDD,8,1351.920,1228.500,5.1750,4.8910,0.2840,FILLER_318_2784,u_time_order\/g_half\[0\].u_node\/out_horizon\[27\]$_DFF_PN0_:register;clkbuf_leaf_379_core_clk:clock buffer;rebuffer7664:other logic;load_slew5064:other logic;_24407_:other logic;u_time_order\/g_half\[0\].u_node\/out_horizon\[9\]$_DFF_PN0_:register;scan_enable_buffer_0_400:other logic;clkbuf_11_35__f_core_clk:clock buffer;load_slew5038:other logic;_24512_:other logic;_24513_:other logic;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/tail_data\[29\]$_DFFE_PN0P_:register;remap10030:other logic;_32608_:other logic;remap10029:other logic;rebuffer6572:other logic;rebuffer6575:other logic;_24509_:other logic;remap9995:other logic;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/tail_data\[15\]$_DFFE_PN0P_:register,2,15.0,2,1228.500,1325.360,1385.360,1.260,3749.460,64,1325.360,26.56,2/2/2/2/2,42.00,23.88,23.88,1385.360,33.44,2/2/2/2/2,42.00,23.76,23.76,21.56,21.32,4.1370,1.0030,0.0350,4.1361,0.9979,0.0410
evr_top,VDD,9,1303.200,1251.180,5.1500,4.9260,0.2240,FILLER_324_2679,_35165_:other logic;_24385_:other logic;_24390_:other logic;u_time_order\/g_half\[0\].u_node\/out_horizon\[21\]$_DFF_PN0_:register;_24396_:other logic;_24383_:other logic;_24464_:other logic;_24389_:other logic;u_time_order\/g_pair\[1\].u_node\/out_horizon\[7\]$_DFF_PN0_:register;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[10\]$_DFFE_PN0P_:register;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[20\]$_DFFE_PN0P_:register;_34986_:other logic,0,15.0,0,1251.180,1265.360,1325.360,1.260,3749.460,64,1265.360,37.84,2/2/2/2/2,42.00,22.36,22.36,1325.360,22.16,2/2/2/2/2,42.00,24.11,24.11,17.16,7.00,4.1329,0.9391,0.0780,4.1374,1.0126,0.0000
evr_top,VDD,10,1587.840,1251.180,5.0810,4.7595,0.3215,FILLER_324_3275,_36722_:other logic;scan_enable_buffer_0_514:other logic;_36721_:other logic;_36757_:other logic;_36795_:other logic;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/head_data\[51\]$_DFFE_PN0P_:register;_35000_:other logic;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/tail_data\[52\]$_DFFE_PN0P_:register;_35128_:other logic;_34999_:other logic;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/head_data\[66\]$_DFFE_PN0P_:register;_35063_:other logic;_35126_:other logic;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/head_data\[39\]$_DFFE_PN0P_:register;u_time_order\/g_half\[0\].u_node\/u_output_buffer\/head_data\[41\]$_DFFE_PN0P_:register,2,15.0,0,1251.180,1565.360,1625.360,1.260,3749.460,64,1565.360,22.48,2/2/2/2/2,42.00,23.13,23.13,1625.360,37.52,2/2/2/2/2,42.00,14.82,14.82,17.48,7.00,4.1095,0.9715,0.0000,4.0926,0.6224,0.3660
