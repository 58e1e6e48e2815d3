# release 1.2 sign-off build: evr_partition VSS from build/evr_partition/final.def, build/signoff/evr_partition/ir/VSS.voltage.csv, build/signoff/evr_partition/ir/VSS.current.csv; made by scripts/ir_hotspots.py report --def build/evr_partition/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build' --ir build/signoff/evr_partition/ir --rail VSS --level evr_partition --memory-margin 25 --csv runs/ir/hotspots/release_1.2/evr_partition_VSS.csv --segments-csv runs/ir/hotspots/release_1.2/evr_partition_VSS_segments.csv --rst runs/ir/hotspots/release_1.2/evr_partition_VSS.rst
rail_y_um,west_x_um,east_x_um,length_um,stack_at_west,stack_at_east,clock_buffers,worst_drop_mv,buffers
317.520,375.180,405.180,30.00,1,1,5,0.1370,clkbuf_0__00144_;u_cassette0\/g_entry\[1\].u_entry\/u_data_gate\/u_clock_gate;u_cassette0\/g_entry\[2\].u_entry\/u_data_gate\/u_clock_gate;u_cassette0\/g_entry\[3\].u_entry\/u_data_gate\/u_clock_gate;u_cassette0\/g_entry\[4\].u_entry\/u_data_gate\/u_clock_gate
355.320,555.180,585.180,30.00,1,1,4,0.0970,clkbuf_0__00162_;clkbuf_0__00166_;u_cassette1\/g_entry\[2\].u_entry\/u_data_gate\/u_clock_gate;u_cassette1\/g_entry\[5\].u_entry\/u_data_gate\/u_clock_gate
234.360,615.180,645.180,30.00,1,1,3,0.2450,clkbuf_leaf_11__00162_;clkbuf_leaf_131_core_clk;clkbuf_leaf_7__00163_
831.600,675.180,705.180,30.00,1,1,3,0.1070,clkbuf_leaf_1__00167_;clkbuf_leaf_2__00175_;u_cassette1\/g_entry\[5\].u_entry\/u_control_gate\/u_clock_gate
929.880,135.180,165.180,30.00,1,1,3,0.0960,clkbuf_leaf_13_core_clk;u_cassette0\/g_entry\[1\].u_entry\/u_start_gate\/u_clock_gate;u_cassette0\/g_entry\[4\].u_entry\/u_start_gate\/u_clock_gate
385.560,225.180,255.180,30.00,1,1,2,0.4830,clkbuf_leaf_0__00154_;memory_clock_delay_18689
1065.960,465.180,495.180,30.00,1,1,2,0.3930,clkbuf_0__00180_;clkbuf_leaf_7__00153_
1065.960,495.180,525.180,30.00,1,1,2,0.3930,clkbuf_leaf_2__00180_;u_cassette1\/u_horizon_gate\/u_clock_gate
52.920,645.180,675.180,30.00,1,1,2,0.3910,clkbuf_6_1__f_core_clk;clkbuf_leaf_139_core_clk
347.760,255.180,285.180,30.00,1,1,2,0.3330,clkbuf_leaf_8_core_clk;u_hit_buffer0\/u_head_gate\/u_clock_gate
211.680,615.180,645.180,30.00,1,1,2,0.3230,clkbuf_5_5_0_core_clk;clkbuf_6_0__f_core_clk
1065.960,255.180,285.180,30.00,1,1,2,0.2920,clkbuf_leaf_1__00179_;clkbuf_leaf_3__00133_
347.760,345.180,375.180,30.00,1,1,2,0.2780,clkbuf_2_1__f__00140_;clkbuf_leaf_7__00145_
1050.840,375.180,405.180,30.00,1,1,2,0.2480,clkbuf_leaf_5_core_clk;clkbuf_leaf_8__00181_
786.240,645.180,675.180,30.00,1,1,2,0.2470,clkbuf_0__00169_;clkbuf_leaf_29_core_clk
816.480,705.180,735.180,30.00,1,1,2,0.2190,clkbuf_leaf_17_core_clk;u_cassette1\/g_entry\[4\].u_entry\/u_control_gate\/u_clock_gate
816.480,675.180,705.180,30.00,1,1,2,0.2160,clkbuf_0__00168_;u_cassette1\/g_entry\[3\].u_entry\/u_control_gate\/u_clock_gate
589.680,645.180,675.180,30.00,1,1,2,0.2020,clkbuf_leaf_0__00175_;clkbuf_leaf_0__00176_
340.200,555.180,585.180,30.00,1,1,2,0.1850,clkbuf_2_2__f__00163_;u_cassette1\/g_entry\[0\].u_entry\/u_data_gate\/u_clock_gate
219.240,615.180,645.180,30.00,1,1,2,0.1840,clkbuf_leaf_11__00166_;clkbuf_leaf_7__00161_
604.800,225.180,255.180,30.00,1,1,2,0.1840,clkbuf_leaf_89_core_clk;u_cassette0\/u_word_gate\/u_clock_gate
75.600,285.180,315.180,30.00,1,1,2,0.1740,clkbuf_leaf_0__00143_;clkbuf_leaf_0__00144_
309.960,375.180,405.180,30.00,1,1,2,0.1730,clkbuf_0__00142_;u_cassette0\/g_entry\[0\].u_entry\/u_data_gate\/u_clock_gate
158.760,375.180,405.180,30.00,1,1,2,0.1690,clkbuf_leaf_3__00143_;clkbuf_leaf_51_core_clk
370.440,555.180,585.180,30.00,1,1,2,0.1660,clkbuf_0__00164_;u_cassette1\/g_entry\[1\].u_entry\/u_data_gate\/u_clock_gate
997.920,435.180,465.180,30.00,1,1,2,0.1610,clkbuf_leaf_20_core_clk;u_cassette1\/u_last_time_gate\/u_clock_gate
68.040,405.180,435.180,30.00,1,1,2,0.1560,clkbuf_leaf_1__00141_;clkbuf_leaf_1__00144_
158.760,345.180,375.180,30.00,1,1,2,0.1550,clkbuf_2_0__f__00140_;clkbuf_leaf_3__00142_
514.080,495.180,525.180,30.00,1,1,2,0.1540,clkbuf_leaf_1__00164_;clkbuf_leaf_3__00165_
393.120,345.180,375.180,30.00,1,1,2,0.1460,clkbuf_2_1__f__00145_;clkbuf_leaf_8__00140_
498.960,555.180,585.180,30.00,1,1,2,0.1390,clkbuf_2_0__f__00163_;clkbuf_2_0__f__00164_
907.200,135.180,165.180,30.00,1,1,2,0.1380,clkbuf_leaf_12_core_clk;u_cassette0\/g_entry\[2\].u_entry\/u_start_gate\/u_clock_gate
347.760,555.180,585.180,30.00,1,1,2,0.1350,clkbuf_0__00161_;u_cassette1\/g_entry\[4\].u_entry\/u_data_gate\/u_clock_gate
423.360,375.180,405.180,30.00,1,1,2,0.1340,clkbuf_leaf_8__00142_;clkbuf_leaf_8__00145_
990.360,615.180,645.180,30.00,1,1,2,0.1320,clkbuf_0__00183_;u_cassette1\/u_record_gate\/u_clock_gate
869.400,315.180,345.180,30.00,1,1,2,0.1240,clkbuf_0__00133_;clkbuf_leaf_79_core_clk
468.720,525.180,555.180,30.00,1,1,2,0.1220,clkbuf_leaf_0__00161_;clkbuf_leaf_0__00162_
498.960,405.180,435.180,30.00,1,1,2,0.0960,clkbuf_leaf_9__00142_;clkbuf_leaf_9__00144_
1081.080,255.180,285.180,30.00,1,1,2,0.0930,clkbuf_0__00181_;u_cassette0\/u_record_gate\/u_clock_gate
347.760,405.180,435.180,30.00,1,1,2,0.0910,clkbuf_leaf_6__00142_;clkbuf_leaf_7__00143_
362.880,555.180,585.180,30.00,1,1,2,0.0900,clkbuf_0__00163_;u_cassette1\/g_entry\[3\].u_entry\/u_data_gate\/u_clock_gate
340.200,375.180,405.180,30.00,1,1,2,0.0890,clkbuf_0__00140_;u_cassette0\/g_entry\[5\].u_entry\/u_data_gate\/u_clock_gate
612.360,405.180,435.180,30.00,1,1,2,0.0820,clkbuf_leaf_10__00140_;clkbuf_leaf_10__00143_
703.080,225.180,255.180,30.00,1,1,2,0.0820,clkbuf_leaf_1__00189_;u_cassette0\/g_entry\[1\].u_entry\/u_tof_gate\/u_clock_gate
982.800,525.180,555.180,30.00,1,1,2,0.0730,clkbuf_leaf_1__00156_;clkbuf_leaf_1__00157_
771.120,675.180,680.640,5.46,1,0,2,0.0720,clkbuf_leaf_0__00167_;clkbuf_leaf_0__00168_
627.480,315.180,345.180,30.00,1,1,2,0.0690,clkbuf_leaf_10__00144_;clkbuf_leaf_11__00145_
990.360,705.180,735.180,30.00,1,1,2,0.0690,clkbuf_leaf_22_core_clk;u_cassette1\/g_entry\[0\].u_entry\/u_start_gate\/u_clock_gate
408.240,525.180,555.180,30.00,1,1,2,0.0660,clkbuf_leaf_10__00164_;clkbuf_leaf_6__00162_
967.680,705.180,735.180,30.00,1,1,2,0.0650,clkbuf_0__00155_;u_cassette1\/g_entry\[2\].u_entry\/u_start_gate\/u_clock_gate
385.560,585.180,615.180,30.00,1,1,2,0.0640,clkbuf_leaf_11__00164_;clkbuf_leaf_7__00166_
929.880,105.180,135.180,30.00,1,1,2,0.0570,clkbuf_0__00136_;clkbuf_0__00139_
839.160,675.180,705.180,30.00,1,1,2,0.0570,clkbuf_leaf_1__00168_;u_cassette1\/g_entry\[2\].u_entry\/u_control_gate\/u_clock_gate
914.760,855.180,885.180,30.00,1,1,2,0.0430,clkbuf_leaf_6__00156_;clkbuf_leaf_6__00157_
982.800,705.180,735.180,30.00,1,1,2,0.0270,clkbuf_0__00156_;u_cassette1\/g_entry\[3\].u_entry\/u_start_gate\/u_clock_gate
975.240,675.180,705.180,30.00,1,1,2,0.0240,clkbuf_leaf_3__00159_;u_cassette1\/g_entry\[1\].u_entry\/u_start_gate\/u_clock_gate
1043.280,45.180,75.180,30.00,1,1,2,0.0170,clkbuf_leaf_1__00136_;clkbuf_leaf_5__00137_
861.840,105.180,135.180,30.00,1,1,2,0.0170,clkbuf_leaf_3__00136_;clkbuf_leaf_4__00134_
975.240,75.180,105.180,30.00,1,1,2,0.0150,clkbuf_leaf_1__00182_;clkbuf_leaf_2__00136_
