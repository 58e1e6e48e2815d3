# release 1.1 sign-off build: evr_partition VDD from build/evr_partition/final.def, build/signoff/evr_partition/ir/VDD.voltage.csv, build/signoff/evr_partition/ir/VDD.current.csv; made by scripts/ir_hotspots.py report --def build/evr_partition/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.1 sign-off build' --ir build/signoff/evr_partition/ir --rail VDD --level evr_partition --memory-margin 25 --csv runs/ir/hotspots/evr_partition_VDD.csv --segments-csv runs/ir/hotspots/evr_partition_VDD_segments.csv --rst runs/ir/hotspots/evr_partition_VDD.rst
rail_y_um,west_x_um,east_x_um,length_um,stack_at_west,stack_at_east,clock_buffers,worst_drop_mv,buffers
510.300,390.180,420.180,30.00,1,1,4,0.3450,clkbuf_leaf_9__00141_;clkbuf_leaf_9__00143_;clkbuf_leaf_9__00144_;clkbuf_leaf_9__00145_
933.660,120.180,150.180,30.00,1,1,4,0.1680,clkbuf_0__00134_;clkbuf_0__00136_;u_cassette0\/g_entry\[1\].u_entry\/u_start_gate\/u_clock_gate;u_cassette0\/g_entry\[5\].u_entry\/u_start_gate\/u_clock_gate
1069.740,480.180,510.180,30.00,1,1,3,0.3970,clkbuf_0__00180_;clkbuf_leaf_1__00180_;u_cassette1\/u_horizon_gate\/u_clock_gate
343.980,570.180,600.180,30.00,1,1,3,0.3930,clkbuf_6_2__f_core_clk;u_cassette1\/g_entry\[0\].u_entry\/u_data_gate\/u_clock_gate;u_cassette1\/g_entry\[4\].u_entry\/u_data_gate\/u_clock_gate
328.860,360.180,390.180,30.00,1,1,3,0.3450,clkbuf_0__00143_;clkbuf_0__00144_;clkbuf_0__00145_
351.540,570.180,600.180,30.00,1,1,3,0.3450,clkbuf_0__00161_;clkbuf_3_2_0_core_clk;u_cassette1\/g_entry\[5\].u_entry\/u_data_gate\/u_clock_gate
351.540,540.180,570.180,30.00,1,1,3,0.3450,clkbuf_0__00166_;clkbuf_2_2__f__00163_;clkbuf_2_2__f__00164_
291.060,240.180,270.180,30.00,1,1,3,0.3110,clkbuf_leaf_2__00154_;clkbuf_leaf_3__00173_;u_hit_buffer0\/u_second_gate\/u_clock_gate
933.660,510.180,540.180,30.00,1,1,3,0.2990,clkbuf_2_0__f__00159_;clkbuf_4_10_0_core_clk;clkbuf_5_13__f_core_clk
1031.940,90.180,120.180,30.00,1,1,3,0.2340,clkbuf_leaf_3__00134_;clkbuf_leaf_3__00138_;clkbuf_leaf_4__00139_
359.100,540.180,570.180,30.00,1,1,3,0.1850,clkbuf_0__00162_;clkbuf_0__00163_;clkbuf_0__00164_
578.340,540.180,570.180,30.00,1,1,3,0.1770,clkbuf_leaf_2__00163_;clkbuf_leaf_3__00161_;clkbuf_leaf_3__00166_
979.020,540.180,570.180,30.00,1,1,3,0.1030,clkbuf_leaf_1__00157_;clkbuf_leaf_1__00159_;clkbuf_leaf_1__00160_
979.020,660.180,690.180,30.00,1,1,3,0.0780,clkbuf_2_1__f__00159_;clkbuf_2_1__f__00160_;clkbuf_leaf_3__00159_
858.060,90.180,120.180,30.00,1,1,3,0.0520,clkbuf_leaf_3__00135_;clkbuf_leaf_3__00136_;clkbuf_leaf_3__00139_
1031.940,7.680,30.180,22.50,0,1,2,0.7130,clkbuf_0_core_clk;clkbuf_leaf_0__00134_
351.540,240.180,270.180,30.00,1,1,2,0.6380,clkbuf_leaf_8_core_clk;u_hit_buffer0\/u_head_gate\/u_clock_gate
351.540,270.180,300.180,30.00,1,1,2,0.6360,clkbuf_leaf_2_core_clk;clkbuf_leaf_5__00154_
34.020,600.180,630.180,30.00,1,1,2,0.5310,clkbuf_leaf_133_core_clk;clkbuf_leaf_134_core_clk
56.700,630.180,660.180,30.00,1,1,2,0.5120,clkbuf_5_6_0_core_clk;clkbuf_6_1__f_core_clk
351.540,330.180,360.180,30.00,1,1,2,0.5120,clkbuf_leaf_7__00142_;clkbuf_leaf_7__00145_
215.460,240.180,270.180,30.00,1,1,2,0.4920,clkbuf_leaf_32_core_clk;clkbuf_leaf_33_core_clk
389.340,219.360,240.180,20.82,0,1,2,0.4390,clkbuf_leaf_0__00154_;memory_clock_delay_18689
351.540,360.180,390.180,30.00,1,1,2,0.4240,clkbuf_leaf_6__00143_;clkbuf_leaf_7__00144_
230.580,600.180,630.180,30.00,1,1,2,0.3920,clkbuf_leaf_7__00164_;clkbuf_leaf_9__00165_
207.900,540.180,570.180,30.00,1,1,2,0.3660,clkbuf_2_2__f__00166_;clkbuf_leaf_6__00163_
298.620,450.180,480.180,30.00,1,1,2,0.3640,clkbuf_2_0__f_core_clk;clkbuf_leaf_142_core_clk
608.580,240.180,270.180,30.00,1,1,2,0.3630,clkbuf_0__00152_;clkbuf_leaf_10_core_clk
1069.740,390.180,420.180,30.00,1,1,2,0.3630,clkbuf_leaf_97_core_clk;clkbuf_leaf_9__00181_
948.780,210.180,240.180,30.00,1,1,2,0.3480,clkbuf_4_6_0_core_clk;clkbuf_5_9__f_core_clk
366.660,540.180,570.180,30.00,1,1,2,0.3380,clkbuf_2_1__f__00162_;clkbuf_leaf_144_core_clk
162.540,330.180,360.180,30.00,1,1,2,0.3300,clkbuf_2_0__f__00140_;clkbuf_leaf_3__00142_
926.100,90.180,120.180,30.00,1,1,2,0.3250,clkbuf_0__00139_;clkbuf_leaf_72_core_clk
230.580,330.180,360.180,30.00,1,1,2,0.3180,clkbuf_2_0__f__00141_;clkbuf_2_0__f__00145_
192.780,540.180,570.180,30.00,1,1,2,0.3150,clkbuf_2_1__f__00161_;clkbuf_2_1__f__00163_
532.980,570.180,600.180,30.00,1,1,2,0.3120,clkbuf_4_9_0_core_clk;clkbuf_5_12__f_core_clk
139.860,630.180,660.180,30.00,1,1,2,0.3080,clkbuf_4_3_0_core_clk;clkbuf_leaf_7__00165_
71.820,420.180,450.180,30.00,1,1,2,0.3080,clkbuf_leaf_1__00140_;clkbuf_leaf_1__00143_
253.260,270.180,300.180,30.00,1,1,2,0.3000,clkbuf_leaf_4__00152_;clkbuf_leaf_4__00154_
223.020,600.180,630.180,30.00,1,1,2,0.3000,clkbuf_leaf_7__00161_;clkbuf_leaf_7__00163_
336.420,360.180,390.180,30.00,1,1,2,0.2920,clkbuf_0__00141_;u_cassette0\/g_entry\[5\].u_entry\/u_data_gate\/u_clock_gate
124.740,510.180,540.180,30.00,1,1,2,0.2860,clkbuf_leaf_4__00161_;clkbuf_leaf_5__00164_
865.620,630.180,660.180,30.00,1,1,2,0.2810,clkbuf_leaf_0__00172_;clkbuf_leaf_126_core_clk
601.020,240.180,270.180,30.00,1,1,2,0.2780,clkbuf_leaf_89_core_clk;u_cassette0\/u_word_gate\/u_clock_gate
812.700,690.180,720.180,30.00,1,1,2,0.2760,clkbuf_leaf_17_core_clk;u_cassette1\/g_entry\[4\].u_entry\/u_control_gate\/u_clock_gate
336.420,510.180,540.180,30.00,1,1,2,0.2760,clkbuf_leaf_4__00166_;clkbuf_leaf_8__00161_
124.740,600.180,630.180,30.00,1,1,2,0.2540,clkbuf_leaf_4__00164_;clkbuf_leaf_5__00161_
812.700,660.180,690.180,30.00,1,1,2,0.2470,clkbuf_leaf_16_core_clk;u_cassette1\/g_entry\[3\].u_entry\/u_control_gate\/u_clock_gate
139.860,510.180,540.180,30.00,1,1,2,0.2470,clkbuf_leaf_8__00162_;clkbuf_leaf_8__00166_
1031.940,330.180,360.180,30.00,1,1,2,0.2410,clkbuf_2_0__f__00133_;clkbuf_leaf_92_core_clk
820.260,660.180,690.180,30.00,1,1,2,0.2280,clkbuf_leaf_0__00171_;clkbuf_leaf_1__00167_
321.300,360.180,390.180,30.00,1,1,2,0.2200,clkbuf_2_1__f__00143_;u_cassette0\/g_entry\[1\].u_entry\/u_data_gate\/u_clock_gate
343.980,420.180,450.180,30.00,1,1,2,0.2140,clkbuf_leaf_6__00144_;clkbuf_leaf_6__00145_
1001.700,360.180,390.180,30.00,1,1,2,0.2100,clkbuf_leaf_0__00133_;clkbuf_leaf_93_core_clk
1077.300,450.180,480.180,30.00,1,1,2,0.2100,clkbuf_leaf_10__00153_;clkbuf_leaf_2__00183_
389.340,510.180,540.180,30.00,1,1,2,0.2100,clkbuf_leaf_10__00161_;clkbuf_leaf_11__00163_
865.620,330.180,360.180,30.00,1,1,2,0.2080,clkbuf_leaf_79_core_clk;u_cassette0\/u_offer_gate\/u_clock_gate
873.180,450.180,480.180,30.00,1,1,2,0.2070,clkbuf_leaf_0__00158_;clkbuf_leaf_108_core_clk
313.740,600.180,630.180,30.00,1,1,2,0.2060,clkbuf_leaf_11__00165_;clkbuf_leaf_5__00162_
200.340,510.180,540.180,30.00,1,1,2,0.1990,clkbuf_leaf_10__00166_;clkbuf_leaf_8__00165_
1016.820,390.180,420.180,30.00,1,1,2,0.1940,clkbuf_4_8_0_core_clk;clkbuf_leaf_1__00133_
321.300,540.180,570.180,30.00,1,1,2,0.1940,clkbuf_leaf_10__00165_;clkbuf_leaf_8__00163_
449.820,390.180,420.180,30.00,1,1,2,0.1910,clkbuf_leaf_40_core_clk;clkbuf_leaf_6__00133_
389.340,600.180,630.180,30.00,1,1,2,0.1910,clkbuf_leaf_7__00166_;memory_clock_delay_28690
570.780,540.180,570.180,30.00,1,1,2,0.1900,clkbuf_leaf_101_core_clk;clkbuf_leaf_3__00162_
480.060,540.180,570.180,30.00,1,1,2,0.1870,clkbuf_2_0__f__00166_;clkbuf_leaf_1__00163_
850.500,510.180,540.180,30.00,1,1,2,0.1850,clkbuf_2_2__f_core_clk;clkbuf_leaf_0__00160_
359.100,570.180,600.180,30.00,1,1,2,0.1850,u_cassette1\/g_entry\[2\].u_entry\/u_data_gate\/u_clock_gate;u_cassette1\/g_entry\[3\].u_entry\/u_data_gate\/u_clock_gate
910.980,120.180,150.180,30.00,1,1,2,0.1830,clkbuf_leaf_12_core_clk;u_cassette0\/g_entry\[2\].u_entry\/u_start_gate\/u_clock_gate
570.780,660.180,680.640,20.46,1,0,2,0.1810,clkbuf_0__00176_;clkbuf_leaf_14_core_clk
147.420,270.180,300.180,30.00,1,1,2,0.1740,clkbuf_leaf_2__00142_;clkbuf_leaf_2__00145_
419.580,390.180,420.180,30.00,1,1,2,0.1700,clkbuf_leaf_8__00141_;clkbuf_leaf_8__00142_
963.900,720.180,750.180,30.00,1,1,2,0.1630,clkbuf_0__00155_;u_cassette1\/g_entry\[2\].u_entry\/u_start_gate\/u_clock_gate
306.180,360.180,390.180,30.00,1,1,2,0.1610,clkbuf_0__00142_;u_cassette0\/g_entry\[0\].u_entry\/u_data_gate\/u_clock_gate
865.620,510.180,540.180,30.00,1,1,2,0.1590,clkbuf_leaf_0__00157_;clkbuf_leaf_0__00159_
1092.420,630.180,660.180,30.00,1,1,2,0.1560,clkbuf_2_1__f__00183_;clkbuf_leaf_6__00183_
827.820,660.180,690.180,30.00,1,1,2,0.1470,clkbuf_leaf_1__00171_;clkbuf_leaf_2__00175_
1092.420,90.180,120.180,30.00,1,1,2,0.1460,clkbuf_2_0__f__00181_;clkbuf_leaf_2__00181_
608.580,390.180,420.180,30.00,1,1,2,0.1380,clkbuf_leaf_10__00140_;clkbuf_leaf_10__00142_
404.460,510.180,540.180,30.00,1,1,2,0.1310,clkbuf_leaf_10__00164_;clkbuf_leaf_6__00162_
910.980,840.180,870.180,30.00,1,1,2,0.1280,clkbuf_leaf_6__00156_;clkbuf_leaf_6__00158_
457.380,600.180,630.180,30.00,1,1,2,0.1260,clkbuf_leaf_0__00166_;clkbuf_leaf_2__00165_
706.860,240.180,270.180,30.00,1,1,2,0.1150,u_cassette0\/g_entry\[1\].u_entry\/u_tof_gate\/u_clock_gate;u_cassette0\/g_entry\[5\].u_entry\/u_tof_gate\/u_clock_gate
835.380,810.180,840.180,30.00,1,1,2,0.1080,clkbuf_leaf_6__00174_;u_cassette1\/g_entry\[4\].u_entry\/u_tof_gate\/u_clock_gate
835.380,720.180,750.180,30.00,1,1,2,0.1010,clkbuf_leaf_2__00167_;clkbuf_leaf_2__00168_
774.900,660.180,680.640,20.46,1,0,2,0.0940,clkbuf_leaf_0__00167_;clkbuf_leaf_0__00168_
631.260,390.180,420.180,30.00,1,1,2,0.0930,clkbuf_leaf_10__00145_;clkbuf_leaf_11__00141_
956.340,660.180,690.180,30.00,1,1,2,0.0870,clkbuf_0__00160_;clkbuf_leaf_2__00157_
396.900,570.180,600.180,30.00,1,1,2,0.0850,clkbuf_leaf_10__00163_;clkbuf_leaf_11__00164_
971.460,660.180,690.180,30.00,1,1,2,0.0840,clkbuf_0__00159_;u_cassette1\/g_entry\[5\].u_entry\/u_start_gate\/u_clock_gate
979.020,720.180,750.180,30.00,1,1,2,0.0830,clkbuf_leaf_22_core_clk;u_cassette1\/g_entry\[3\].u_entry\/u_start_gate\/u_clock_gate
1069.740,720.180,750.180,30.00,1,1,2,0.0830,clkbuf_leaf_3__00158_;clkbuf_leaf_9__00153_
971.460,720.180,750.180,30.00,1,1,2,0.0780,clkbuf_0__00157_;clkbuf_leaf_4__00160_
918.540,120.180,150.180,30.00,1,1,2,0.0760,clkbuf_0__00135_;u_cassette0\/g_entry\[0\].u_entry\/u_start_gate\/u_clock_gate
1016.820,540.180,570.180,30.00,1,1,2,0.0760,clkbuf_leaf_1__00158_;clkbuf_leaf_2__00155_
850.500,30.180,60.180,30.00,1,1,2,0.0750,clkbuf_leaf_0__00137_;clkbuf_leaf_1__00138_
918.540,150.180,180.180,30.00,1,1,2,0.0700,clkbuf_0__00138_;u_cassette0\/g_entry\[3\].u_entry\/u_start_gate\/u_clock_gate
1047.060,30.180,60.180,30.00,1,1,2,0.0610,clkbuf_leaf_1__00136_;clkbuf_leaf_2__00138_
1047.060,810.180,840.180,30.00,1,1,2,0.0500,clkbuf_leaf_4__00156_;clkbuf_leaf_5__00160_
827.820,300.180,330.180,30.00,1,1,2,0.0440,clkbuf_leaf_6__00134_;clkbuf_leaf_7__00137_
