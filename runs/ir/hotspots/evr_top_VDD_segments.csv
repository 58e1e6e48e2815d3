# release 1.1 sign-off build: evr_top VDD from build/evr_top/final.def, build/signoff/evr_top/ir/VDD.voltage.csv, build/signoff/evr_top/ir/VDD.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.1 sign-off build' --ir build/signoff/evr_top/ir --rail VDD --level evr_top --memory-margin 15 --csv runs/ir/hotspots/evr_top_VDD.csv --segments-csv runs/ir/hotspots/evr_top_VDD_segments.csv --rst runs/ir/hotspots/evr_top_VDD.rst
rail_y_um,west_x_um,east_x_um,length_um,stack_at_west,stack_at_east,clock_buffers,worst_drop_mv,buffers
1326.780,3665.360,3725.360,60.00,1,1,4,3.1250,clkbuf_0_jtag_tck;clkbuf_leaf_10_jtag_tck;clkbuf_leaf_3_jtag_tck;clkbuf_leaf_7_jtag_tck
1251.180,1385.360,1445.360,60.00,1,1,3,5.2080,clkbuf_11_6__f_core_clk;clkbuf_leaf_205_core_clk;clkbuf_leaf_207_core_clk
1213.380,725.360,785.360,60.00,1,1,3,4.9810,clkbuf_12_0__f_core_clk;clkbuf_leaf_667_core_clk;clkbuf_leaf_669_core_clk
1205.820,3005.360,3065.360,60.00,1,1,3,4.6460,clkbuf_11_43__f_core_clk;clkbuf_leaf_426_core_clk;clkbuf_leaf_428_core_clk
1243.620,3005.360,3065.360,60.00,1,1,3,4.4550,clkbuf_10_34_0_core_clk;clkbuf_leaf_406_core_clk;clkbuf_leaf_408_core_clk
1591.380,1265.360,1325.360,60.00,1,1,3,4.4010,clkbuf_11_4__f_core_clk;clkbuf_leaf_196_core_clk;clkbuf_leaf_197_core_clk
1583.820,845.360,905.360,60.00,1,1,3,4.0480,clkbuf_leaf_319_core_clk;clkbuf_leaf_320_core_clk;clkbuf_leaf_322_core_clk
1568.700,425.360,485.360,60.00,1,1,3,3.8600,clkbuf_11_21__f_core_clk;clkbuf_leaf_290_core_clk;clkbuf_leaf_291_core_clk
1485.540,3425.360,3485.360,60.00,1,1,3,3.6380,clkbuf_leaf_628_core_clk;clkbuf_leaf_629_core_clk;clkbuf_leaf_630_core_clk
1372.140,3305.360,3365.360,60.00,1,1,3,3.5730,clkbuf_11_58__f_core_clk;clkbuf_leaf_516_core_clk;clkbuf_leaf_520_core_clk
1515.780,3425.360,3485.360,60.00,1,1,3,3.5440,clkbuf_8_6_0_core_clk;clkbuf_leaf_631_core_clk;clkbuf_leaf_632_core_clk
1515.780,3545.360,3605.360,60.00,1,1,3,3.4330,clkbuf_11_77__f_core_clk;clkbuf_leaf_643_core_clk;clkbuf_leaf_645_core_clk
1500.660,3665.360,3725.360,60.00,1,1,3,3.3570,clkbuf_2_2__f_net605;clkbuf_leaf_10_net605;clkbuf_leaf_8_net605
1621.620,3425.360,3485.360,60.00,1,1,3,3.2300,clkbuf_11_71__f_core_clk;clkbuf_leaf_599_core_clk;clkbuf_leaf_601_core_clk
1228.500,1145.360,1205.360,60.00,1,1,2,5.4420,clkbuf_11_33__f_core_clk;clkbuf_2_0__f_core_clk
1281.420,1925.360,1985.360,60.00,1,1,2,5.2170,clkbuf_9_1_0_core_clk;clkbuf_leaf_270_core_clk
1228.500,1325.360,1385.360,60.00,1,1,2,5.1750,clkbuf_11_35__f_core_clk;clkbuf_leaf_379_core_clk
1243.620,2405.360,2465.360,60.00,1,1,2,5.0290,clkbuf_10_15__f_core_clk;clkbuf_leaf_82_core_clk
1190.700,2525.360,2585.360,60.00,1,1,2,5.0160,clkbuf_leaf_122_core_clk;clkbuf_leaf_132_core_clk
1432.620,725.360,753.120,27.76,1,0,2,5.0050,clkbuf_7_3_0_core_clk;clkbuf_leaf_327_core_clk
1273.860,2225.360,2285.360,60.00,1,1,2,4.9800,clkbuf_10_10__f_core_clk;clkbuf_9_2_0_core_clk
1273.860,1445.360,1505.360,60.00,1,1,2,4.9780,clkbuf_leaf_209_core_clk;clkbuf_leaf_227_core_clk
1258.740,1565.360,1625.360,60.00,1,1,2,4.9760,clkbuf_11_11__f_core_clk;clkbuf_leaf_237_core_clk
1205.820,1085.360,1145.360,60.00,1,1,2,4.9530,clkbuf_leaf_356_core_clk;clkbuf_leaf_360_core_clk
1273.860,2285.360,2345.360,60.00,1,1,2,4.9430,clkbuf_2_1__f_core_clk;clkbuf_leaf_69_core_clk
1228.500,2525.360,2585.360,60.00,1,1,2,4.9180,clkbuf_10_23__f_core_clk;clkbuf_leaf_133_core_clk
1213.380,2225.360,2285.360,60.00,1,1,2,4.8780,clkbuf_10_11__f_core_clk;clkbuf_leaf_54_core_clk
1228.500,1865.360,1925.360,60.00,1,1,2,4.8760,clkbuf_leaf_19_core_clk;clkbuf_leaf_21_core_clk
1198.260,905.360,965.360,60.00,1,1,2,4.8180,clkbuf_7_2_0_core_clk;clkbuf_8_3_0_core_clk
1205.820,2165.360,2225.360,60.00,1,1,2,4.8010,clkbuf_10_9__f_core_clk;clkbuf_leaf_45_core_clk
1205.820,2105.360,2165.360,60.00,1,1,2,4.7930,clkbuf_leaf_31_core_clk;clkbuf_leaf_34_core_clk
1175.580,2045.360,2105.360,60.00,1,1,2,4.7910,clkbuf_leaf_24_core_clk;clkbuf_leaf_25_core_clk
1266.300,2165.360,2225.360,60.00,1,1,2,4.7690,clkbuf_leaf_36_core_clk;clkbuf_leaf_48_core_clk
1220.940,785.360,845.360,60.00,1,1,2,4.7660,clkbuf_12_1__f_core_clk;clkbuf_leaf_676_core_clk
1258.740,2225.360,2285.360,60.00,1,1,2,4.7350,clkbuf_leaf_49_core_clk;clkbuf_leaf_56_core_clk
1266.300,2525.360,2585.360,60.00,1,1,2,4.7250,clkbuf_leaf_131_core_clk;clkbuf_leaf_134_core_clk
1198.260,2705.360,2765.360,60.00,1,1,2,4.6930,clkbuf_leaf_145_core_clk;clkbuf_leaf_148_core_clk
1205.820,2945.360,3005.360,60.00,1,1,2,4.6900,clkbuf_11_44__f_core_clk;clkbuf_leaf_433_core_clk
1183.140,845.360,905.360,60.00,1,1,2,4.6890,clkbuf_leaf_682_core_clk;clkbuf_leaf_684_core_clk
1213.380,2765.360,2825.360,60.00,1,1,2,4.6720,clkbuf_leaf_144_core_clk;clkbuf_leaf_161_core_clk
1258.740,2645.360,2705.360,60.00,1,1,2,4.6650,clkbuf_leaf_137_core_clk;clkbuf_leaf_140_core_clk
1213.380,2825.360,2885.360,60.00,1,1,2,4.6560,clkbuf_leaf_154_core_clk;clkbuf_leaf_155_core_clk
1266.300,2765.360,2825.360,60.00,1,1,2,4.6460,clkbuf_leaf_159_core_clk;clkbuf_leaf_166_core_clk
1205.820,3125.360,3185.360,60.00,1,1,2,4.6060,clkbuf_11_42__f_core_clk;clkbuf_leaf_422_core_clk
1258.740,2705.360,2765.360,60.00,1,1,2,4.5600,clkbuf_10_27__f_core_clk;clkbuf_leaf_157_core_clk
1175.580,2765.360,2825.360,60.00,1,1,2,4.5460,clkbuf_leaf_142_core_clk;clkbuf_leaf_152_core_clk
1160.460,1985.360,2045.360,60.00,1,1,2,4.5150,clkbuf_6_1_0_core_clk;clkbuf_8_1_0_core_clk
1583.820,1085.360,1145.360,60.00,1,1,2,4.5030,clkbuf_leaf_175_core_clk;clkbuf_leaf_177_core_clk
1583.820,1145.360,1205.360,60.00,1,1,2,4.5020,clkbuf_6_3_0_core_clk;clkbuf_leaf_179_core_clk
1583.820,1205.360,1265.360,60.00,1,1,2,4.4530,clkbuf_leaf_193_core_clk;clkbuf_leaf_195_core_clk
1243.620,3245.360,3305.360,60.00,1,1,2,4.4430,clkbuf_leaf_548_core_clk;clkbuf_leaf_551_core_clk
1243.620,3365.360,3425.360,60.00,1,1,2,4.4260,clkbuf_11_64__f_core_clk;clkbuf_leaf_558_core_clk
1591.380,1505.360,1565.360,60.00,1,1,2,4.4080,clkbuf_leaf_213_core_clk;clkbuf_leaf_233_core_clk
1591.380,1625.360,1685.360,60.00,1,1,2,4.4070,clkbuf_leaf_242_core_clk;clkbuf_leaf_247_core_clk
1183.140,2945.360,3005.360,60.00,1,1,2,4.4070,clkbuf_leaf_424_core_clk;clkbuf_leaf_432_core_clk
1553.580,1745.360,1805.360,60.00,1,1,2,4.3560,clkbuf_leaf_256_core_clk;clkbuf_leaf_257_core_clk
1553.580,1805.360,1865.360,60.00,1,1,2,4.3500,clkbuf_10_3__f_core_clk;clkbuf_leaf_259_core_clk
1598.940,1685.360,1745.360,60.00,1,1,2,4.3210,clkbuf_leaf_249_core_clk;clkbuf_leaf_251_core_clk
1190.700,3185.360,3245.360,60.00,1,1,2,4.2360,clkbuf_leaf_414_core_clk;clkbuf_leaf_416_core_clk
1598.940,1325.360,1385.360,60.00,1,1,2,4.2330,clkbuf_leaf_188_core_clk;clkbuf_leaf_191_core_clk
1561.140,1685.360,1745.360,60.00,1,1,2,4.2240,clkbuf_leaf_248_core_clk;clkbuf_leaf_252_core_clk
1561.140,1805.360,1865.360,60.00,1,1,2,4.2040,clkbuf_11_14__f_core_clk;clkbuf_leaf_261_core_clk
1251.180,3485.360,3545.360,60.00,1,1,2,4.1400,clkbuf_leaf_580_core_clk;clkbuf_leaf_583_core_clk
1576.260,1025.360,1085.360,60.00,1,1,2,4.1020,clkbuf_11_2__f_core_clk;clkbuf_leaf_185_core_clk
1583.820,965.360,1025.360,60.00,1,1,2,4.1000,clkbuf_leaf_333_core_clk;clkbuf_leaf_335_core_clk
1220.940,3245.360,3305.360,60.00,1,1,2,4.0850,clkbuf_leaf_415_core_clk;clkbuf_leaf_546_core_clk
1296.540,3245.360,3305.360,60.00,1,1,2,4.0510,clkbuf_leaf_463_core_clk;clkbuf_leaf_552_core_clk
1568.700,1325.360,1385.360,60.00,1,1,2,4.0480,clkbuf_11_3__f_core_clk;clkbuf_leaf_198_core_clk
1568.700,1085.360,1145.360,60.00,1,1,2,4.0410,clkbuf_11_1__f_core_clk;clkbuf_leaf_187_core_clk
1546.020,1565.360,1625.360,60.00,1,1,2,4.0390,clkbuf_leaf_228_core_clk;clkbuf_leaf_231_core_clk
1568.700,1385.360,1445.360,60.00,1,1,2,4.0350,clkbuf_11_0__f_core_clk;clkbuf_leaf_174_core_clk
1349.460,3005.360,3065.360,60.00,1,1,2,4.0240,clkbuf_leaf_456_core_clk;clkbuf_leaf_457_core_clk
1568.700,1565.360,1625.360,60.00,1,1,2,4.0170,clkbuf_11_10__f_core_clk;clkbuf_leaf_229_core_clk
1546.020,965.360,1025.360,60.00,1,1,2,3.9960,clkbuf_leaf_332_core_clk;clkbuf_leaf_334_core_clk
1319.220,3005.360,3065.360,60.00,1,1,2,3.9640,clkbuf_leaf_399_core_clk;clkbuf_leaf_409_core_clk
1508.220,1458.650,1490.300,31.65,1,1,2,3.9620,clkbuf_7_0_0_core_clk;clkbuf_8_0_0_core_clk
1576.260,605.360,665.360,60.00,1,1,2,3.9570,clkbuf_11_24__f_core_clk;clkbuf_leaf_306_core_clk
1576.260,545.360,605.360,60.00,1,1,2,3.9350,clkbuf_11_23__f_core_clk;clkbuf_leaf_299_core_clk
1546.020,2285.360,2345.360,60.00,1,1,2,3.9010,clkbuf_leaf_100_core_clk;clkbuf_leaf_101_core_clk
1546.020,2405.360,2465.360,60.00,1,1,2,3.8900,clkbuf_leaf_107_core_clk;clkbuf_leaf_112_core_clk
1341.900,3305.360,3365.360,60.00,1,1,2,3.8860,clkbuf_leaf_521_core_clk;clkbuf_leaf_562_core_clk
1341.900,3365.360,3425.360,60.00,1,1,2,3.8840,clkbuf_leaf_563_core_clk;clkbuf_leaf_564_core_clk
1546.020,2465.360,2525.360,60.00,1,1,2,3.8790,clkbuf_leaf_113_core_clk;clkbuf_leaf_115_core_clk
1379.700,3425.360,3485.360,60.00,1,1,2,3.8780,clkbuf_10_38_0_core_clk;clkbuf_leaf_529_core_clk
1334.340,3365.360,3425.360,60.00,1,1,2,3.8590,clkbuf_11_65__f_core_clk;clkbuf_leaf_561_core_clk
1568.700,485.360,545.360,60.00,1,1,2,3.8530,clkbuf_11_22__f_core_clk;clkbuf_leaf_295_core_clk
1583.820,1925.360,1985.360,60.00,1,1,2,3.8500,clkbuf_leaf_266_core_clk;clkbuf_leaf_267_core_clk
1228.500,3485.360,3545.360,60.00,1,1,2,3.7310,clkbuf_leaf_581_core_clk;clkbuf_leaf_584_core_clk
1530.900,545.360,605.360,60.00,1,1,2,3.7130,clkbuf_leaf_300_core_clk;clkbuf_leaf_302_core_clk
1447.740,3305.360,3365.360,60.00,1,1,2,3.7030,clkbuf_leaf_528_core_clk;clkbuf_leaf_538_core_clk
1402.380,3185.360,3245.360,60.00,1,1,2,3.7020,clkbuf_leaf_453_core_clk;clkbuf_leaf_522_core_clk
1546.020,605.360,665.360,60.00,1,1,2,3.6910,clkbuf_leaf_305_core_clk;clkbuf_leaf_308_core_clk
1462.860,3125.360,3185.360,60.00,1,1,2,3.6740,clkbuf_leaf_440_core_clk;clkbuf_leaf_447_core_clk
1546.020,485.360,545.360,60.00,1,1,2,3.6660,clkbuf_leaf_294_core_clk;clkbuf_leaf_297_core_clk
1455.300,3425.360,3485.360,60.00,1,1,2,3.6390,clkbuf_5_1_0_core_clk;clkbuf_leaf_535_core_clk
1455.300,3545.360,3605.360,60.00,1,1,2,3.6360,clkbuf_leaf_654_core_clk;clkbuf_leaf_656_core_clk
1440.180,3605.360,3665.360,60.00,1,1,2,3.6250,clkbuf_7_4__f_core_clk;clkbuf_leaf_5_core_clk
1455.300,3605.360,3665.360,60.00,1,1,2,3.6080,clkbuf_leaf_4_core_clk;clkbuf_leaf_658_core_clk
1409.940,3545.360,3605.360,60.00,1,1,2,3.6050,clkbuf_leaf_589_core_clk;clkbuf_leaf_591_core_clk
1523.340,3365.360,3425.360,60.00,1,1,2,3.5890,clkbuf_9_8_0_core_clk;clkbuf_leaf_593_core_clk
1455.300,3665.360,3725.360,60.00,1,1,2,3.5660,clkbuf_leaf_12_net605;clkbuf_leaf_9_net605
1508.220,3305.360,3365.360,60.00,1,1,2,3.5620,clkbuf_2_0__f_net605;clkbuf_leaf_4_net605
1485.540,3545.360,3605.360,60.00,1,1,2,3.5560,clkbuf_11_79__f_core_clk;clkbuf_leaf_657_core_clk
1583.820,2165.360,2225.360,60.00,1,1,2,3.5360,clkbuf_leaf_88_core_clk;clkbuf_leaf_90_core_clk
1485.540,3245.360,3305.360,60.00,1,1,2,3.5270,clkbuf_leaf_1_net605;clkbuf_leaf_527_core_clk
1447.740,3605.360,3665.360,60.00,1,1,2,3.5270,u_axi_clock_div\/u_clock_buffer;u_axi_clock_mux\/u_clock_mux
1553.580,3365.360,3425.360,60.00,1,1,2,3.5230,clkbuf_leaf_544_core_clk;clkbuf_leaf_596_core_clk
1568.700,2045.360,2105.360,60.00,1,1,2,3.5200,clkbuf_10_8__f_core_clk;clkbuf_leaf_38_core_clk
1372.140,3125.360,3185.360,60.00,1,1,2,3.5060,clkbuf_leaf_460_core_clk;clkbuf_leaf_462_core_clk
1553.580,3425.360,3485.360,60.00,1,1,2,3.4960,clkbuf_leaf_592_core_clk;clkbuf_leaf_594_core_clk
1591.380,605.360,665.360,60.00,1,1,2,3.4830,clkbuf_leaf_307_core_clk;clkbuf_leaf_309_core_clk
1553.580,3545.360,3605.360,60.00,1,1,2,3.4330,clkbuf_leaf_644_core_clk;clkbuf_leaf_662_core_clk
1485.540,3605.360,3665.360,60.00,1,1,2,3.4300,clkbuf_leaf_665_core_clk;clkbuf_leaf_7_net605
1591.380,3305.360,3365.360,60.00,1,1,2,3.4190,clkbuf_10_36_0_core_clk;clkbuf_leaf_488_core_clk
1523.340,3185.360,3245.360,60.00,1,1,2,3.4150,clkbuf_leaf_476_core_clk;clkbuf_leaf_480_core_clk
1553.580,3125.360,3185.360,60.00,1,1,2,3.4050,clkbuf_leaf_437_core_clk;clkbuf_leaf_475_core_clk
1591.380,3245.360,3305.360,60.00,1,1,2,3.3840,clkbuf_11_53__f_core_clk;clkbuf_leaf_485_core_clk
1523.340,3605.360,3665.360,60.00,1,1,2,3.3840,clkbuf_leaf_663_core_clk;clkbuf_leaf_664_core_clk
1583.820,3425.360,3485.360,60.00,1,1,2,3.3440,clkbuf_11_70__f_core_clk;clkbuf_leaf_600_core_clk
1583.820,3545.360,3605.360,60.00,1,1,2,3.3210,clkbuf_leaf_634_core_clk;clkbuf_leaf_639_core_clk
1530.900,3065.360,3125.360,60.00,1,1,2,3.2580,clkbuf_11_45__f_core_clk;clkbuf_leaf_436_core_clk
1621.620,3485.360,3545.360,60.00,1,1,2,3.2340,clkbuf_leaf_603_core_clk;clkbuf_leaf_605_core_clk
1546.020,3185.360,3245.360,60.00,1,1,2,3.2180,clkbuf_11_52__f_core_clk;clkbuf_leaf_479_core_clk
1319.220,3665.360,3725.360,60.00,1,1,2,3.1380,clkbuf_1_1__f_jtag_tck;clkbuf_leaf_5_jtag_tck
1296.540,3605.360,3665.360,60.00,1,1,2,3.1330,clkbuf_leaf_0_jtag_tck;clkbuf_leaf_2_jtag_tck
1311.660,3725.360,3747.060,21.70,1,1,2,3.0860,_44495_;clkbuf_leaf_9_jtag_tck
1606.500,3605.360,3665.360,60.00,1,1,2,3.0750,clkbuf_11_78__f_core_clk;clkbuf_leaf_651_core_clk
1636.740,3305.360,3365.360,60.00,1,1,2,3.0160,clkbuf_leaf_490_core_clk;clkbuf_leaf_492_core_clk
1651.860,3485.360,3545.360,60.00,1,1,2,2.9990,clkbuf_leaf_602_core_clk;clkbuf_leaf_633_core_clk
1674.540,3245.360,3305.360,60.00,1,1,2,2.9390,clkbuf_leaf_503_core_clk;clkbuf_leaf_504_core_clk
1651.860,3005.360,3065.360,60.00,1,1,2,2.9330,clkbuf_11_38__f_core_clk;clkbuf_leaf_392_core_clk
1719.900,3425.360,3485.360,60.00,1,1,2,2.8170,clkbuf_11_74__f_core_clk;clkbuf_leaf_620_core_clk
1682.100,3305.360,3365.360,60.00,1,1,2,2.8090,clkbuf_leaf_508_core_clk;clkbuf_leaf_511_core_clk
1614.060,3065.360,3125.360,60.00,1,1,2,2.8080,clkbuf_11_55__f_core_clk;clkbuf_leaf_498_core_clk
1689.660,3245.360,3305.360,60.00,1,1,2,2.7680,clkbuf_11_56__f_core_clk;clkbuf_leaf_506_core_clk
1682.100,3065.360,3125.360,60.00,1,1,2,2.7070,clkbuf_leaf_390_core_clk;clkbuf_leaf_500_core_clk
1742.580,3305.360,3365.360,60.00,1,1,2,2.3960,clkbuf_leaf_512_core_clk;clkbuf_leaf_612_core_clk
