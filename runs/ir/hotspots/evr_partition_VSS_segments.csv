# release 1.1 sign-off build: evr_partition VSS from build/evr_partition/final.def, build/signoff/evr_partition/ir/VSS.voltage.csv, build/signoff/evr_partition/ir/VSS.current.csv; made by scripts/ir_hotspots.py report --def build/evr_partition/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.1 sign-off build' --ir build/signoff/evr_partition/ir --rail VSS --level evr_partition --memory-margin 25 --csv runs/ir/hotspots/evr_partition_VSS.csv --segments-csv runs/ir/hotspots/evr_partition_VSS_segments.csv --rst runs/ir/hotspots/evr_partition_VSS.rst
rail_y_um,west_x_um,east_x_um,length_um,stack_at_west,stack_at_east,clock_buffers,worst_drop_mv,buffers
347.760,555.180,585.180,30.00,1,1,6,0.3610,clkbuf_0__00161_;clkbuf_2_2__f__00163_;clkbuf_2_2__f__00164_;clkbuf_3_2_0_core_clk;clkbuf_6_2__f_core_clk;u_cassette1\/g_entry\[4\].u_entry\/u_data_gate\/u_clock_gate
355.320,555.180,585.180,30.00,1,1,5,0.1940,clkbuf_0__00162_;clkbuf_0__00163_;clkbuf_0__00166_;u_cassette1\/g_entry\[2\].u_entry\/u_data_gate\/u_clock_gate;u_cassette1\/g_entry\[5\].u_entry\/u_data_gate\/u_clock_gate
317.520,375.180,405.180,30.00,1,1,4,0.3160,u_cassette0\/g_entry\[1\].u_entry\/u_data_gate\/u_clock_gate;u_cassette0\/g_entry\[2\].u_entry\/u_data_gate\/u_clock_gate;u_cassette0\/g_entry\[3\].u_entry\/u_data_gate\/u_clock_gate;u_cassette0\/g_entry\[4\].u_entry\/u_data_gate\/u_clock_gate
831.600,675.180,705.180,30.00,1,1,4,0.1740,clkbuf_leaf_1__00168_;clkbuf_leaf_1__00171_;clkbuf_leaf_2__00175_;u_cassette1\/g_entry\[5\].u_entry\/u_control_gate\/u_clock_gate
347.760,255.180,285.180,30.00,1,1,3,0.5990,clkbuf_leaf_5__00154_;clkbuf_leaf_8_core_clk;u_hit_buffer0\/u_head_gate\/u_clock_gate
52.920,645.180,675.180,30.00,1,1,3,0.5320,clkbuf_5_6_0_core_clk;clkbuf_6_1__f_core_clk;clkbuf_leaf_139_core_clk
294.840,255.180,285.180,30.00,1,1,3,0.4570,clkbuf_leaf_2__00154_;clkbuf_leaf_3__00173_;clkbuf_leaf_9_core_clk
234.360,615.180,645.180,30.00,1,1,3,0.4430,clkbuf_leaf_11__00162_;clkbuf_leaf_131_core_clk;clkbuf_leaf_7__00164_
211.680,345.180,375.180,30.00,1,1,3,0.3570,clkbuf_2_0__f__00144_;clkbuf_leaf_3__00140_;clkbuf_leaf_4__00141_
332.640,375.180,405.180,30.00,1,1,3,0.3460,clkbuf_0__00141_;clkbuf_0__00143_;clkbuf_0__00145_
816.480,675.180,705.180,30.00,1,1,3,0.3310,clkbuf_0__00168_;clkbuf_leaf_1__00167_;u_cassette1\/g_entry\[3\].u_entry\/u_control_gate\/u_clock_gate
340.200,555.180,585.180,30.00,1,1,3,0.2740,clkbuf_4_4_0_core_clk;clkbuf_5_7_0_core_clk;u_cassette1\/g_entry\[0\].u_entry\/u_data_gate\/u_clock_gate
1013.040,375.180,405.180,30.00,1,1,3,0.2030,clkbuf_4_8_0_core_clk;clkbuf_5_11__f_core_clk;clkbuf_leaf_1__00133_
1073.520,465.180,495.180,30.00,1,1,3,0.1990,clkbuf_leaf_10__00153_;clkbuf_leaf_1__00180_;clkbuf_leaf_2__00183_
929.880,135.180,165.180,30.00,1,1,3,0.1530,clkbuf_leaf_13_core_clk;u_cassette0\/g_entry\[1\].u_entry\/u_start_gate\/u_clock_gate;u_cassette0\/g_entry\[4\].u_entry\/u_start_gate\/u_clock_gate
362.880,555.180,585.180,30.00,1,1,3,0.1440,clkbuf_0__00164_;clkbuf_2_1__f__00162_;u_cassette1\/g_entry\[3\].u_entry\/u_data_gate\/u_clock_gate
325.080,525.180,555.180,30.00,1,1,3,0.1440,clkbuf_leaf_4__00162_;clkbuf_leaf_8__00163_;clkbuf_leaf_8__00164_
612.360,405.180,435.180,30.00,1,1,3,0.1380,clkbuf_leaf_10__00140_;clkbuf_leaf_10__00142_;clkbuf_leaf_10__00143_
982.800,525.180,555.180,30.00,1,1,3,0.0750,clkbuf_leaf_1__00156_;clkbuf_leaf_1__00157_;clkbuf_leaf_1__00159_
1043.280,45.180,75.180,30.00,1,1,3,0.0230,clkbuf_leaf_1__00136_;clkbuf_leaf_2__00138_;clkbuf_leaf_5__00137_
710.640,645.180,675.180,30.00,1,1,2,0.8560,clkbuf_0__00175_;clkbuf_leaf_4_core_clk
1065.960,465.180,495.180,30.00,1,1,2,0.5010,clkbuf_0__00180_;clkbuf_leaf_7__00153_
1065.960,495.180,525.180,30.00,1,1,2,0.5010,clkbuf_leaf_2__00180_;u_cassette1\/u_horizon_gate\/u_clock_gate
211.680,615.180,645.180,30.00,1,1,2,0.4910,clkbuf_5_5_0_core_clk;clkbuf_6_0__f_core_clk
385.560,225.180,255.180,30.00,1,1,2,0.4760,clkbuf_leaf_0__00154_;memory_clock_delay_18689
1065.960,375.180,405.180,30.00,1,1,2,0.4640,clkbuf_2_3__f__00181_;clkbuf_leaf_97_core_clk
657.720,645.180,675.180,30.00,1,1,2,0.4600,clkbuf_leaf_116_core_clk;clkbuf_leaf_2__00176_
1065.960,345.180,375.180,30.00,1,1,2,0.4570,clkbuf_leaf_4__00179_;clkbuf_leaf_94_core_clk
1065.960,255.180,285.180,30.00,1,1,2,0.3840,clkbuf_leaf_1__00179_;clkbuf_leaf_3__00133_
786.240,645.180,675.180,30.00,1,1,2,0.3750,clkbuf_0__00169_;clkbuf_leaf_29_core_clk
1050.840,375.180,405.180,30.00,1,1,2,0.3730,clkbuf_leaf_5_core_clk;clkbuf_leaf_8__00181_
317.520,225.180,255.180,30.00,1,1,2,0.3610,clkbuf_0__00173_;clkbuf_leaf_0__00173_
816.480,705.180,735.180,30.00,1,1,2,0.3480,clkbuf_leaf_17_core_clk;u_cassette1\/g_entry\[4\].u_entry\/u_control_gate\/u_clock_gate
347.760,405.180,435.180,30.00,1,1,2,0.3390,clkbuf_leaf_6__00142_;clkbuf_leaf_7__00143_
370.440,555.180,585.180,30.00,1,1,2,0.3340,clkbuf_2_1__f__00166_;u_cassette1\/g_entry\[1\].u_entry\/u_data_gate\/u_clock_gate
219.240,615.180,645.180,30.00,1,1,2,0.3230,clkbuf_leaf_11__00166_;clkbuf_leaf_7__00161_
136.080,375.180,405.180,30.00,1,1,2,0.3170,clkbuf_2_0__f__00143_;clkbuf_leaf_3__00145_
899.640,195.180,225.180,30.00,1,1,2,0.3060,clkbuf_leaf_3_core_clk;clkbuf_leaf_5__00135_
869.400,735.180,765.180,30.00,1,1,2,0.3050,clkbuf_leaf_3__00169_;clkbuf_leaf_3__00175_
612.360,225.180,255.180,30.00,1,1,2,0.3040,clkbuf_0__00152_;clkbuf_leaf_2__00152_
612.360,255.180,285.180,30.00,1,1,2,0.2980,clkbuf_leaf_0__00149_;clkbuf_leaf_10_core_clk
340.200,645.180,675.180,30.00,1,1,2,0.2970,clkbuf_leaf_141_core_clk;clkbuf_leaf_1__00174_
567.000,555.180,585.180,30.00,1,1,2,0.2950,clkbuf_leaf_103_core_clk;clkbuf_leaf_3__00162_
1028.160,15.180,45.180,30.00,1,1,2,0.2890,clkbuf_0_core_clk;clkbuf_leaf_0__00134_
158.760,375.180,405.180,30.00,1,1,2,0.2860,clkbuf_leaf_3__00143_;clkbuf_leaf_51_core_clk
514.080,405.180,435.180,30.00,1,1,2,0.2850,clkbuf_leaf_9__00143_;clkbuf_leaf_9__00144_
158.760,345.180,375.180,30.00,1,1,2,0.2820,clkbuf_2_0__f__00140_;clkbuf_leaf_3__00142_
355.320,345.180,375.180,30.00,1,1,2,0.2800,clkbuf_leaf_7__00142_;clkbuf_leaf_7__00144_
937.440,525.180,555.180,30.00,1,1,2,0.2730,clkbuf_2_0__f__00159_;clkbuf_5_13__f_core_clk
75.600,285.180,315.180,30.00,1,1,2,0.2730,clkbuf_leaf_0__00143_;clkbuf_leaf_0__00144_
514.080,495.180,525.180,30.00,1,1,2,0.2730,clkbuf_leaf_1__00164_;clkbuf_leaf_3__00165_
68.040,405.180,435.180,30.00,1,1,2,0.2700,clkbuf_leaf_1__00141_;clkbuf_leaf_1__00144_
876.960,465.180,495.180,30.00,1,1,2,0.2550,clkbuf_leaf_0__00158_;clkbuf_leaf_108_core_clk
272.160,315.180,345.180,30.00,1,1,2,0.2510,clkbuf_leaf_4__00143_;clkbuf_leaf_5__00142_
604.800,225.180,255.180,30.00,1,1,2,0.2470,clkbuf_leaf_89_core_clk;u_cassette0\/u_word_gate\/u_clock_gate
196.560,555.180,585.180,30.00,1,1,2,0.2420,clkbuf_2_1__f__00163_;clkbuf_2_2__f__00162_
234.360,345.180,375.180,30.00,1,1,2,0.2410,clkbuf_2_0__f__00142_;clkbuf_2_0__f__00145_
899.640,825.180,855.180,30.00,1,1,2,0.2380,clkbuf_leaf_120_core_clk;clkbuf_leaf_7__00155_
143.640,615.180,645.180,30.00,1,1,2,0.2250,clkbuf_leaf_7__00165_;clkbuf_leaf_9__00162_
589.680,645.180,675.180,30.00,1,1,2,0.2160,clkbuf_leaf_0__00175_;clkbuf_leaf_0__00176_
340.200,375.180,405.180,30.00,1,1,2,0.2150,clkbuf_0__00140_;u_cassette0\/g_entry\[5\].u_entry\/u_data_gate\/u_clock_gate
1028.160,105.180,135.180,30.00,1,1,2,0.2150,clkbuf_leaf_3__00134_;clkbuf_leaf_3__00138_
1028.160,75.180,105.180,30.00,1,1,2,0.2150,clkbuf_leaf_4__00137_;clkbuf_leaf_4__00139_
1081.080,315.180,345.180,30.00,1,1,2,0.2020,clkbuf_2_2__f__00181_;clkbuf_leaf_6__00181_
1081.080,255.180,285.180,30.00,1,1,2,0.1990,clkbuf_0__00181_;u_cassette0\/u_record_gate\/u_clock_gate
589.680,495.180,525.180,30.00,1,1,2,0.1940,clkbuf_leaf_3__00164_;clkbuf_leaf_5__00165_
914.760,135.180,165.180,30.00,1,1,2,0.1930,clkbuf_0__00138_;clkbuf_leaf_12_core_clk
393.120,345.180,375.180,30.00,1,1,2,0.1920,clkbuf_2_1__f__00145_;clkbuf_leaf_8__00140_
423.360,375.180,405.180,30.00,1,1,2,0.1920,clkbuf_leaf_8__00142_;clkbuf_leaf_8__00145_
196.560,495.180,525.180,30.00,1,1,2,0.1910,clkbuf_leaf_10__00162_;clkbuf_leaf_8__00165_
990.360,615.180,645.180,30.00,1,1,2,0.1900,clkbuf_0__00183_;u_cassette1\/u_record_gate\/u_clock_gate
914.760,345.180,375.180,30.00,1,1,2,0.1900,clkbuf_leaf_81_core_clk;clkbuf_leaf_9__00133_
975.240,435.180,465.180,30.00,1,1,2,0.1870,clkbuf_0__00177_;clkbuf_leaf_1__00177_
861.840,255.180,285.180,30.00,1,1,2,0.1870,clkbuf_2_2__f__00137_;clkbuf_leaf_6__00137_
309.960,375.180,405.180,30.00,1,1,2,0.1840,clkbuf_0__00142_;u_cassette0\/g_entry\[0\].u_entry\/u_data_gate\/u_clock_gate
468.720,525.180,555.180,30.00,1,1,2,0.1810,clkbuf_leaf_0__00161_;clkbuf_leaf_0__00162_
498.960,555.180,585.180,30.00,1,1,2,0.1780,clkbuf_2_0__f__00163_;clkbuf_2_0__f__00164_
869.400,315.180,345.180,30.00,1,1,2,0.1720,clkbuf_0__00133_;clkbuf_leaf_79_core_clk
249.480,405.180,435.180,30.00,1,1,2,0.1720,clkbuf_leaf_4__00142_;clkbuf_leaf_5__00145_
325.080,375.180,405.180,30.00,1,1,2,0.1690,clkbuf_0__00144_;clkbuf_2_1__f__00143_
143.640,285.180,315.180,30.00,1,1,2,0.1660,clkbuf_leaf_2__00143_;clkbuf_leaf_2__00145_
778.680,675.180,680.640,5.46,1,0,2,0.1620,clkbuf_leaf_0__00167_;clkbuf_leaf_124_core_clk
491.400,405.180,435.180,30.00,1,1,2,0.1600,clkbuf_leaf_9__00140_;clkbuf_leaf_9__00142_
476.280,615.180,645.180,30.00,1,1,2,0.1580,clkbuf_leaf_0__00164_;clkbuf_leaf_1__00161_
997.920,435.180,465.180,30.00,1,1,2,0.1560,clkbuf_leaf_20_core_clk;u_cassette1\/u_last_time_gate\/u_clock_gate
929.880,105.180,135.180,30.00,1,1,2,0.1520,clkbuf_0__00136_;clkbuf_0__00139_
960.120,795.180,825.180,30.00,1,1,2,0.1450,clkbuf_leaf_121_core_clk;clkbuf_leaf_1__00184_
574.560,555.180,585.180,30.00,1,1,2,0.1440,clkbuf_leaf_2__00163_;clkbuf_leaf_3__00161_
929.880,45.180,75.180,30.00,1,1,2,0.1400,clkbuf_2_0__f__00138_;clkbuf_leaf_0__00182_
408.240,345.180,375.180,30.00,1,1,2,0.1370,clkbuf_2_1__f__00144_;clkbuf_leaf_7__00141_
967.680,735.180,765.180,30.00,1,1,2,0.1360,clkbuf_leaf_23_core_clk;clkbuf_leaf_4__00160_
400.680,585.180,615.180,30.00,1,1,2,0.1350,clkbuf_leaf_10__00163_;clkbuf_leaf_11__00164_
967.680,705.180,735.180,30.00,1,1,2,0.1190,clkbuf_0__00155_;u_cassette1\/g_entry\[2\].u_entry\/u_start_gate\/u_clock_gate
1081.080,645.180,675.180,30.00,1,1,2,0.1110,clkbuf_leaf_11__00153_;clkbuf_leaf_3__00160_
854.280,675.180,705.180,30.00,1,1,2,0.1050,clkbuf_leaf_1__00170_;clkbuf_leaf_2__00169_
914.760,855.180,885.180,30.00,1,1,2,0.1000,clkbuf_leaf_6__00156_;clkbuf_leaf_6__00157_
408.240,525.180,555.180,30.00,1,1,2,0.0960,clkbuf_leaf_10__00164_;clkbuf_leaf_6__00162_
635.040,315.180,345.180,30.00,1,1,2,0.0930,clkbuf_leaf_10__00141_;clkbuf_leaf_10__00144_
975.240,675.180,705.180,30.00,1,1,2,0.0840,clkbuf_leaf_3__00159_;u_cassette1\/g_entry\[1\].u_entry\/u_start_gate\/u_clock_gate
975.240,705.180,735.180,30.00,1,1,2,0.0820,clkbuf_0__00157_;clkbuf_leaf_22_core_clk
703.080,225.180,255.180,30.00,1,1,2,0.0800,clkbuf_leaf_1__00189_;u_cassette0\/g_entry\[1\].u_entry\/u_tof_gate\/u_clock_gate
907.200,855.180,885.180,30.00,1,1,2,0.0780,clkbuf_leaf_6__00158_;clkbuf_leaf_7__00160_
627.480,405.180,435.180,30.00,1,1,2,0.0760,clkbuf_leaf_10__00145_;clkbuf_leaf_11__00144_
975.240,825.180,855.180,30.00,1,1,2,0.0660,clkbuf_2_2__f__00159_;clkbuf_leaf_6__00155_
1050.840,825.180,855.180,30.00,1,1,2,0.0630,clkbuf_leaf_4__00156_;clkbuf_leaf_5__00160_
982.800,705.180,735.180,30.00,1,1,2,0.0570,clkbuf_0__00156_;u_cassette1\/g_entry\[3\].u_entry\/u_start_gate\/u_clock_gate
854.280,105.180,135.180,30.00,1,1,2,0.0550,clkbuf_leaf_3__00135_;clkbuf_leaf_3__00136_
975.240,75.180,105.180,30.00,1,1,2,0.0350,clkbuf_leaf_1__00182_;clkbuf_leaf_2__00136_
876.960,15.180,45.180,30.00,1,1,2,0.0260,clkbuf_leaf_0__00139_;clkbuf_leaf_1__00134_
