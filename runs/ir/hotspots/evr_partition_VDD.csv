# release 1.1 sign-off build: evr_partition VDD from build/evr_partition/final.def, build/signoff/evr_partition/ir/VDD.voltage.csv, build/signoff/evr_partition/ir/VDD.current.csv; made by scripts/ir_hotspots.py report --def build/evr_partition/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.1 sign-off build' --ir build/signoff/evr_partition/ir --rail VDD --level evr_partition --memory-margin 25 --csv runs/ir/hotspots/evr_partition_VDD.csv --segments-csv runs/ir/hotspots/evr_partition_VDD_segments.csv --rst runs/ir/hotspots/evr_partition_VDD.rst
level,rail,rank,x_um,y_um,drop_mv,neighbourhood_median_mv,excess_mv,peak_instance,cells,clock_buffers_within,clock_radius_um,clock_buffers_on_segment,rail_y_um,segment_west_um,segment_east_um,rail_piece_west_um,rail_piece_east_um,rail_piece_stacks,west_stack_x_um,west_distance_um,west_cuts,west_ohms,west_via1_ua,west_topvia1_ua,east_stack_x_um,east_distance_um,east_cuts,east_ohms,east_via1_ua,east_topvia1_ua,topmetal1_distance_um,topmetal2_distance_um,west_grid_mv,west_stack_mv,west_rail_mv,east_grid_mv,east_stack_mv,east_rail_mv
evr_partition,VDD,1,648.240,713.912,0.7270,0.2655,0.4615,clkbuf_leaf_4_core_clk,clkbuf_leaf_4_core_clk:clock buffer;u_cassette1\/written_seen\[4\]$_DFF_PN0_:register;_29022_:other logic;_28461_:other logic;_29026_:other logic;_27837_:other logic;_26695_:other logic,2,15.0,1,714.420,630.180,660.180,219.360,680.640,15,630.180,18.06,2/2/2/2/2,42.00,14.75,14.75,660.180,11.94,2/2/2/2/2,42.00,17.23,17.23,9.94,,-0.0155,0.6195,0.1230,0.0013,0.7237,0.0020
evr_partition,VDD,2,13.920,1031.940,0.7130,0.0420,0.6710,FILLER_270_12,output866:other logic;output871:other logic;output868:other logic;clkbuf_0_core_clk:clock buffer;u_cassette0\/g_entry\[1\].u_entry\/tof_q\[13\]$_DFF_PN0_:register;clkbuf_leaf_0__00134_:clock buffer,2,15.0,2,1031.940,7.680,30.180,7.680,892.320,29,,,,,,,30.180,16.26,2/2/2/2/2,42.00,6.40,6.40,14.26,,,,,-0.0039,0.2689,0.4480
evr_partition,VDD,3,670.132,34.511,0.6750,0.3890,0.2860,u_hit_buffer1\/in_data\[5\]$_DFF_PN0_,u_hit_buffer1\/in_data\[5\]$_DFF_PN0_:register;u_hit_buffer1\/u_sram\/read_data_reg\[63\]$_DFF_P_:register;input222:other logic;u_hit_buffer1\/u_sram\/u_macro_1047:memory-adjacent logic,0,15.0,0,34.020,660.180,680.640,219.360,680.640,15,660.180,9.95,2/2/2/2/2,42.00,11.34,11.34,,,,,,,7.95,,-0.0003,0.4763,0.1990,,,
evr_partition,VDD,4,667.200,782.460,0.6690,0.1170,0.5520,FILLER_204_1372,_34160_:other logic;u_cassette1\/settled_seen\[5\]$_DFF_PN0_:register;hold11340:other logic;fanout2481:other logic;u_hit_buffer1\/u_sram\/u_macro_1284:other logic;_28731_:other logic;clkbuf_leaf_124_core_clk:clock buffer;u_hit_buffer1\/u_sram\/u_macro_1038:memory-adjacent logic,5,15.0,1,782.460,660.180,680.640,219.360,680.640,15,660.180,7.02,2/2/2/2/2,42.00,15.83,15.83,,,,,,,5.02,,0.0001,0.6649,0.0040,,,
evr_partition,VDD,5,258.720,351.540,0.6380,0.3815,0.2565,FILLER_91_519,u_hit_buffer0\/u_head_gate\/u_clock_gate:clock buffer;clkbuf_leaf_8_core_clk:clock buffer;u_hit_buffer0\/out_data0\[21\]$_DFF_PN0_:register;u_hit_buffer0\/u_sram\/read_data_reg\[31\]$_DFF_P_:register,4,15.0,2,351.540,240.180,270.180,219.360,680.640,15,240.180,18.54,2/2/2/2/2,42.00,15.05,15.05,270.180,11.46,2/2/2/2/2,42.00,15.14,15.14,9.46,,-0.0001,0.6321,0.0060,0.0001,0.6359,0.0020
evr_partition,VDD,6,632.640,49.140,0.5380,0.3870,0.1510,FILLER_11_1300,_17804_:other logic;_32622_:other logic;_17800_:other logic;u_hit_buffer1\/read_ptr\[2\]$_DFF_PN0_:register;_17801_:other logic;_24502_:other logic;_32621_:other logic;u_hit_buffer1\/in_data\[1\]$_DFF_PN0_:register;u_hit_buffer1\/in_data\[39\]$_DFF_PN0_:register,0,15.0,0,49.140,630.180,660.180,219.360,680.640,15,630.180,2.46,2/2/2/2/2,42.00,11.70,11.70,660.180,27.54,2/2/2/2/2,42.00,12.93,12.93,0.46,,-0.0094,0.4914,0.0560,-0.0001,0.5431,-0.0050
evr_partition,VDD,7,676.320,653.940,0.5360,0.3160,0.2200,FILLER_170_1392,load_slew1478:memory-adjacent logic;u_hit_buffer1\/out_data1\[8\]$_DFF_PN0_:register;u_hit_buffer1\/u_sram\/read_data_reg\[10\]$_DFF_P_:register;clkbuf_leaf_116_core_clk:clock buffer,2,15.0,1,653.940,660.180,680.640,219.360,680.640,15,660.180,16.14,2/2/2/2/2,42.00,12.76,12.76,,,,,,,11.86,,0.0001,0.5359,0.0000,,,
evr_partition,VDD,8,643.440,653.940,0.5360,0.2965,0.2395,FILLER_171_1324,_34560_:other logic;_33952_:other logic;_26776_:other logic;rebuffer11455:other logic;u_cassette1\/apply_pulse$_DFFE_PN0P_:register;load_slew2646:other logic;clkbuf_5_14__f_core_clk:clock buffer;load_slew1390:other logic,2,15.0,1,653.940,630.180,660.180,219.360,680.640,15,630.180,13.26,2/2/2/2/2,42.00,12.51,12.51,660.180,16.74,2/2/2/2/2,42.00,12.76,12.76,11.26,,0.0006,0.5254,0.0100,0.0001,0.5359,0.0000
evr_partition,VDD,9,219.840,215.460,0.5160,0.3050,0.2110,FILLER_54_441,u_hit_buffer0\/u_sram\/u_macro_1174:memory-adjacent logic;_17774_:memory-adjacent logic;load_slew1364:memory-adjacent logic;load_slew2046:memory-adjacent logic;_17776_:other logic;rebuffer3461:other logic;load_slew1366:other logic;_17701_:other logic;hold11366:other logic;_17700_:other logic;_17503_:other logic;hold11267:other logic;load_slew1930:other logic;_24156_:other logic;scan_enable_buffer_0_42:other logic,0,15.0,0,215.460,219.360,240.180,219.360,680.640,15,,,,,,,240.180,20.34,2/2/2/2/2,42.00,11.62,11.62,7.66,,,,,-0.0000,0.4880,0.0280
evr_partition,VDD,10,231.840,328.860,0.5040,0.3240,0.1800,FILLER_84_463,hold11283:other logic;clkbuf_leaf_38_core_clk:clock buffer;hold11282:other logic;_31551_:other logic;_31541_:other logic;_31543_:other logic;_31550_:other logic;_31544_:other logic;hold11243:memory-adjacent logic;u_hit_buffer0\/u_sram\/u_macro_1211:memory-adjacent logic;u_hit_buffer0\/u_sram\/u_macro_1212:memory-adjacent logic,1,15.0,1,328.860,219.360,240.180,219.360,680.640,15,,,,,,,240.180,8.34,2/2/2/2/2,42.00,11.97,11.97,6.34,,,,,0.0003,0.5027,0.0010
