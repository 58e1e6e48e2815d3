# release 1.1 sign-off build: evr_top VSS from build/evr_top/final.def, build/signoff/evr_top/ir/VSS.voltage.csv, build/signoff/evr_top/ir/VSS.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.1 sign-off build' --ir build/signoff/evr_top/ir --rail VSS --level evr_top --memory-margin 15 --csv runs/ir/hotspots/evr_top_VSS.csv --segments-csv runs/ir/hotspots/evr_top_VSS_segments.csv --rst runs/ir/hotspots/evr_top_VSS.rst
level,rail,rank,x_um,y_um,drop_mv,neighbourhood_median_mv,excess_mv,peak_instance,cells,clock_buffers_within,clock_radius_um,clock_buffers_on_segment,rail_y_um,segment_west_um,segment_east_um,rail_piece_west_um,rail_piece_east_um,rail_piece_stacks,west_stack_x_um,west_distance_um,west_cuts,west_ohms,west_via1_ua,west_topvia1_ua,east_stack_x_um,east_distance_um,east_cuts,east_ohms,east_via1_ua,east_topvia1_ua,topmetal1_distance_um,topmetal2_distance_um,west_grid_mv,west_stack_mv,west_rail_mv,east_grid_mv,east_stack_mv,east_rail_mv
evr_top,VSS,1,715.680,1443.960,6.1460,3.7850,2.3610,FILLER_375_1457,_26742_:other logic;_26744_:memory-adjacent logic;_26745_:memory-adjacent logic;load_slew2409:other logic;u_histogram\/g_bank\[4\].u_bank\/transport_addr\[6\]$_DFFE_PN0P_:register;u_histogram\/g_bank\[4\].u_bank\/clear_addr\[0\]$_DFFE_PN0P_:register,0,15.0,0,1443.960,708.480,740.180,708.480,753.120,1,,,,,,,740.180,24.50,2/2/2/2/2,42.00,65.16,65.16,19.50,1.72,,,,3.4093,2.7367,0.0000
evr_top,VSS,2,1458.240,1292.760,5.8490,4.5540,1.2950,FILLER_335_3002,clkbuf_5_0_0_core_clk:clock buffer,0,15.0,1,1292.760,1453.920,1475.360,1453.920,1498.560,1,,,,,,,1475.360,17.12,2/2/2/2/2,42.00,51.83,51.83,12.12,2.92,,,,3.6721,2.1769,0.0000
evr_top,VSS,3,1479.120,1421.280,5.7040,3.9730,1.7310,FILLER_369_3049,_33084_:other logic;_33094_:other logic;u_histogram\/g_bank\[2\].u_bank\/write_data\[0\]$_DFF_PN0_:register;clkbuf_9_0_0_core_clk:clock buffer,1,15.0,1,1421.280,1475.360,1498.560,1453.920,1498.560,1,1475.360,3.76,2/2/2/2/2,42.00,54.46,54.46,,,,,,,0.00,24.40,3.4037,2.2873,0.0130,,,
evr_top,VSS,4,1131.840,1224.720,5.3710,4.7280,0.6430,FILLER_317_2325,clkbuf_11_32__f_core_clk:clock buffer;_37271_:other logic;_37164_:other logic;_37263_:other logic;_35020_:other logic;_37262_:other logic;_35080_:other logic;load_slew5102:other logic;_37296_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[45\]$_DFFE_PN0P_:register;load_slew4663:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[38\]$_DFFE_PN0P_:register;_37272_:other logic;clkbuf_2_0__f_core_clk:clock buffer;load_slew5115:other logic;_38381_:other logic;_38479_:other logic;_38467_:other logic;_38468_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[42\]$_DFFE_PN0P_:register,1,15.0,2,1224.720,1115.360,1175.360,8.560,3742.160,64,1115.360,16.48,2/2/2/2/2,42.00,33.22,33.22,1175.360,43.52,2/2/2/2/2,42.00,30.39,30.39,11.48,0.00,3.9708,1.3952,0.0050,3.9686,1.2764,0.1260
evr_top,VSS,5,1106.880,1224.720,5.3700,4.7130,0.6570,FILLER_318_2270,clkbuf_10_32_0_core_clk:clock buffer;_24379_:other logic;_25571_:other logic;_24378_:other logic;rebuffer9364:other logic;_24386_:other logic;_24397_:other logic;_24449_:other logic;_24438_:other logic;rebuffer6231:other logic;_24346_:other logic;_24453_:other logic;_24340_:other logic;rebuffer9361:other logic;_24442_:other logic;_24430_:other logic;_24437_:other logic;_43833_:other logic;u_time_order\/g_pair\[0\].u_node\/u_output_buffer\/head_valid$_DFFE_PN0P_:register;rebuffer6876:other logic;load_slew4903:other logic;load_slew7543:other logic;clkbuf_leaf_354_core_clk:clock buffer;load_slew5121:other logic;rebuffer5528:other logic;load_slew5125:other logic;load_slew5162:other logic,1,15.0,2,1224.720,1055.360,1115.360,8.560,3742.160,64,1055.360,51.52,2/2/2/2/2,42.00,29.10,29.10,1115.360,8.48,2/2/2/2/2,42.00,33.22,33.22,3.48,0.00,3.9678,1.2222,0.1800,3.9708,1.3952,0.0040
evr_top,VSS,6,2779.564,1194.103,5.3130,4.8340,0.4790,clkbuf_leaf_143_core_clk,clkbuf_leaf_143_core_clk:clock buffer;u_time_order\/g_pair\[3\].u_node\/u_output_buffer\/head_data\[58\]$_DFFE_PN0P_:register;load_slew4725:other logic;u_regs\/count_pulse\[4\]$_DFF_PN0_:register;u_regs\/count_pulse\[20\]$_DFF_PN0_:register;u_time_order\/g_pair\[3\].u_node\/u_output_buffer\/head_data\[60\]$_DFFE_PN0P_:register;clkbuf_leaf_145_core_clk:clock buffer,1,15.0,2,1194.480,2735.360,2795.360,8.560,3742.160,64,2735.360,44.20,2/2/2/2/2,42.00,29.69,29.69,2795.360,15.80,2/2/2/2/2,42.00,29.61,29.61,10.80,24.80,4.0640,1.2470,0.0020,4.0464,1.2436,0.0230
evr_top,VSS,7,2710.595,1194.692,5.3120,4.8970,0.4150,rebuffer6114,rebuffer6114:other logic;_42870_:other logic;u_time_order\/sent_cassette\[2\]$_DFF_PN0_:register;_36430_:other logic;load_slew5223:other logic;_42883_:other logic;rebuffer6111:other logic;_36427_:other logic;_33862_:other logic;clkbuf_leaf_148_core_clk:clock buffer;u_regs\/count_pulse\[6\]$_DFF_PN0_:register;u_time_order\/g_pair\[3\].u_node\/u_output_buffer\/head_valid$_DFFE_PN0P_:register;u_time_order\/g_pair\[3\].u_node\/u_output_buffer\/head_data\[64\]$_DFFE_PN0P_:register;u_time_order\/g_pair\[3\].u_node\/out_horizon\[12\]$_DFF_PN0_:register,1,15.0,1,1194.480,2675.360,2735.360,8.560,3742.160,64,2675.360,35.23,2/2/2/2/2,42.00,27.99,27.99,2735.360,24.77,2/2/2/2/2,42.00,29.69,29.69,19.77,24.80,4.0894,1.1756,0.0470,4.0640,1.2470,0.0010
evr_top,VSS,8,2652.035,1194.692,5.2710,4.9170,0.3540,rebuffer6116,rebuffer6116:other logic;_42915_:other logic;_23985_:other logic;rebuffer6135:other logic;_24046_:other logic;_23915_:other logic;u_time_order\/g_pair\[3\].u_node\/out_horizon\[0\]$_DFF_PN0_:register;u_time_order\/g_pair\[3\].u_node\/out_horizon\[8\]$_DFF_PN0_:register;_42891_:other logic;u_time_order\/g_held\[1\].held\[1\]$_DFFE_PN0P_:register;_42893_:other logic;rebuffer6115:other logic;_42886_:other logic;_42884_:other logic;_42882_:other logic,1,15.0,0,1194.480,2615.360,2675.360,8.560,3742.160,64,2615.360,36.67,2/2/2/2/2,42.00,27.14,27.14,2675.360,23.33,2/2/2/2/2,42.00,27.99,27.99,18.33,24.80,4.1101,1.1399,0.0210,4.0894,1.1756,0.0060
evr_top,VSS,9,2536.285,1194.267,5.2640,4.9510,0.3130,_34522_,_34522_:other logic;_34615_:other logic;_34629_:other logic;_34627_:other logic;_34602_:other logic;_34666_:other logic;rebuffer8629:other logic;_34618_:other logic;_34667_:other logic;_34663_:other logic;_34669_:other logic;clkbuf_leaf_132_core_clk:clock buffer;_34604_:other logic;_34623_:other logic;_34622_:other logic;_35786_:other logic;_34613_:other logic;_35785_:other logic;max_length2339:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[56\]$_DFFE_PN0P_:register;remap10244:other logic;clkbuf_leaf_129_core_clk:clock buffer;remap10089:other logic;remap10086:other logic;remap10088:other logic;remap7150:other logic;_34365_:other logic,1,15.0,2,1194.480,2495.360,2555.360,8.560,3742.160,64,2495.360,40.92,2/2/2/2/2,42.00,25.76,25.76,2555.360,19.08,2/2/2/2/2,42.00,26.35,26.35,14.08,24.80,4.1381,1.0819,0.0440,4.1263,1.1067,0.0310
evr_top,VSS,10,2519.981,1232.566,5.2560,5.0170,0.2390,rebuffer13327,rebuffer13327:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/tail_data\[66\]$_DFFE_PN0P_:register;rebuffer13326:other logic;_34399_:other logic;_35805_:other logic;_34379_:other logic;_42609_:other logic;_34462_:other logic;_29372_:other logic;_42412_:other logic;rebuffer13301:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[77\]$_DFFE_PN0P_:register;_42467_:other logic;rebuffer13302:other logic;rebuffer6665:other logic;_42343_:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[1\]$_DFFE_PN0P_:register;_34572_:other logic;_34466_:other logic;_34383_:other logic;rebuffer6800:other logic;_34461_:other logic;clkbuf_leaf_133_core_clk:clock buffer;_34382_:other logic;_34398_:other logic,2,15.0,1,1232.280,2495.360,2555.360,8.560,3742.160,64,2495.360,24.62,2/2/2/2/2,42.00,24.82,24.82,2555.360,35.38,2/2/2/2/2,42.00,26.19,26.19,19.62,0.00,4.1346,1.0424,0.0790,4.1220,1.1000,0.0340
