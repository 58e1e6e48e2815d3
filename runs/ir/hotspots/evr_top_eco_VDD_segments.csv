# release 1.1 sign-off build: evr_top_eco VDD from build/evr_top_eco/final.def, build/signoff/evr_top_eco/ir/VDD.voltage.csv, build/signoff/evr_top_eco/ir/VDD.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top_eco/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.1 sign-off build' --ir build/signoff/evr_top_eco/ir --rail VDD --level evr_top_eco --memory-margin 15 --csv runs/ir/hotspots/evr_top_eco_VDD.csv --segments-csv runs/ir/hotspots/evr_top_eco_VDD_segments.csv --rst runs/ir/hotspots/evr_top_eco_VDD.rst
rail_y_um,west_x_um,east_x_um,length_um,stack_at_west,stack_at_east,clock_buffers,worst_drop_mv,buffers
1326.780,3665.360,3725.360,60.00,1,1,4,3.0090,clkbuf_0_jtag_tck;clkbuf_leaf_10_jtag_tck;clkbuf_leaf_3_jtag_tck;clkbuf_leaf_7_jtag_tck
1251.180,1385.360,1445.360,60.00,1,1,3,5.0210,clkbuf_11_6__f_core_clk;clkbuf_leaf_205_core_clk;clkbuf_leaf_207_core_clk
1213.380,725.360,785.360,60.00,1,1,3,4.8040,clkbuf_12_0__f_core_clk;clkbuf_leaf_667_core_clk;clkbuf_leaf_669_core_clk
1205.820,3005.360,3065.360,60.00,1,1,3,4.5020,clkbuf_11_43__f_core_clk;clkbuf_leaf_426_core_clk;clkbuf_leaf_428_core_clk
1591.380,1265.360,1325.360,60.00,1,1,3,4.3220,clkbuf_11_4__f_core_clk;clkbuf_leaf_196_core_clk;clkbuf_leaf_197_core_clk
1243.620,3005.360,3065.360,60.00,1,1,3,4.3180,clkbuf_10_34_0_core_clk;clkbuf_leaf_406_core_clk;clkbuf_leaf_408_core_clk
1583.820,845.360,905.360,60.00,1,1,3,3.9690,clkbuf_leaf_319_core_clk;clkbuf_leaf_320_core_clk;clkbuf_leaf_322_core_clk
1568.700,425.360,485.360,60.00,1,1,3,3.7800,clkbuf_11_21__f_core_clk;clkbuf_leaf_290_core_clk;clkbuf_leaf_291_core_clk
1485.540,3425.360,3485.360,60.00,1,1,3,3.5400,clkbuf_leaf_628_core_clk;clkbuf_leaf_629_core_clk;clkbuf_leaf_630_core_clk
1372.140,3305.360,3365.360,60.00,1,1,3,3.4670,clkbuf_11_58__f_core_clk;clkbuf_leaf_516_core_clk;clkbuf_leaf_520_core_clk
1515.780,3425.360,3485.360,60.00,1,1,3,3.4550,clkbuf_8_6_0_core_clk;clkbuf_leaf_631_core_clk;clkbuf_leaf_632_core_clk
1515.780,3545.360,3605.360,60.00,1,1,3,3.3420,clkbuf_11_77__f_core_clk;clkbuf_leaf_643_core_clk;clkbuf_leaf_645_core_clk
1500.660,3665.360,3725.360,60.00,1,1,3,3.2590,clkbuf_2_2__f_net605;clkbuf_leaf_10_net605;clkbuf_leaf_8_net605
1621.620,3425.360,3485.360,60.00,1,1,3,3.1490,clkbuf_11_71__f_core_clk;clkbuf_leaf_599_core_clk;clkbuf_leaf_601_core_clk
1228.500,1145.360,1205.360,60.00,1,1,2,5.2590,clkbuf_11_33__f_core_clk;clkbuf_2_0__f_core_clk
1281.420,1925.360,1985.360,60.00,1,1,2,5.0330,clkbuf_9_1_0_core_clk;clkbuf_leaf_270_core_clk
1228.500,1325.360,1385.360,60.00,1,1,2,4.9870,clkbuf_11_35__f_core_clk;clkbuf_leaf_379_core_clk
1432.620,725.360,753.120,27.76,1,0,2,4.8880,clkbuf_7_3_0_core_clk;clkbuf_leaf_327_core_clk
1243.620,2405.360,2465.360,60.00,1,1,2,4.8590,clkbuf_10_15__f_core_clk;clkbuf_leaf_82_core_clk
1190.700,2525.360,2585.360,60.00,1,1,2,4.8460,clkbuf_leaf_122_core_clk;clkbuf_leaf_132_core_clk
1273.860,2225.360,2285.360,60.00,1,1,2,4.8070,clkbuf_10_10__f_core_clk;clkbuf_9_2_0_core_clk
1273.860,1445.360,1505.360,60.00,1,1,2,4.7900,clkbuf_leaf_209_core_clk;clkbuf_leaf_227_core_clk
1258.740,1565.360,1625.360,60.00,1,1,2,4.7860,clkbuf_11_11__f_core_clk;clkbuf_leaf_237_core_clk
1273.860,2285.360,2345.360,60.00,1,1,2,4.7710,clkbuf_2_1__f_core_clk;clkbuf_leaf_69_core_clk
1205.820,1085.360,1145.360,60.00,1,1,2,4.7710,clkbuf_leaf_356_core_clk;clkbuf_leaf_360_core_clk
1228.500,2525.360,2585.360,60.00,1,1,2,4.7510,clkbuf_10_23__f_core_clk;clkbuf_leaf_133_core_clk
1213.380,2225.360,2285.360,60.00,1,1,2,4.7050,clkbuf_10_11__f_core_clk;clkbuf_leaf_54_core_clk
1228.500,1865.360,1925.360,60.00,1,1,2,4.6820,clkbuf_leaf_19_core_clk;clkbuf_leaf_21_core_clk
1198.260,905.360,965.360,60.00,1,1,2,4.6390,clkbuf_7_2_0_core_clk;clkbuf_8_3_0_core_clk
1205.820,2165.360,2225.360,60.00,1,1,2,4.6240,clkbuf_10_9__f_core_clk;clkbuf_leaf_45_core_clk
1205.820,2105.360,2165.360,60.00,1,1,2,4.6160,clkbuf_leaf_31_core_clk;clkbuf_leaf_34_core_clk
1175.580,2045.360,2105.360,60.00,1,1,2,4.6060,clkbuf_leaf_24_core_clk;clkbuf_leaf_25_core_clk
1266.300,2165.360,2225.360,60.00,1,1,2,4.5970,clkbuf_leaf_36_core_clk;clkbuf_leaf_48_core_clk
1220.940,785.360,845.360,60.00,1,1,2,4.5900,clkbuf_12_1__f_core_clk;clkbuf_leaf_676_core_clk
1258.740,2225.360,2285.360,60.00,1,1,2,4.5630,clkbuf_leaf_49_core_clk;clkbuf_leaf_56_core_clk
1266.300,2525.360,2585.360,60.00,1,1,2,4.5580,clkbuf_leaf_131_core_clk;clkbuf_leaf_134_core_clk
1205.820,2945.360,3005.360,60.00,1,1,2,4.5390,clkbuf_11_44__f_core_clk;clkbuf_leaf_433_core_clk
1198.260,2705.360,2765.360,60.00,1,1,2,4.5260,clkbuf_leaf_145_core_clk;clkbuf_leaf_148_core_clk
1213.380,2765.360,2825.360,60.00,1,1,2,4.5160,clkbuf_leaf_144_core_clk;clkbuf_leaf_161_core_clk
1183.140,845.360,905.360,60.00,1,1,2,4.5110,clkbuf_leaf_682_core_clk;clkbuf_leaf_684_core_clk
1213.380,2825.360,2885.360,60.00,1,1,2,4.5010,clkbuf_leaf_154_core_clk;clkbuf_leaf_155_core_clk
1258.740,2645.360,2705.360,60.00,1,1,2,4.4990,clkbuf_leaf_137_core_clk;clkbuf_leaf_140_core_clk
1266.300,2765.360,2825.360,60.00,1,1,2,4.4900,clkbuf_leaf_159_core_clk;clkbuf_leaf_166_core_clk
1205.820,3125.360,3185.360,60.00,1,1,2,4.4640,clkbuf_11_42__f_core_clk;clkbuf_leaf_422_core_clk
1583.820,1085.360,1145.360,60.00,1,1,2,4.4240,clkbuf_leaf_175_core_clk;clkbuf_leaf_177_core_clk
1583.820,1145.360,1205.360,60.00,1,1,2,4.4230,clkbuf_6_3_0_core_clk;clkbuf_leaf_179_core_clk
1258.740,2705.360,2765.360,60.00,1,1,2,4.3970,clkbuf_10_27__f_core_clk;clkbuf_leaf_157_core_clk
1175.580,2765.360,2825.360,60.00,1,1,2,4.3860,clkbuf_leaf_142_core_clk;clkbuf_leaf_152_core_clk
1583.820,1205.360,1265.360,60.00,1,1,2,4.3740,clkbuf_leaf_193_core_clk;clkbuf_leaf_195_core_clk
1591.380,1505.360,1565.360,60.00,1,1,2,4.3290,clkbuf_leaf_213_core_clk;clkbuf_leaf_233_core_clk
1160.460,1985.360,2045.360,60.00,1,1,2,4.3280,clkbuf_6_1_0_core_clk;clkbuf_8_1_0_core_clk
1591.380,1625.360,1685.360,60.00,1,1,2,4.3280,clkbuf_leaf_242_core_clk;clkbuf_leaf_247_core_clk
1243.620,3245.360,3305.360,60.00,1,1,2,4.3190,clkbuf_leaf_548_core_clk;clkbuf_leaf_551_core_clk
1243.620,3365.360,3425.360,60.00,1,1,2,4.3030,clkbuf_11_64__f_core_clk;clkbuf_leaf_558_core_clk
1553.580,1745.360,1805.360,60.00,1,1,2,4.2760,clkbuf_leaf_256_core_clk;clkbuf_leaf_257_core_clk
1553.580,1805.360,1865.360,60.00,1,1,2,4.2710,clkbuf_10_3__f_core_clk;clkbuf_leaf_259_core_clk
1183.140,2945.360,3005.360,60.00,1,1,2,4.2540,clkbuf_leaf_424_core_clk;clkbuf_leaf_432_core_clk
1598.940,1685.360,1745.360,60.00,1,1,2,4.2420,clkbuf_leaf_249_core_clk;clkbuf_leaf_251_core_clk
1598.940,1325.360,1385.360,60.00,1,1,2,4.1540,clkbuf_leaf_188_core_clk;clkbuf_leaf_191_core_clk
1561.140,1685.360,1745.360,60.00,1,1,2,4.1450,clkbuf_leaf_248_core_clk;clkbuf_leaf_252_core_clk
1561.140,1805.360,1865.360,60.00,1,1,2,4.1250,clkbuf_11_14__f_core_clk;clkbuf_leaf_261_core_clk
1190.700,3185.360,3245.360,60.00,1,1,2,4.0980,clkbuf_leaf_414_core_clk;clkbuf_leaf_416_core_clk
1576.260,1025.360,1085.360,60.00,1,1,2,4.0230,clkbuf_11_2__f_core_clk;clkbuf_leaf_185_core_clk
1583.820,965.360,1025.360,60.00,1,1,2,4.0220,clkbuf_leaf_333_core_clk;clkbuf_leaf_335_core_clk
1251.180,3485.360,3545.360,60.00,1,1,2,4.0180,clkbuf_leaf_580_core_clk;clkbuf_leaf_583_core_clk
1568.700,1325.360,1385.360,60.00,1,1,2,3.9690,clkbuf_11_3__f_core_clk;clkbuf_leaf_198_core_clk
1568.700,1085.360,1145.360,60.00,1,1,2,3.9620,clkbuf_11_1__f_core_clk;clkbuf_leaf_187_core_clk
1546.020,1565.360,1625.360,60.00,1,1,2,3.9600,clkbuf_leaf_228_core_clk;clkbuf_leaf_231_core_clk
1568.700,1385.360,1445.360,60.00,1,1,2,3.9570,clkbuf_11_0__f_core_clk;clkbuf_leaf_174_core_clk
1220.940,3245.360,3305.360,60.00,1,1,2,3.9560,clkbuf_leaf_415_core_clk;clkbuf_leaf_546_core_clk
1568.700,1565.360,1625.360,60.00,1,1,2,3.9370,clkbuf_11_10__f_core_clk;clkbuf_leaf_229_core_clk
1296.540,3245.360,3305.360,60.00,1,1,2,3.9350,clkbuf_leaf_463_core_clk;clkbuf_leaf_552_core_clk
1546.020,965.360,1025.360,60.00,1,1,2,3.9170,clkbuf_leaf_332_core_clk;clkbuf_leaf_334_core_clk
1349.460,3005.360,3065.360,60.00,1,1,2,3.9070,clkbuf_leaf_456_core_clk;clkbuf_leaf_457_core_clk
1576.260,605.360,665.360,60.00,1,1,2,3.8780,clkbuf_11_24__f_core_clk;clkbuf_leaf_306_core_clk
1576.260,545.360,605.360,60.00,1,1,2,3.8560,clkbuf_11_23__f_core_clk;clkbuf_leaf_299_core_clk
1319.220,3005.360,3065.360,60.00,1,1,2,3.8460,clkbuf_leaf_399_core_clk;clkbuf_leaf_409_core_clk
1508.220,1458.650,1490.300,31.65,1,1,2,3.8450,clkbuf_7_0_0_core_clk;clkbuf_8_0_0_core_clk
1546.020,2285.360,2345.360,60.00,1,1,2,3.8200,clkbuf_leaf_100_core_clk;clkbuf_leaf_101_core_clk
1546.020,2405.360,2465.360,60.00,1,1,2,3.8080,clkbuf_leaf_107_core_clk;clkbuf_leaf_112_core_clk
1546.020,2465.360,2525.360,60.00,1,1,2,3.7980,clkbuf_leaf_113_core_clk;clkbuf_leaf_115_core_clk
1568.700,485.360,545.360,60.00,1,1,2,3.7730,clkbuf_11_22__f_core_clk;clkbuf_leaf_295_core_clk
1379.700,3425.360,3485.360,60.00,1,1,2,3.7720,clkbuf_10_38_0_core_clk;clkbuf_leaf_529_core_clk
1341.900,3305.360,3365.360,60.00,1,1,2,3.7720,clkbuf_leaf_521_core_clk;clkbuf_leaf_562_core_clk
1583.820,1925.360,1985.360,60.00,1,1,2,3.7710,clkbuf_leaf_266_core_clk;clkbuf_leaf_267_core_clk
1341.900,3365.360,3425.360,60.00,1,1,2,3.7700,clkbuf_leaf_563_core_clk;clkbuf_leaf_564_core_clk
1334.340,3365.360,3425.360,60.00,1,1,2,3.7450,clkbuf_11_65__f_core_clk;clkbuf_leaf_561_core_clk
1530.900,545.360,605.360,60.00,1,1,2,3.6320,clkbuf_leaf_300_core_clk;clkbuf_leaf_302_core_clk
1546.020,605.360,665.360,60.00,1,1,2,3.6110,clkbuf_leaf_305_core_clk;clkbuf_leaf_308_core_clk
1228.500,3485.360,3545.360,60.00,1,1,2,3.6090,clkbuf_leaf_581_core_clk;clkbuf_leaf_584_core_clk
1447.740,3305.360,3365.360,60.00,1,1,2,3.6040,clkbuf_leaf_528_core_clk;clkbuf_leaf_538_core_clk
1402.380,3185.360,3245.360,60.00,1,1,2,3.5940,clkbuf_leaf_453_core_clk;clkbuf_leaf_522_core_clk
1546.020,485.360,545.360,60.00,1,1,2,3.5860,clkbuf_leaf_294_core_clk;clkbuf_leaf_297_core_clk
1462.860,3125.360,3185.360,60.00,1,1,2,3.5750,clkbuf_leaf_440_core_clk;clkbuf_leaf_447_core_clk
1455.300,3425.360,3485.360,60.00,1,1,2,3.5400,clkbuf_5_1_0_core_clk;clkbuf_leaf_535_core_clk
1455.300,3545.360,3605.360,60.00,1,1,2,3.5370,clkbuf_leaf_654_core_clk;clkbuf_leaf_656_core_clk
1440.180,3605.360,3665.360,60.00,1,1,2,3.5250,clkbuf_7_4__f_core_clk;clkbuf_leaf_5_core_clk
1455.300,3605.360,3665.360,60.00,1,1,2,3.5090,clkbuf_leaf_4_core_clk;clkbuf_leaf_658_core_clk
1523.340,3365.360,3425.360,60.00,1,1,2,3.4990,clkbuf_9_8_0_core_clk;clkbuf_leaf_593_core_clk
1409.940,3545.360,3605.360,60.00,1,1,2,3.4990,clkbuf_leaf_589_core_clk;clkbuf_leaf_591_core_clk
1508.220,3305.360,3365.360,60.00,1,1,2,3.4660,clkbuf_2_0__f_net605;clkbuf_leaf_4_net605
1455.300,3665.360,3725.360,60.00,1,1,2,3.4660,clkbuf_leaf_12_net605;clkbuf_leaf_9_net605
1485.540,3545.360,3605.360,60.00,1,1,2,3.4570,clkbuf_11_79__f_core_clk;clkbuf_leaf_657_core_clk
1583.820,2165.360,2225.360,60.00,1,1,2,3.4570,clkbuf_leaf_88_core_clk;clkbuf_leaf_90_core_clk
1568.700,2045.360,2105.360,60.00,1,1,2,3.4410,clkbuf_10_8__f_core_clk;clkbuf_leaf_38_core_clk
1553.580,3365.360,3425.360,60.00,1,1,2,3.4340,clkbuf_leaf_544_core_clk;clkbuf_leaf_596_core_clk
1485.540,3245.360,3305.360,60.00,1,1,2,3.4280,clkbuf_leaf_1_net605;clkbuf_leaf_527_core_clk
1447.740,3605.360,3665.360,60.00,1,1,2,3.4280,u_axi_clock_div\/u_clock_buffer;u_axi_clock_mux\/u_clock_mux
1553.580,3425.360,3485.360,60.00,1,1,2,3.4070,clkbuf_leaf_592_core_clk;clkbuf_leaf_594_core_clk
1591.380,605.360,665.360,60.00,1,1,2,3.4060,clkbuf_leaf_307_core_clk;clkbuf_leaf_309_core_clk
1372.140,3125.360,3185.360,60.00,1,1,2,3.3970,clkbuf_leaf_460_core_clk;clkbuf_leaf_462_core_clk
1553.580,3545.360,3605.360,60.00,1,1,2,3.3420,clkbuf_leaf_644_core_clk;clkbuf_leaf_662_core_clk
1591.380,3305.360,3365.360,60.00,1,1,2,3.3400,clkbuf_10_36_0_core_clk;clkbuf_leaf_488_core_clk
1485.540,3605.360,3665.360,60.00,1,1,2,3.3320,clkbuf_leaf_665_core_clk;clkbuf_leaf_7_net605
1523.340,3185.360,3245.360,60.00,1,1,2,3.3270,clkbuf_leaf_476_core_clk;clkbuf_leaf_480_core_clk
1553.580,3125.360,3185.360,60.00,1,1,2,3.3170,clkbuf_leaf_437_core_clk;clkbuf_leaf_475_core_clk
1591.380,3245.360,3305.360,60.00,1,1,2,3.3050,clkbuf_11_53__f_core_clk;clkbuf_leaf_485_core_clk
1523.340,3605.360,3665.360,60.00,1,1,2,3.2930,clkbuf_leaf_663_core_clk;clkbuf_leaf_664_core_clk
1583.820,3425.360,3485.360,60.00,1,1,2,3.2570,clkbuf_11_70__f_core_clk;clkbuf_leaf_600_core_clk
1583.820,3545.360,3605.360,60.00,1,1,2,3.2330,clkbuf_leaf_634_core_clk;clkbuf_leaf_639_core_clk
1530.900,3065.360,3125.360,60.00,1,1,2,3.1700,clkbuf_11_45__f_core_clk;clkbuf_leaf_436_core_clk
1621.620,3485.360,3545.360,60.00,1,1,2,3.1520,clkbuf_leaf_603_core_clk;clkbuf_leaf_605_core_clk
1546.020,3185.360,3245.360,60.00,1,1,2,3.1300,clkbuf_11_52__f_core_clk;clkbuf_leaf_479_core_clk
1319.220,3665.360,3725.360,60.00,1,1,2,3.0210,clkbuf_1_1__f_jtag_tck;clkbuf_leaf_5_jtag_tck
1296.540,3605.360,3665.360,60.00,1,1,2,3.0160,clkbuf_leaf_0_jtag_tck;clkbuf_leaf_2_jtag_tck
1606.500,3605.360,3665.360,60.00,1,1,2,2.9920,clkbuf_11_78__f_core_clk;clkbuf_leaf_651_core_clk
1311.660,3725.360,3747.060,21.70,1,1,2,2.9690,_44495_;clkbuf_leaf_9_jtag_tck
1636.740,3305.360,3365.360,60.00,1,1,2,2.9360,clkbuf_leaf_490_core_clk;clkbuf_leaf_492_core_clk
1651.860,3485.360,3545.360,60.00,1,1,2,2.9190,clkbuf_leaf_602_core_clk;clkbuf_leaf_633_core_clk
1674.540,3245.360,3305.360,60.00,1,1,2,2.8680,clkbuf_leaf_503_core_clk;clkbuf_leaf_504_core_clk
1651.860,3005.360,3065.360,60.00,1,1,2,2.8600,clkbuf_11_38__f_core_clk;clkbuf_leaf_392_core_clk
1719.900,3425.360,3485.360,60.00,1,1,2,2.7460,clkbuf_11_74__f_core_clk;clkbuf_leaf_620_core_clk
1682.100,3305.360,3365.360,60.00,1,1,2,2.7380,clkbuf_leaf_508_core_clk;clkbuf_leaf_511_core_clk
1614.060,3065.360,3125.360,60.00,1,1,2,2.7320,clkbuf_11_55__f_core_clk;clkbuf_leaf_498_core_clk
1689.660,3245.360,3305.360,60.00,1,1,2,2.6990,clkbuf_11_56__f_core_clk;clkbuf_leaf_506_core_clk
1682.100,3065.360,3125.360,60.00,1,1,2,2.6410,clkbuf_leaf_390_core_clk;clkbuf_leaf_500_core_clk
1742.580,3305.360,3365.360,60.00,1,1,2,2.3340,clkbuf_leaf_512_core_clk;clkbuf_leaf_612_core_clk
