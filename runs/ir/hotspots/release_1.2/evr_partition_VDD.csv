# release 1.2 sign-off build: evr_partition VDD from build/evr_partition/final.def, build/signoff/evr_partition/ir/VDD.voltage.csv, build/signoff/evr_partition/ir/VDD.current.csv; made by scripts/ir_hotspots.py report --def build/evr_partition/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build' --ir build/signoff/evr_partition/ir --rail VDD --level evr_partition --memory-margin 25 --csv runs/ir/hotspots/release_1.2/evr_partition_VDD.csv --segments-csv runs/ir/hotspots/release_1.2/evr_partition_VDD_segments.csv --rst runs/ir/hotspots/release_1.2/evr_partition_VDD.rst
level,rail,rank,x_um,y_um,drop_mv,neighbourhood_median_mv,excess_mv,peak_instance,cells,clock_buffers_within,clock_radius_um,clock_buffers_on_segment,rail_y_um,segment_west_um,segment_east_um,rail_piece_west_um,rail_piece_east_um,rail_piece_stacks,west_stack_x_um,west_distance_um,west_cuts,west_ohms,west_via1_ua,west_topvia1_ua,east_stack_x_um,east_distance_um,east_cuts,east_ohms,east_via1_ua,east_topvia1_ua,topmetal1_distance_um,topmetal2_distance_um,west_grid_mv,west_stack_mv,west_rail_mv,east_grid_mv,east_stack_mv,east_rail_mv
evr_partition,VDD,1,312.835,373.915,0.5030,0.2330,0.2700,_17922_,_17922_:other logic;rebuffer6995:other logic;_34567_:other logic;_21592_:other logic;_26538_:other logic;_21564_:other logic;_34211_:other logic;_22025_:other logic;rebuffer10959:other logic;_21568_:other logic;remap5558:other logic;u_cassette0\/apply_target\[1\]$_DFFE_PN0P_:register;u_cassette0\/apply_target\[4\]$_DFFE_PN0P_:register;_21567_:other logic;_22285_:other logic;_21566_:other logic;u_cassette0\/engine_pick\[0\]$_DFF_PN0_:register,1,15.0,0,374.220,300.180,330.180,219.360,680.640,15,300.180,12.65,2/2/2/2/2,42.00,11.95,11.95,330.180,17.35,2/2/2/2/2,42.00,9.59,9.59,10.65,,0.0001,0.5019,0.0010,0.0003,0.4027,0.1000
evr_partition,VDD,2,254.880,374.220,0.4890,0.2610,0.2280,FILLER_96_511,rebuffer3179:other logic;u_cassette0\/tail\[0\]$_DFFE_PN0P_:register;_27742_:other logic;_33819_:other logic;_22271_:other logic;u_hit_buffer0\/out_data0\[18\]$_DFF_PN0_:register;remap7770:other logic;remap7769:other logic,1,15.0,0,374.220,240.180,270.180,219.360,680.640,15,240.180,14.70,2/2/2/2/2,42.00,11.61,11.61,270.180,15.30,2/2/2/2/2,42.00,11.42,11.42,12.70,,0.0004,0.4876,0.0010,0.0004,0.4796,0.0090
evr_partition,VDD,3,221.280,374.220,0.4880,0.2810,0.2070,FILLER_97_441,u_hit_buffer0\/out_data0\[24\]$_DFF_PN0_:register;u_hit_buffer0\/out_data0\[15\]$_DFF_PN0_:register,0,15.0,0,374.220,219.360,240.180,219.360,680.640,15,,,,,,,240.180,18.90,2/2/2/2/2,42.00,11.61,11.61,9.10,,,,,0.0004,0.4876,0.0000
evr_partition,VDD,4,664.080,71.820,0.4360,0.3210,0.1150,FILLER_16_1367,_18171_:other logic;u_hit_buffer1\/u_sram\/read_data_reg\[58\]$_DFF_P_:register;hold10433:other logic;u_hit_buffer1\/u_sram\/u_macro_1051:memory-adjacent logic;u_hit_buffer1\/u_sram\/u_macro_1096:memory-adjacent logic,2,15.0,0,71.820,660.180,680.640,219.360,680.640,15,660.180,3.90,2/2/2/2/2,42.00,10.34,10.34,,,,,,,1.90,,0.0007,0.4343,0.0010,,,
evr_partition,VDD,5,677.760,729.540,0.4310,0.2100,0.2210,FILLER_190_1395,_32412_:memory-adjacent logic;u_hit_buffer1\/u_sram\/u_macro_1268:memory-adjacent logic;_32411_:memory-adjacent logic;clkbuf_leaf_4_core_clk:clock buffer,3,15.0,1,729.540,660.180,680.640,219.360,680.640,15,660.180,17.58,10/10/10/10/2,10.00,40.81,40.81,,,,,,,10.42,,-0.0111,0.4081,0.0340,,,
evr_partition,VDD,6,519.360,729.540,0.4290,0.0890,0.3400,FILLER_190_1064,remap11277:other logic;clkbuf_1_0_0_core_clk:clock buffer;_25650_:other logic;rebuffer4465:other logic;_25787_:other logic;rebuffer4458:other logic;_25730_:other logic;_25727_:other logic;_25623_:other logic;_25653_:other logic;_25974_:other logic,1,15.0,1,729.540,510.180,540.180,219.360,680.640,15,510.180,9.18,2/2/2/2/2,42.00,7.52,7.52,540.180,20.82,2/2/2/2/2,42.00,9.39,9.39,7.18,,-0.0038,0.3158,0.1170,-0.0015,0.3945,0.0360
evr_partition,VDD,7,604.290,26.627,0.4270,0.3280,0.0990,_17806_,_17806_:other logic;_17815_:other logic;_24241_:other logic;_24504_:other logic;_17816_:other logic;_28952_:other logic;_30705_:other logic;_24505_:other logic;u_hit_buffer1\/in_data\[38\]$_DFF_PN0_:register;u_hit_buffer1\/write_ptr\[4\]$_DFF_PN0_:register;input227:other logic;scan_enable_buffer_0_94:other logic,1,15.0,0,26.460,600.180,630.180,219.360,680.640,15,600.180,4.11,2/2/2/2/2,42.00,9.99,9.99,630.180,25.89,2/2/2/2/2,42.00,10.12,10.12,2.11,,0.0004,0.4196,0.0070,-0.0000,0.4250,0.0020
evr_partition,VDD,8,238.560,729.540,0.4260,0.1080,0.3180,FILLER_190_480,u_hit_buffer0\/u_sram\/read_data_reg\[58\]$_DFF_P_:register;u_hit_buffer0\/u_sram\/read_data_reg\[59\]$_DFF_P_:register;u_hit_buffer0\/u_sram\/u_macro_1089:memory-adjacent logic;u_hit_buffer0\/u_sram\/u_macro_1303:memory-adjacent logic,0,15.0,0,729.540,219.360,240.180,219.360,680.640,15,,,,,,,240.180,1.62,2/2/2/2/2,42.00,9.97,9.97,0.00,,,,,0.0003,0.4187,0.0070
evr_partition,VDD,9,665.280,207.900,0.4250,0.2430,0.1820,FILLER_53_1366,load_slew1408:other logic;u_hit_buffer1\/u_sram\/read_data_reg\[47\]$_DFF_P_:register;u_hit_buffer1\/u_sram\/u_macro_1124:memory-adjacent logic;u_hit_buffer1\/u_sram\/u_macro_1068:memory-adjacent logic,0,15.0,0,207.900,660.180,680.640,219.360,680.640,15,660.180,5.10,2/2/2/2/2,42.00,10.03,10.03,,,,,,,3.10,,0.0017,0.4213,0.0020,,,
evr_partition,VDD,10,582.000,26.460,0.4220,0.3250,0.0970,FILLER_5_1196,_24237_:other logic;_33844_:other logic;_24245_:other logic;u_hit_buffer1\/read_ptr\[7\]$_DFF_PN0_:register;_33843_:other logic;_24244_:other logic;_33848_:other logic;_31332_:other logic;_32644_:other logic;_33847_:other logic;_24250_:other logic;_17817_:other logic;_17818_:other logic;_28953_:other logic;_17819_:other logic;_24240_:other logic;_24243_:other logic,0,15.0,0,26.460,570.180,600.180,219.360,680.640,15,570.180,11.82,2/2/2/2/2,42.00,9.99,9.99,600.180,18.18,2/2/2/2/2,42.00,9.99,9.99,9.82,,-0.0004,0.4194,0.0030,0.0004,0.4196,0.0020
