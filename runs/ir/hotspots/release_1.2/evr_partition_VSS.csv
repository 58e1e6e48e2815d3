# release 1.2 sign-off build: evr_partition VSS from build/evr_partition/final.def, build/signoff/evr_partition/ir/VSS.voltage.csv, build/signoff/evr_partition/ir/VSS.current.csv; made by scripts/ir_hotspots.py report --def build/evr_partition/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build' --ir build/signoff/evr_partition/ir --rail VSS --level evr_partition --memory-margin 25 --csv runs/ir/hotspots/release_1.2/evr_partition_VSS.csv --segments-csv runs/ir/hotspots/release_1.2/evr_partition_VSS_segments.csv --rst runs/ir/hotspots/release_1.2/evr_partition_VSS.rst
level,rail,rank,x_um,y_um,drop_mv,neighbourhood_median_mv,excess_mv,peak_instance,cells,clock_buffers_within,clock_radius_um,clock_buffers_on_segment,rail_y_um,segment_west_um,segment_east_um,rail_piece_west_um,rail_piece_east_um,rail_piece_stacks,west_stack_x_um,west_distance_um,west_cuts,west_ohms,west_via1_ua,west_topvia1_ua,east_stack_x_um,east_distance_um,east_cuts,east_ohms,east_via1_ua,east_topvia1_ua,topmetal1_distance_um,topmetal2_distance_um,west_grid_mv,west_stack_mv,west_rail_mv,east_grid_mv,east_stack_mv,east_rail_mv
evr_partition,VSS,1,246.183,325.382,0.4960,0.2380,0.2580,u_hit_buffer0\/out_data0\[10\]$_DFF_PN0_,u_hit_buffer0\/out_data0\[10\]$_DFF_PN0_:register;u_hit_buffer0\/out_data0\[25\]$_DFF_PN0_:register;_31541_:other logic;scan_enable_buffer_0_153:other logic;hold10489:other logic;u_hit_buffer0\/u_sram\/read_data_reg\[28\]$_DFF_P_:register;hold10461:other logic,5,15.0,0,325.080,225.180,255.180,219.360,680.640,16,225.180,21.00,2/2/2/2/2,42.00,11.68,11.68,255.180,9.00,2/2/2/2/2,42.00,11.81,11.81,7.00,,0.0004,0.4906,0.0050,-0.0010,0.4960,0.0010
evr_partition,VSS,2,221.478,385.352,0.4850,0.2360,0.2490,hold10531,hold10531:memory-adjacent logic;hold10535:memory-adjacent logic;hold11622:other logic,1,15.0,0,385.560,219.360,225.180,219.360,680.640,16,,,,,,,225.180,3.70,2/2/2/2/2,42.00,11.46,11.46,1.70,,,,,-0.0003,0.4813,0.0040
evr_partition,VSS,3,678.480,75.600,0.4640,0.3360,0.1280,FILLER_17_1397,u_hit_buffer1\/u_sram\/u_macro_1052:memory-adjacent logic;u_hit_buffer1\/u_sram\/u_macro_1096:memory-adjacent logic;load_slew1466:other logic,0,15.0,0,75.600,675.180,680.640,219.360,680.640,16,675.180,3.30,2/2/2/2/2,42.00,11.01,11.01,,,,,,,1.30,,-0.0004,0.4624,0.0020,,,
evr_partition,VSS,4,603.840,75.600,0.4410,0.3080,0.1330,FILLER_17_1241,_17821_:other logic;u_hit_buffer1\/read_ptr\[1\]$_DFF_PN0_:register;u_hit_buffer1\/in_valid$_DFF_PN0_:register;u_cassette1\/source_own\[41\]$_DFF_PN0_:register,0,15.0,0,75.600,585.180,615.180,219.360,680.640,16,585.180,18.66,2/2/2/2/2,42.00,10.18,10.18,615.180,11.34,2/2/2/2/2,42.00,10.50,10.50,9.34,,-0.0066,0.4276,0.0200,0.0000,0.4410,0.0000
evr_partition,VSS,5,269.040,226.800,0.4140,0.2120,0.2020,FILLER_58_544,u_hit_buffer0\/read_landing$_DFF_PN0_:register;u_hit_buffer0\/out_data0\[34\]$_DFF_PN0_:register;u_hit_buffer0\/read_ptr\[1\]$_DFF_PN0_:register;u_hit_buffer0\/out_data1\[10\]$_DFF_PN0_:register;_31562_:other logic,1,15.0,0,226.800,255.180,285.180,219.360,680.640,16,255.180,13.86,2/2/2/2/2,42.00,9.72,9.72,285.180,16.14,2/2/2/2/2,42.00,9.85,9.85,11.86,,0.0047,0.4083,0.0010,-0.0006,0.4136,0.0010
evr_partition,VSS,6,624.000,642.600,0.4130,0.2160,0.1970,FILLER_168_1283,_22156_:other logic;_22217_:other logic;u_cassette1\/apply_rest\[1\]$_DFFE_PN0P_:register;_31726_:other logic;_26775_:other logic;rebuffer5283:other logic;remap9400:other logic;_27124_:other logic;rebuffer3217:other logic;_33755_:other logic;_33720_:other logic;rebuffer3218:other logic,2,15.0,0,642.600,615.180,645.180,219.360,680.640,16,615.180,8.82,2/2/2/2/2,42.00,9.79,9.79,645.180,21.18,2/2/2/2/2,42.00,9.65,9.65,6.82,,-0.0003,0.4113,0.0020,0.0035,0.4055,0.0040
evr_partition,VSS,7,219.840,226.800,0.4120,0.2330,0.1790,FILLER_57_441,u_hit_buffer0\/u_sram\/u_macro_1178:memory-adjacent logic;scan_enable_buffer_0_70:memory-adjacent logic;rebuffer3461:other logic,0,15.0,0,226.800,219.360,225.180,219.360,680.640,16,,,,,,,225.180,5.34,2/2/2/2/2,42.00,9.78,9.78,3.34,,,,,0.0002,0.4108,0.0010
evr_partition,VSS,8,680.160,642.600,0.4060,0.2330,0.1730,FILLER_168_1400,_32426_:memory-adjacent logic;u_hit_buffer1\/u_sram\/u_macro_1242:memory-adjacent logic;_32432_:memory-adjacent logic;_32425_:memory-adjacent logic,0,15.0,0,642.600,675.180,680.640,219.360,680.640,16,675.180,4.98,2/2/2/2/2,42.00,9.64,9.64,,,,,,,2.98,,0.0002,0.4048,0.0010,,,
evr_partition,VSS,9,444.000,1065.960,0.3990,0.1960,0.2030,FILLER_280_907,rebuffer7217:other logic;clkbuf_leaf_0__00180_:clock buffer;scan_enable_buffer_0_445:other logic;u_cassette1\/horizon\[2\]$_DFF_PN0_:register;_18136_:other logic,1,15.0,1,1065.960,435.180,465.180,7.680,892.320,30,435.180,8.82,2/2/2/2/2,42.00,9.05,9.05,465.180,21.18,2/2/2/2/2,42.00,9.21,9.21,6.82,,-0.0000,0.3800,0.0190,0.0003,0.3867,0.0120
evr_partition,VSS,10,489.600,1065.960,0.3930,0.1845,0.2085,FILLER_279_1003,clkbuf_0__00180_:clock buffer;remap7312:other logic;u_cassette1\/record_data\[0\]$_DFF_PN0_:register;clkbuf_leaf_7__00153_:clock buffer,2,15.0,2,1065.960,465.180,495.180,7.680,892.320,30,465.180,24.42,2/2/2/2/2,42.00,9.21,9.21,495.180,5.58,6/6/6/6/2,15.33,25.54,25.54,3.58,,0.0003,0.3867,0.0060,0.0014,0.3916,0.0000
