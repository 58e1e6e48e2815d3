# release 1.1 sign-off build: evr_top_eco VSS from build/evr_top_eco/final.def, build/signoff/evr_top_eco/ir/VSS.voltage.csv, build/signoff/evr_top_eco/ir/VSS.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top_eco/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.1 sign-off build' --ir build/signoff/evr_top_eco/ir --rail VSS --level evr_top_eco --memory-margin 15 --csv runs/ir/hotspots/evr_top_eco_VSS.csv --segments-csv runs/ir/hotspots/evr_top_eco_VSS_segments.csv --rst runs/ir/hotspots/evr_top_eco_VSS.rst
level,rail,rank,x_um,y_um,drop_mv,neighbourhood_median_mv,excess_mv,peak_instance,cells,clock_buffers_within,clock_radius_um,clock_buffers_on_segment,rail_y_um,segment_west_um,segment_east_um,rail_piece_west_um,rail_piece_east_um,rail_piece_stacks,west_stack_x_um,west_distance_um,west_cuts,west_ohms,west_via1_ua,west_topvia1_ua,east_stack_x_um,east_distance_um,east_cuts,east_ohms,east_via1_ua,east_topvia1_ua,topmetal1_distance_um,topmetal2_distance_um,west_grid_mv,west_stack_mv,west_rail_mv,east_grid_mv,east_stack_mv,east_rail_mv
evr_top_eco,VSS,1,712.469,1443.688,5.6620,3.3000,2.3620,_26744_,_26744_:memory-adjacent logic;_26745_:memory-adjacent logic;_26742_:other logic;load_slew2409:other logic;u_histogram\/g_bank\[4\].u_bank\/transport_addr\[6\]$_DFFE_PN0P_:register;u_histogram\/g_bank\[4\].u_bank\/clear_addr\[0\]$_DFFE_PN0P_:register,0,15.0,0,1443.960,708.480,740.180,708.480,753.120,1,,,,,,,740.180,27.71,2/2/2/2/2,42.00,65.16,65.16,22.71,1.72,,,,2.9243,2.7367,0.0010
evr_top_eco,VSS,2,1458.240,1292.760,5.3800,4.0760,1.3040,FILLER_335_3002,clkbuf_5_0_0_core_clk:clock buffer,0,15.0,1,1292.760,1453.920,1475.360,1453.920,1498.560,1,,,,,,,1475.360,17.12,2/2/2/2/2,42.00,51.83,51.83,12.12,2.92,,,,3.2031,2.1769,0.0000
evr_top_eco,VSS,3,1479.120,1421.280,5.2270,3.4960,1.7310,FILLER_369_3049,_33084_:other logic;_33094_:other logic;u_histogram\/g_bank\[2\].u_bank\/write_data\[0\]$_DFF_PN0_:register;clkbuf_9_0_0_core_clk:clock buffer,1,15.0,1,1421.280,1475.360,1498.560,1453.920,1498.560,1,1475.360,3.76,2/2/2/2/2,42.00,54.46,54.46,,,,,,,0.00,24.40,2.9267,2.2873,0.0130,,,
evr_top_eco,VSS,4,2779.564,1194.103,4.9110,4.4345,0.4765,clkbuf_leaf_143_core_clk,clkbuf_leaf_143_core_clk:clock buffer;u_time_order\/g_pair\[3\].u_node\/u_output_buffer\/head_data\[58\]$_DFFE_PN0P_:register;load_slew4725:other logic;u_regs\/count_pulse\[4\]$_DFF_PN0_:register;u_regs\/count_pulse\[20\]$_DFF_PN0_:register;u_time_order\/g_pair\[3\].u_node\/u_output_buffer\/head_data\[60\]$_DFFE_PN0P_:register;clkbuf_leaf_145_core_clk:clock buffer,1,15.0,2,1194.480,2735.360,2795.360,8.560,3742.160,64,2735.360,44.20,2/2/2/2/2,42.00,29.69,29.69,2795.360,15.80,2/2/2/2/2,42.00,29.55,29.55,10.80,24.80,3.6620,1.2470,0.0020,3.6469,1.2411,0.0230
evr_top_eco,VSS,5,2721.840,1194.480,4.9090,4.4950,0.4140,FILLER_309_5638,_36427_:other logic;clkbuf_leaf_148_core_clk:clock buffer;_36430_:other logic;u_time_order\/sent_cassette\[2\]$_DFF_PN0_:register;u_regs\/count_pulse\[6\]$_DFF_PN0_:register;rebuffer6114:other logic;u_time_order\/g_pair\[3\].u_node\/u_output_buffer\/head_data\[64\]$_DFFE_PN0P_:register;_42870_:other logic;load_slew5223:other logic;_42883_:other logic;rebuffer6111:other logic;_33862_:other logic;u_time_order\/g_pair\[3\].u_node\/u_output_buffer\/head_valid$_DFFE_PN0P_:register;u_time_order\/g_pair\[3\].u_node\/out_horizon\[12\]$_DFF_PN0_:register,1,15.0,1,1194.480,2675.360,2735.360,8.560,3742.160,64,2675.360,46.48,2/2/2/2/2,42.00,28.01,28.01,2735.360,13.52,2/2/2/2/2,42.00,29.69,29.69,8.52,24.80,3.6846,1.1764,0.0480,3.6620,1.2470,0.0000
evr_top_eco,VSS,6,1142.880,1224.720,4.8700,4.2310,0.6390,FILLER_318_2347,u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/head_data\[45\]$_DFFE_PN0P_:register;_37296_:other logic;clkbuf_2_0__f_core_clk:clock buffer;_35080_:other logic;_35020_:other logic;_38381_:other logic;_38479_:other logic;clkbuf_11_32__f_core_clk:clock buffer;_37271_:other logic;_37164_:other logic;_37263_:other logic;_37262_:other logic;load_slew5102:other logic;load_slew4663:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[38\]$_DFFE_PN0P_:register;_38467_:other logic;_37272_:other logic;_38468_:other logic;u_time_order\/g_pair\[1\].u_node\/u_output_buffer\/tail_data\[42\]$_DFFE_PN0P_:register;load_slew5115:other logic,2,15.0,2,1224.720,1115.360,1175.360,8.560,3742.160,64,1115.360,27.52,2/2/2/2/2,42.00,33.21,33.21,1175.360,32.48,2/2/2/2/2,42.00,30.30,30.30,22.52,0.00,3.4692,1.3948,0.0060,3.4754,1.2726,0.1220
evr_top_eco,VSS,7,1106.880,1224.720,4.8680,4.2040,0.6640,FILLER_318_2270,clkbuf_10_32_0_core_clk:clock buffer;_24379_:other logic;_25571_:other logic;_24378_:other logic;rebuffer9364:other logic;_24386_:other logic;_24397_:other logic;_24449_:other logic;_24438_:other logic;rebuffer6231:other logic;_24346_:other logic;_24453_:other logic;_24340_:other logic;rebuffer9361:other logic;_24442_:other logic;_24430_:other logic;_24437_:other logic;_43833_:other logic;u_time_order\/g_pair\[0\].u_node\/u_output_buffer\/head_valid$_DFFE_PN0P_:register;rebuffer6876:other logic;load_slew4903:other logic;load_slew7543:other logic;clkbuf_leaf_354_core_clk:clock buffer;load_slew5121:other logic;rebuffer5528:other logic;load_slew5125:other logic;load_slew5162:other logic,1,15.0,2,1224.720,1055.360,1115.360,8.560,3742.160,64,1055.360,51.52,2/2/2/2/2,42.00,29.05,29.05,1115.360,8.48,2/2/2/2/2,42.00,33.21,33.21,3.48,0.00,3.4559,1.2201,0.1920,3.4692,1.3948,0.0040
evr_top_eco,VSS,8,2652.035,1194.692,4.8670,4.5130,0.3540,rebuffer6116,rebuffer6116:other logic;_42915_:other logic;_23985_:other logic;rebuffer6135:other logic;_24046_:other logic;_23915_:other logic;u_time_order\/g_pair\[3\].u_node\/out_horizon\[0\]$_DFF_PN0_:register;u_time_order\/g_pair\[3\].u_node\/out_horizon\[8\]$_DFF_PN0_:register;_42891_:other logic;u_time_order\/g_held\[1\].held\[1\]$_DFFE_PN0P_:register;_42893_:other logic;rebuffer6115:other logic;_42886_:other logic;_42884_:other logic;_42882_:other logic,1,15.0,0,1194.480,2615.360,2675.360,8.560,3742.160,64,2615.360,36.67,2/2/2/2/2,42.00,27.15,27.15,2675.360,23.33,2/2/2/2/2,42.00,28.01,28.01,18.33,24.80,3.7027,1.1403,0.0240,3.6846,1.1764,0.0060
evr_top_eco,VSS,9,2537.520,1194.480,4.8520,4.5420,0.3100,FILLER_309_5254,_34629_:other logic;_34522_:other logic;_34615_:other logic;_34602_:other logic;rebuffer8629:other logic;_34627_:other logic;_34666_:other logic;_34663_:other logic;_34618_:other logic;_34669_:other logic;_34667_:other logic;_34623_:other logic;clkbuf_leaf_132_core_clk:clock buffer;_34622_:other logic;_34604_:other logic;_34613_:other logic;_35786_:other logic;_35785_:other logic;max_length2339:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[56\]$_DFFE_PN0P_:register;remap10244:other logic;clkbuf_leaf_129_core_clk:clock buffer;remap10089:other logic;remap10086:other logic;remap10088:other logic;remap7150:other logic;_34365_:other logic,1,15.0,2,1194.480,2495.360,2555.360,8.560,3742.160,64,2495.360,42.16,2/2/2/2/2,42.00,25.72,25.72,2555.360,17.84,2/2/2/2/2,42.00,26.38,26.38,12.84,24.80,3.7278,1.0802,0.0440,3.7170,1.1080,0.0270
evr_top_eco,VSS,10,2519.981,1232.566,4.8470,4.6070,0.2400,rebuffer13327,rebuffer13327:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/tail_data\[66\]$_DFFE_PN0P_:register;rebuffer13326:other logic;_34399_:other logic;_35805_:other logic;_34379_:other logic;_42609_:other logic;_34462_:other logic;_29372_:other logic;_42412_:other logic;rebuffer13301:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[77\]$_DFFE_PN0P_:register;_42467_:other logic;rebuffer13302:other logic;rebuffer6665:other logic;_42343_:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[1\]$_DFFE_PN0P_:register;_34572_:other logic;_34466_:other logic;_34383_:other logic;rebuffer6800:other logic;_34461_:other logic;clkbuf_leaf_133_core_clk:clock buffer;_34382_:other logic;_34398_:other logic,2,15.0,1,1232.280,2495.360,2555.360,8.560,3742.160,64,2495.360,24.62,2/2/2/2/2,42.00,24.79,24.79,2555.360,35.38,2/2/2/2/2,42.00,26.20,26.20,19.62,0.00,3.7238,1.0412,0.0820,3.7136,1.1004,0.0330
