# release 1.2 sign-off build: evr_partition VDD from build/evr_partition/final.def, build/signoff/evr_partition/ir/VDD.voltage.csv, build/signoff/evr_partition/ir/VDD.current.csv; made by scripts/ir_hotspots.py report --def build/evr_partition/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build' --ir build/signoff/evr_partition/ir --rail VDD --level evr_partition --memory-margin 25 --csv runs/ir/hotspots/release_1.2/evr_partition_VDD.csv --segments-csv runs/ir/hotspots/release_1.2/evr_partition_VDD_segments.csv --rst runs/ir/hotspots/release_1.2/evr_partition_VDD.rst
rail_y_um,west_x_um,east_x_um,length_um,stack_at_west,stack_at_east,clock_buffers,worst_drop_mv,buffers
343.980,570.180,600.180,30.00,1,1,3,0.2080,clkbuf_6_2__f_core_clk;u_cassette1\/g_entry\[0\].u_entry\/u_data_gate\/u_clock_gate;u_cassette1\/g_entry\[4\].u_entry\/u_data_gate\/u_clock_gate
933.660,120.180,150.180,30.00,1,1,3,0.0680,clkbuf_0__00134_;u_cassette0\/g_entry\[1\].u_entry\/u_start_gate\/u_clock_gate;u_cassette0\/g_entry\[5\].u_entry\/u_start_gate\/u_clock_gate
1069.740,480.180,510.180,30.00,1,1,2,0.3640,clkbuf_0__00180_;u_cassette1\/u_horizon_gate\/u_clock_gate
1069.740,390.180,420.180,30.00,1,1,2,0.3280,clkbuf_leaf_97_core_clk;clkbuf_leaf_9__00181_
34.020,600.180,630.180,30.00,1,1,2,0.3270,clkbuf_leaf_133_core_clk;clkbuf_leaf_134_core_clk
812.700,690.180,720.180,30.00,1,1,2,0.2940,clkbuf_leaf_17_core_clk;u_cassette1\/g_entry\[4\].u_entry\/u_control_gate\/u_clock_gate
291.060,240.180,270.180,30.00,1,1,2,0.2880,clkbuf_leaf_2__00154_;u_hit_buffer0\/u_second_gate\/u_clock_gate
389.340,219.360,240.180,20.82,0,1,2,0.2830,clkbuf_leaf_0__00154_;memory_clock_delay_18689
812.700,660.180,690.180,30.00,1,1,2,0.2710,clkbuf_leaf_16_core_clk;u_cassette1\/g_entry\[3\].u_entry\/u_control_gate\/u_clock_gate
351.540,240.180,270.180,30.00,1,1,2,0.2600,clkbuf_leaf_8_core_clk;u_hit_buffer0\/u_head_gate\/u_clock_gate
873.180,750.180,780.180,30.00,1,1,2,0.2570,clkbuf_leaf_2__00172_;clkbuf_leaf_3__00169_
1031.940,330.180,360.180,30.00,1,1,2,0.2490,clkbuf_2_0__f__00133_;clkbuf_leaf_92_core_clk
601.020,240.180,270.180,30.00,1,1,2,0.2220,clkbuf_leaf_89_core_clk;u_cassette0\/u_word_gate\/u_clock_gate
865.620,630.180,660.180,30.00,1,1,2,0.2190,clkbuf_leaf_0__00172_;clkbuf_leaf_126_core_clk
480.060,540.180,570.180,30.00,1,1,2,0.2030,clkbuf_2_0__f__00166_;clkbuf_leaf_1__00163_
321.300,360.180,390.180,30.00,1,1,2,0.2000,clkbuf_0__00144_;u_cassette0\/g_entry\[1\].u_entry\/u_data_gate\/u_clock_gate
510.300,390.180,420.180,30.00,1,1,2,0.1970,clkbuf_leaf_9__00141_;clkbuf_leaf_9__00143_
933.660,510.180,540.180,30.00,1,1,2,0.1940,clkbuf_2_0__f__00159_;clkbuf_5_13__f_core_clk
873.180,450.180,480.180,30.00,1,1,2,0.1940,clkbuf_leaf_0__00158_;clkbuf_leaf_108_core_clk
313.740,360.180,390.180,30.00,1,1,2,0.1820,clkbuf_2_1__f__00143_;u_cassette0\/g_entry\[3\].u_entry\/u_data_gate\/u_clock_gate
910.980,120.180,150.180,30.00,1,1,2,0.1720,clkbuf_leaf_12_core_clk;u_cassette0\/g_entry\[2\].u_entry\/u_start_gate\/u_clock_gate
313.740,600.180,630.180,30.00,1,1,2,0.1590,clkbuf_leaf_11__00165_;clkbuf_leaf_5__00162_
306.180,360.180,390.180,30.00,1,1,2,0.1490,clkbuf_0__00142_;u_cassette0\/g_entry\[0\].u_entry\/u_data_gate\/u_clock_gate
865.620,330.180,360.180,30.00,1,1,2,0.1470,clkbuf_leaf_79_core_clk;u_cassette0\/u_offer_gate\/u_clock_gate
835.380,810.180,840.180,30.00,1,1,2,0.1370,clkbuf_leaf_6__00174_;u_cassette1\/g_entry\[4\].u_entry\/u_tof_gate\/u_clock_gate
706.860,240.180,270.180,30.00,1,1,2,0.1370,u_cassette0\/g_entry\[1\].u_entry\/u_tof_gate\/u_clock_gate;u_cassette0\/g_entry\[5\].u_entry\/u_tof_gate\/u_clock_gate
359.100,540.180,570.180,30.00,1,1,2,0.1330,clkbuf_0__00162_;clkbuf_0__00163_
359.100,570.180,600.180,30.00,1,1,2,0.1310,u_cassette1\/g_entry\[2\].u_entry\/u_data_gate\/u_clock_gate;u_cassette1\/g_entry\[3\].u_entry\/u_data_gate\/u_clock_gate
336.420,360.180,390.180,30.00,1,1,2,0.1300,clkbuf_0__00141_;u_cassette0\/g_entry\[5\].u_entry\/u_data_gate\/u_clock_gate
366.660,570.180,600.180,30.00,1,1,2,0.1280,clkbuf_0__00164_;clkbuf_2_1__f__00162_
336.420,540.180,570.180,30.00,1,1,2,0.1250,clkbuf_2_2__f__00163_;clkbuf_2_2__f__00164_
336.420,510.180,540.180,30.00,1,1,2,0.1210,clkbuf_leaf_4__00166_;clkbuf_leaf_8__00161_
578.340,660.180,680.640,20.46,1,0,2,0.1180,clkbuf_leaf_14_core_clk;u_hit_buffer1\/u_second_gate\/u_clock_gate
570.780,540.180,570.180,30.00,1,1,2,0.1120,clkbuf_leaf_101_core_clk;clkbuf_leaf_3__00161_
1031.940,90.180,120.180,30.00,1,1,2,0.1110,clkbuf_leaf_3__00134_;clkbuf_leaf_4__00139_
343.980,420.180,450.180,30.00,1,1,2,0.1110,clkbuf_leaf_6__00144_;clkbuf_leaf_6__00145_
412.020,360.180,390.180,30.00,1,1,2,0.1100,clkbuf_2_1__f__00144_;clkbuf_leaf_8__00144_
918.540,120.180,150.180,30.00,1,1,2,0.1050,clkbuf_0__00135_;u_cassette0\/g_entry\[0\].u_entry\/u_start_gate\/u_clock_gate
1077.300,450.180,480.180,30.00,1,1,2,0.1050,clkbuf_leaf_10__00153_;clkbuf_leaf_2__00183_
1016.820,540.180,570.180,30.00,1,1,2,0.1010,clkbuf_leaf_1__00158_;clkbuf_leaf_2__00155_
835.380,720.180,750.180,30.00,1,1,2,0.0990,clkbuf_leaf_2__00167_;clkbuf_leaf_2__00168_
389.340,600.180,630.180,30.00,1,1,2,0.0970,clkbuf_leaf_7__00166_;memory_clock_delay_28690
963.900,720.180,750.180,30.00,1,1,2,0.0890,clkbuf_0__00155_;u_cassette1\/g_entry\[2\].u_entry\/u_start_gate\/u_clock_gate
1092.420,630.180,660.180,30.00,1,1,2,0.0890,clkbuf_2_1__f__00183_;clkbuf_leaf_6__00183_
918.540,150.180,180.180,30.00,1,1,2,0.0870,clkbuf_0__00138_;u_cassette0\/g_entry\[3\].u_entry\/u_start_gate\/u_clock_gate
457.380,600.180,630.180,30.00,1,1,2,0.0850,clkbuf_leaf_0__00166_;clkbuf_leaf_2__00165_
1092.420,90.180,120.180,30.00,1,1,2,0.0820,clkbuf_2_0__f__00181_;clkbuf_leaf_2__00181_
351.540,570.180,600.180,30.00,1,1,2,0.0760,clkbuf_0__00161_;u_cassette1\/g_entry\[5\].u_entry\/u_data_gate\/u_clock_gate
986.580,720.180,750.180,30.00,1,1,2,0.0560,clkbuf_leaf_22_core_clk;u_cassette1\/g_entry\[0\].u_entry\/u_start_gate\/u_clock_gate
926.100,120.180,150.180,30.00,1,1,2,0.0490,clkbuf_0__00136_;clkbuf_leaf_13_core_clk
971.460,660.180,690.180,30.00,1,1,2,0.0320,clkbuf_0__00159_;u_cassette1\/g_entry\[5\].u_entry\/u_start_gate\/u_clock_gate
971.460,690.180,720.180,30.00,1,1,2,0.0290,clkbuf_leaf_3__00159_;u_cassette1\/g_entry\[1\].u_entry\/u_start_gate\/u_clock_gate
858.060,90.180,120.180,30.00,1,1,2,0.0280,clkbuf_leaf_3__00135_;clkbuf_leaf_3__00139_
979.020,720.180,750.180,30.00,1,1,2,0.0200,clkbuf_leaf_4__00160_;u_cassette1\/g_entry\[3\].u_entry\/u_start_gate\/u_clock_gate
1016.820,90.180,120.180,30.00,1,1,2,0.0160,clkbuf_leaf_3__00138_;clkbuf_leaf_4__00137_
