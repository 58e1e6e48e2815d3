# release 1.2 sign-off build: evr_top_eco VDD from build/evr_top_eco/final.def, build/signoff/evr_top_eco/ir/VDD.voltage.csv, build/signoff/evr_top_eco/ir/VDD.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top_eco/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build' --ir build/signoff/evr_top_eco/ir --rail VDD --level evr_top_eco --memory-margin 15 --csv runs/ir/hotspots/release_1.2/evr_top_eco_VDD.csv --segments-csv runs/ir/hotspots/release_1.2/evr_top_eco_VDD_segments.csv --rst runs/ir/hotspots/release_1.2/evr_top_eco_VDD.rst
rail_y_um,west_x_um,east_x_um,length_um,stack_at_west,stack_at_east,clock_buffers,worst_drop_mv,buffers
1183.140,2225.360,2285.360,60.00,1,1,3,3.5300,clkbuf_leaf_327_core_clk;clkbuf_leaf_329_core_clk;clkbuf_leaf_330_core_clk
1432.620,3605.360,3665.360,60.00,1,1,3,2.7860,clkbuf_10_144__f_core_clk;clkbuf_leaf_656_core_clk;u_axi_clock_mux\/u_clock_mux
1319.220,3665.360,3725.360,60.00,1,1,3,2.5730,clkbuf_2_1_0_jtag_tck;clkbuf_3_3__f_jtag_tck;clkbuf_leaf_7_jtag_tck
1175.580,1265.360,1325.360,60.00,1,1,2,3.8830,clkbuf_2_0__f_core_clk;clkbuf_leaf_170_core_clk
1251.180,1085.360,1145.360,60.00,1,1,2,3.7240,clkbuf_leaf_155_core_clk;clkbuf_leaf_158_core_clk
1251.180,1445.360,1505.360,60.00,1,1,2,3.7030,clkbuf_10_40__f_core_clk;clkbuf_leaf_196_core_clk
1236.060,845.360,905.360,60.00,1,1,2,3.6610,clkbuf_leaf_70_core_clk;clkbuf_leaf_72_core_clk
1281.420,965.360,1025.360,60.00,1,1,2,3.6580,clkbuf_leaf_100_core_clk;clkbuf_leaf_106_core_clk
1213.380,725.360,785.360,60.00,1,1,2,3.5350,clkbuf_leaf_56_core_clk;clkbuf_leaf_59_core_clk
1243.620,2045.360,2105.360,60.00,1,1,2,3.4910,clkbuf_10_60__f_core_clk;clkbuf_leaf_272_core_clk
1183.140,2405.360,2465.360,60.00,1,1,2,3.4130,clkbuf_leaf_347_core_clk;clkbuf_leaf_348_core_clk
1220.940,2525.360,2585.360,60.00,1,1,2,3.4080,clkbuf_10_83__f_core_clk;clkbuf_leaf_377_core_clk
1228.500,2525.360,2585.360,60.00,1,1,2,3.4020,clkbuf_leaf_376_core_clk;clkbuf_leaf_381_core_clk
1530.900,1565.360,1625.360,60.00,1,1,2,3.1900,clkbuf_8_3_0_core_clk;clkbuf_leaf_212_core_clk
1591.380,1205.360,1265.360,60.00,1,1,2,3.1890,clkbuf_leaf_132_core_clk;clkbuf_leaf_134_core_clk
1591.380,1505.360,1565.360,60.00,1,1,2,3.1840,clkbuf_leaf_210_core_clk;clkbuf_leaf_213_core_clk
1591.380,1145.360,1205.360,60.00,1,1,2,3.1780,clkbuf_9_5__f_core_clk;clkbuf_leaf_129_core_clk
1598.940,1265.360,1325.360,60.00,1,1,2,3.1390,clkbuf_leaf_136_core_clk;clkbuf_leaf_141_core_clk
1546.020,1505.360,1565.360,60.00,1,1,2,3.1060,clkbuf_leaf_204_core_clk;clkbuf_leaf_209_core_clk
1568.700,1745.360,1805.360,60.00,1,1,2,3.1020,clkbuf_10_53__f_core_clk;clkbuf_leaf_10_core_clk
1530.900,1085.360,1145.360,60.00,1,1,2,3.0970,clkbuf_7_2_0_core_clk;clkbuf_8_2_0_core_clk
1546.020,1085.360,1145.360,60.00,1,1,2,3.0510,clkbuf_leaf_122_core_clk;clkbuf_leaf_124_core_clk
1606.500,1085.360,1145.360,60.00,1,1,2,3.0370,clkbuf_leaf_126_core_clk;clkbuf_leaf_9_core_clk
1553.580,905.360,965.360,60.00,1,1,2,2.9940,clkbuf_9_4_0_core_clk;clkbuf_leaf_112_core_clk
1251.180,3485.360,3545.360,60.00,1,1,2,2.9490,clkbuf_leaf_679_core_clk;clkbuf_leaf_682_core_clk
1583.820,905.360,965.360,60.00,1,1,2,2.8700,clkbuf_leaf_108_core_clk;clkbuf_leaf_111_core_clk
1364.580,3305.360,3365.360,60.00,1,1,2,2.8470,clkbuf_10_108__f_core_clk;clkbuf_leaf_491_core_clk
1379.700,3425.360,3485.360,60.00,1,1,2,2.8300,clkbuf_leaf_636_core_clk;clkbuf_leaf_643_core_clk
1591.380,485.360,545.360,60.00,1,1,2,2.8200,clkbuf_leaf_37_core_clk;clkbuf_leaf_41_core_clk
1568.700,425.360,485.360,60.00,1,1,2,2.7890,clkbuf_leaf_30_core_clk;clkbuf_leaf_33_core_clk
1591.380,605.360,665.360,60.00,1,1,2,2.7730,clkbuf_leaf_49_core_clk;clkbuf_leaf_50_core_clk
1530.900,485.360,545.360,60.00,1,1,2,2.7720,clkbuf_7_0_0_core_clk;clkbuf_8_0_0_core_clk
1561.140,485.360,545.360,60.00,1,1,2,2.7710,clkbuf_10_5__f_core_clk;clkbuf_leaf_40_core_clk
1546.020,2465.360,2525.360,60.00,1,1,2,2.7070,clkbuf_leaf_325_core_clk;clkbuf_leaf_361_core_clk
1591.380,2465.360,2525.360,60.00,1,1,2,2.7020,clkbuf_leaf_353_core_clk;clkbuf_leaf_355_core_clk
1296.540,3605.360,3665.360,60.00,1,1,2,2.6840,clkbuf_leaf_0_jtag_tck;clkbuf_leaf_4_jtag_tck
1477.980,3125.360,3185.360,60.00,1,1,2,2.6520,clkbuf_leaf_514_core_clk;clkbuf_leaf_516_core_clk
1447.740,3545.360,3605.360,60.00,1,1,2,2.6370,clkbuf_10_142__f_core_clk;clkbuf_leaf_649_core_clk
1530.900,2585.360,2645.360,60.00,1,1,2,2.6130,clkbuf_10_79__f_core_clk;clkbuf_leaf_13_core_clk
1508.220,3545.360,3605.360,60.00,1,1,2,2.5980,clkbuf_leaf_627_core_clk;clkbuf_leaf_653_core_clk
1326.780,3665.360,3725.360,60.00,1,1,2,2.5910,clkbuf_3_5__f_jtag_tck;clkbuf_leaf_5_jtag_tck
1561.140,3545.360,3605.360,60.00,1,1,2,2.5890,clkbuf_10_137__f_core_clk;clkbuf_9_24_0_core_clk
1470.420,3665.360,3725.360,60.00,1,1,2,2.5880,clkbuf_leaf_5_net605;clkbuf_leaf_657_core_clk
1311.660,3665.360,3725.360,60.00,1,1,2,2.5830,clkbuf_3_4__f_jtag_tck;clkbuf_leaf_2_jtag_tck
1500.660,3185.360,3245.360,60.00,1,1,2,2.5750,clkbuf_leaf_511_core_clk;clkbuf_leaf_515_core_clk
1546.020,3305.360,3365.360,60.00,1,1,2,2.4740,clkbuf_7_7_0_core_clk;clkbuf_leaf_546_core_clk
1659.420,3485.360,3545.360,60.00,1,1,2,2.2810,clkbuf_leaf_572_core_clk;clkbuf_leaf_616_core_clk
1689.660,3365.360,3425.360,60.00,1,1,2,2.1740,clkbuf_10_123__f_core_clk;clkbuf_leaf_561_core_clk
1712.340,3365.360,3425.360,60.00,1,1,2,2.1220,clkbuf_leaf_563_core_clk;clkbuf_leaf_597_core_clk
1659.420,3005.360,3065.360,60.00,1,1,2,2.1160,clkbuf_leaf_532_core_clk;clkbuf_leaf_533_core_clk
1765.260,3425.360,3485.360,60.00,1,1,2,1.9320,clkbuf_leaf_583_core_clk;clkbuf_leaf_585_core_clk
1614.060,725.360,753.120,27.76,1,0,2,1.7900,clkbuf_leaf_79_core_clk;clkbuf_leaf_80_core_clk
