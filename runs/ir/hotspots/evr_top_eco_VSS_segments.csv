# release 1.1 sign-off build: evr_top_eco VSS from build/evr_top_eco/final.def, build/signoff/evr_top_eco/ir/VSS.voltage.csv, build/signoff/evr_top_eco/ir/VSS.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top_eco/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.1 sign-off build' --ir build/signoff/evr_top_eco/ir --rail VSS --level evr_top_eco --memory-margin 15 --csv runs/ir/hotspots/evr_top_eco_VSS.csv --segments-csv runs/ir/hotspots/evr_top_eco_VSS_segments.csv --rst runs/ir/hotspots/evr_top_eco_VSS.rst
rail_y_um,west_x_um,east_x_um,length_um,stack_at_west,stack_at_east,clock_buffers,worst_drop_mv,buffers
1557.360,1775.360,1835.360,60.00,1,1,4,3.4510,clkbuf_10_3__f_core_clk;clkbuf_11_14__f_core_clk;clkbuf_leaf_256_core_clk;clkbuf_leaf_259_core_clk
1224.720,815.360,875.360,60.00,1,1,3,4.2790,clkbuf_12_1__f_core_clk;clkbuf_leaf_675_core_clk;clkbuf_leaf_676_core_clk
1519.560,3215.360,3275.360,60.00,1,1,3,3.9810,clkbuf_leaf_478_core_clk;clkbuf_leaf_480_core_clk;clkbuf_leaf_481_core_clk
1519.560,3515.360,3575.360,60.00,1,1,3,3.8590,clkbuf_11_77__f_core_clk;clkbuf_leaf_641_core_clk;clkbuf_leaf_643_core_clk
1443.960,3635.360,3695.360,60.00,1,1,3,3.8440,clkbuf_leaf_5_core_clk;u_axi_clock_div\/u_clock_buffer;u_axi_clock_mux\/u_clock_mux
1617.840,3455.360,3515.360,60.00,1,1,3,3.6490,clkbuf_11_71__f_core_clk;clkbuf_leaf_601_core_clk;clkbuf_leaf_603_core_clk
1580.040,1115.360,1175.360,60.00,1,1,3,3.3090,clkbuf_6_3_0_core_clk;clkbuf_leaf_177_core_clk;clkbuf_leaf_179_core_clk
1587.600,1235.360,1295.360,60.00,1,1,3,3.1220,clkbuf_11_4__f_core_clk;clkbuf_leaf_195_core_clk;clkbuf_leaf_197_core_clk
1549.800,1115.360,1175.360,60.00,1,1,3,3.0150,clkbuf_leaf_176_core_clk;clkbuf_leaf_178_core_clk;clkbuf_leaf_180_core_clk
1572.480,2015.360,2075.360,60.00,1,1,3,2.9190,clkbuf_10_8__f_core_clk;clkbuf_leaf_37_core_clk;clkbuf_leaf_38_core_clk
1443.960,740.180,753.120,12.94,1,0,2,5.6610,clkbuf_8_4_0_core_clk;clkbuf_9_6_0_core_clk
1194.480,2735.360,2795.360,60.00,1,1,2,4.9110,clkbuf_leaf_143_core_clk;clkbuf_leaf_145_core_clk
1224.720,1115.360,1175.360,60.00,1,1,2,4.8700,clkbuf_11_32__f_core_clk;clkbuf_2_0__f_core_clk
1224.720,1055.360,1115.360,60.00,1,1,2,4.8680,clkbuf_10_32_0_core_clk;clkbuf_leaf_354_core_clk
1194.480,2495.360,2555.360,60.00,1,1,2,4.8520,clkbuf_leaf_129_core_clk;clkbuf_leaf_132_core_clk
1194.480,2555.360,2615.360,60.00,1,1,2,4.8440,clkbuf_leaf_122_core_clk;clkbuf_leaf_125_core_clk
1209.600,2735.360,2795.360,60.00,1,1,2,4.8280,clkbuf_10_25__f_core_clk;clkbuf_leaf_144_core_clk
1209.600,2855.360,2915.360,60.00,1,1,2,4.8190,clkbuf_leaf_153_core_clk;clkbuf_leaf_154_core_clk
1262.520,2315.360,2375.360,60.00,1,1,2,4.8070,clkbuf_leaf_70_core_clk;clkbuf_leaf_71_core_clk
1209.600,2915.360,2975.360,60.00,1,1,2,4.8010,clkbuf_11_44__f_core_clk;clkbuf_leaf_433_core_clk
1391.040,2210.780,2244.000,33.22,1,0,2,4.7890,clkbuf_10_12__f_core_clk;clkbuf_leaf_60_core_clk
1277.640,2315.360,2375.360,60.00,1,1,2,4.7850,clkbuf_2_1__f_core_clk;clkbuf_leaf_72_core_clk
1232.280,2615.360,2675.360,60.00,1,1,2,4.7670,clkbuf_10_24__f_core_clk;clkbuf_leaf_136_core_clk
1262.520,2195.360,2255.360,60.00,1,1,2,4.7530,clkbuf_leaf_48_core_clk;clkbuf_leaf_49_core_clk
1209.600,3035.360,3095.360,60.00,1,1,2,4.7350,clkbuf_leaf_417_core_clk;clkbuf_leaf_428_core_clk
1209.600,3095.360,3155.360,60.00,1,1,2,4.7160,clkbuf_11_42__f_core_clk;clkbuf_leaf_421_core_clk
1217.160,2795.360,2855.360,60.00,1,1,2,4.6870,clkbuf_leaf_155_core_clk;clkbuf_leaf_161_core_clk
1224.720,2495.360,2555.360,60.00,1,1,2,4.6720,clkbuf_10_23__f_core_clk;clkbuf_leaf_130_core_clk
1186.920,2375.360,2435.360,60.00,1,1,2,4.6600,clkbuf_leaf_77_core_clk;clkbuf_leaf_78_core_clk
1217.160,2195.360,2255.360,60.00,1,1,2,4.6530,clkbuf_10_11__f_core_clk;clkbuf_leaf_54_core_clk
1179.360,2075.360,2135.360,60.00,1,1,2,4.6460,clkbuf_leaf_23_core_clk;clkbuf_leaf_24_core_clk
1217.160,2135.360,2195.360,60.00,1,1,2,4.6210,clkbuf_10_7__f_core_clk;clkbuf_leaf_43_core_clk
1179.360,2015.360,2075.360,60.00,1,1,2,4.6210,clkbuf_leaf_25_core_clk;clkbuf_leaf_26_core_clk
1186.920,2255.360,2315.360,60.00,1,1,2,4.6200,clkbuf_leaf_53_core_clk;clkbuf_leaf_58_core_clk
1262.520,2735.360,2795.360,60.00,1,1,2,4.5710,clkbuf_10_27__f_core_clk;clkbuf_leaf_157_core_clk
1270.080,2075.360,2135.360,60.00,1,1,2,4.5590,clkbuf_leaf_30_core_clk;clkbuf_leaf_32_core_clk
1224.720,1535.360,1595.360,60.00,1,1,2,4.5400,clkbuf_leaf_236_core_clk;clkbuf_leaf_238_core_clk
1247.400,3275.360,3335.360,60.00,1,1,2,4.5290,clkbuf_11_63__f_core_clk;clkbuf_leaf_548_core_clk
1209.600,2075.360,2135.360,60.00,1,1,2,4.5080,clkbuf_leaf_27_core_clk;clkbuf_leaf_31_core_clk
1254.960,2135.360,2195.360,60.00,1,1,2,4.5020,clkbuf_leaf_35_core_clk;clkbuf_leaf_47_core_clk
1262.520,1115.360,1175.360,60.00,1,1,2,4.4940,clkbuf_leaf_357_core_clk;clkbuf_leaf_361_core_clk
1262.520,1055.360,1115.360,60.00,1,1,2,4.4870,clkbuf_leaf_353_core_clk;clkbuf_leaf_355_core_clk
1262.520,1235.360,1295.360,60.00,1,1,2,4.4770,clkbuf_leaf_371_core_clk;clkbuf_leaf_375_core_clk
1186.920,2855.360,2915.360,60.00,1,1,2,4.4630,clkbuf_10_26__f_core_clk;clkbuf_leaf_149_core_clk
1217.160,1355.360,1415.360,60.00,1,1,2,4.4450,clkbuf_leaf_380_core_clk;clkbuf_leaf_381_core_clk
1254.960,1415.360,1475.360,60.00,1,1,2,4.4410,clkbuf_11_6__f_core_clk;clkbuf_leaf_207_core_clk
1247.400,2975.360,3035.360,60.00,1,1,2,4.4360,clkbuf_leaf_404_core_clk;clkbuf_leaf_406_core_clk
1247.400,3455.360,3515.360,60.00,1,1,2,4.4300,clkbuf_11_68__f_core_clk;clkbuf_leaf_580_core_clk
1217.160,3215.360,3275.360,60.00,1,1,2,4.3910,clkbuf_leaf_413_core_clk;clkbuf_leaf_415_core_clk
1239.840,3035.360,3095.360,60.00,1,1,2,4.3680,clkbuf_10_34_0_core_clk;clkbuf_leaf_397_core_clk
1262.520,1535.360,1595.360,60.00,1,1,2,4.3600,clkbuf_11_11__f_core_clk;clkbuf_leaf_235_core_clk
1239.840,1115.360,1175.360,60.00,1,1,2,4.3510,clkbuf_leaf_358_core_clk;clkbuf_leaf_362_core_clk
1164.240,1955.360,2015.360,60.00,1,1,2,4.3440,clkbuf_6_1_0_core_clk;clkbuf_8_1_0_core_clk
1186.920,1235.360,1295.360,60.00,1,1,2,4.2950,clkbuf_leaf_372_core_clk;clkbuf_leaf_374_core_clk
1217.160,755.360,815.360,60.00,1,1,2,4.2940,clkbuf_12_0__f_core_clk;clkbuf_leaf_669_core_clk
1239.840,1055.360,1115.360,60.00,1,1,2,4.2760,clkbuf_11_31__f_core_clk;clkbuf_leaf_352_core_clk
1300.320,3155.360,3215.360,60.00,1,1,2,4.2300,clkbuf_leaf_469_core_clk;clkbuf_leaf_471_core_clk
1179.360,1175.360,1235.360,60.00,1,1,2,4.2050,clkbuf_leaf_363_core_clk;clkbuf_leaf_365_core_clk
1239.840,3335.360,3395.360,60.00,1,1,2,4.2000,clkbuf_11_64__f_core_clk;clkbuf_leaf_558_core_clk
1209.600,875.360,935.360,60.00,1,1,2,4.1980,clkbuf_leaf_681_core_clk;clkbuf_leaf_683_core_clk
1330.560,3095.360,3155.360,60.00,1,1,2,4.1780,clkbuf_11_49__f_core_clk;clkbuf_leaf_458_core_clk
1330.560,3215.360,3275.360,60.00,1,1,2,4.1730,clkbuf_leaf_465_core_clk;clkbuf_leaf_467_core_clk
1285.200,3155.360,3215.360,60.00,1,1,2,4.1510,clkbuf_leaf_472_core_clk;clkbuf_leaf_473_core_clk
1338.120,3335.360,3395.360,60.00,1,1,2,4.1480,clkbuf_leaf_562_core_clk;clkbuf_leaf_563_core_clk
1338.120,3275.360,3335.360,60.00,1,1,2,4.1260,clkbuf_leaf_519_core_clk;clkbuf_leaf_521_core_clk
1338.120,3395.360,3455.360,60.00,1,1,2,4.1150,clkbuf_leaf_564_core_clk;clkbuf_leaf_577_core_clk
1194.480,875.360,935.360,60.00,1,1,2,4.0880,clkbuf_7_2_0_core_clk;clkbuf_8_3_0_core_clk
1443.960,3275.360,3335.360,60.00,1,1,2,4.0520,clkbuf_leaf_526_core_clk;clkbuf_leaf_528_core_clk
1345.680,708.480,740.180,31.70,0,1,2,4.0260,clkbuf_11_29__f_core_clk;clkbuf_leaf_341_core_clk
1330.560,3395.360,3455.360,60.00,1,1,2,4.0160,clkbuf_11_65__f_core_clk;clkbuf_leaf_561_core_clk
1254.960,3395.360,3455.360,60.00,1,1,2,4.0010,clkbuf_leaf_568_core_clk;clkbuf_leaf_571_core_clk
1375.920,3395.360,3455.360,60.00,1,1,2,3.9930,clkbuf_10_38_0_core_clk;clkbuf_leaf_529_core_clk
1527.120,3395.360,3455.360,60.00,1,1,2,3.9920,clkbuf_9_8_0_core_clk;clkbuf_leaf_593_core_clk
1519.560,3335.360,3395.360,60.00,1,1,2,3.9860,clkbuf_leaf_542_core_clk;clkbuf_leaf_543_core_clk
1519.560,3395.360,3455.360,60.00,1,1,2,3.9790,clkbuf_8_6_0_core_clk;clkbuf_leaf_632_core_clk
1406.160,3515.360,3575.360,60.00,1,1,2,3.9190,clkbuf_leaf_587_core_clk;clkbuf_leaf_589_core_clk
1481.760,3635.360,3695.360,60.00,1,1,2,3.9190,clkbuf_leaf_665_core_clk;clkbuf_leaf_7_net605
1383.480,3515.360,3575.360,60.00,1,1,2,3.9150,clkbuf_11_69__f_core_clk;clkbuf_leaf_590_core_clk
1481.760,3515.360,3575.360,60.00,1,1,2,3.9140,clkbuf_11_79__f_core_clk;clkbuf_leaf_657_core_clk
1406.160,3275.360,3335.360,60.00,1,1,2,3.9120,clkbuf_leaf_515_core_clk;clkbuf_leaf_517_core_clk
1519.560,3155.360,3215.360,60.00,1,1,2,3.8920,clkbuf_leaf_445_core_clk;clkbuf_leaf_476_core_clk
1459.080,3635.360,3695.360,60.00,1,1,2,3.8870,clkbuf_leaf_4_core_clk;clkbuf_leaf_9_net605
1459.080,3155.360,3215.360,60.00,1,1,2,3.8760,clkbuf_leaf_447_core_clk;clkbuf_leaf_449_core_clk
1459.080,3095.360,3155.360,60.00,1,1,2,3.8730,clkbuf_leaf_440_core_clk;clkbuf_leaf_441_core_clk
1481.760,3395.360,3455.360,60.00,1,1,2,3.8580,clkbuf_leaf_629_core_clk;clkbuf_leaf_630_core_clk
1428.840,3395.360,3455.360,60.00,1,1,2,3.8370,clkbuf_6_4_0_core_clk;clkbuf_leaf_534_core_clk
1368.360,3335.360,3395.360,60.00,1,1,2,3.8100,clkbuf_leaf_520_core_clk;clkbuf_leaf_565_core_clk
1368.360,3275.360,3335.360,60.00,1,1,2,3.8030,clkbuf_11_58__f_core_clk;clkbuf_leaf_516_core_clk
1504.440,3695.360,3739.760,44.40,1,1,2,3.7850,clkbuf_2_2__f_net605;clkbuf_leaf_10_net605
1398.600,3395.360,3455.360,60.00,1,1,2,3.7570,clkbuf_leaf_530_core_clk;clkbuf_leaf_532_core_clk
1595.160,3215.360,3275.360,60.00,1,1,2,3.7510,clkbuf_11_53__f_core_clk;clkbuf_leaf_485_core_clk
1595.160,3335.360,3395.360,60.00,1,1,2,3.7490,clkbuf_leaf_491_core_clk;clkbuf_leaf_493_core_clk
1549.800,3215.360,3275.360,60.00,1,1,2,3.7340,clkbuf_11_52__f_core_clk;clkbuf_leaf_479_core_clk
1549.800,3155.360,3215.360,60.00,1,1,2,3.7270,clkbuf_leaf_475_core_clk;clkbuf_leaf_477_core_clk
1602.720,3395.360,3455.360,60.00,1,1,2,3.7070,clkbuf_10_39_0_core_clk;clkbuf_leaf_597_core_clk
1549.800,3095.360,3155.360,60.00,1,1,2,3.6590,clkbuf_leaf_437_core_clk;clkbuf_leaf_438_core_clk
1557.360,3395.360,3455.360,60.00,1,1,2,3.6300,clkbuf_leaf_594_core_clk;clkbuf_leaf_596_core_clk
1489.320,3335.360,3395.360,60.00,1,1,2,3.6270,clkbuf_11_61__f_core_clk;clkbuf_leaf_541_core_clk
1504.440,1453.920,1475.360,21.44,0,1,2,3.5080,clkbuf_7_0_0_core_clk;clkbuf_8_0_0_core_clk
1580.040,3515.360,3575.360,60.00,1,1,2,3.5020,clkbuf_leaf_604_core_clk;clkbuf_leaf_634_core_clk
1300.320,3635.360,3695.360,60.00,1,1,2,3.4640,clkbuf_leaf_0_jtag_tck;clkbuf_leaf_2_jtag_tck
1557.360,1835.360,1895.360,60.00,1,1,2,3.4300,clkbuf_leaf_261_core_clk;clkbuf_leaf_265_core_clk
1542.240,2435.360,2495.360,60.00,1,1,2,3.4200,clkbuf_leaf_112_core_clk;clkbuf_leaf_113_core_clk
1549.800,2375.360,2435.360,60.00,1,1,2,3.4110,clkbuf_leaf_107_core_clk;clkbuf_leaf_108_core_clk
1549.800,2315.360,2375.360,60.00,1,1,2,3.4000,clkbuf_leaf_101_core_clk;clkbuf_leaf_102_core_clk
1323.000,3635.360,3695.360,60.00,1,1,2,3.3980,clkbuf_leaf_1_jtag_tck;clkbuf_leaf_3_jtag_tck
1587.600,3095.360,3155.360,60.00,1,1,2,3.3980,clkbuf_leaf_439_core_clk;clkbuf_leaf_497_core_clk
1315.440,3635.360,3695.360,60.00,1,1,2,3.3940,clkbuf_1_0__f_jtag_tck;clkbuf_leaf_5_jtag_tck
1315.440,3695.360,3739.760,44.40,1,1,2,3.3900,clkbuf_1_1__f_jtag_tck;clkbuf_leaf_9_jtag_tck
1595.160,1655.360,1715.360,60.00,1,1,2,3.3580,clkbuf_leaf_244_core_clk;clkbuf_leaf_249_core_clk
1595.160,1715.360,1775.360,60.00,1,1,2,3.3580,clkbuf_leaf_251_core_clk;clkbuf_leaf_254_core_clk
1595.160,2435.360,2495.360,60.00,1,1,2,3.3540,clkbuf_leaf_111_core_clk;clkbuf_leaf_114_core_clk
1617.840,3095.360,3155.360,60.00,1,1,2,3.3530,clkbuf_11_55__f_core_clk;clkbuf_leaf_496_core_clk
1534.680,1055.360,1115.360,60.00,1,1,2,3.3520,clkbuf_leaf_186_core_clk;clkbuf_leaf_7_core_clk
1640.520,3335.360,3395.360,60.00,1,1,2,3.3300,clkbuf_leaf_492_core_clk;clkbuf_leaf_494_core_clk
1685.880,3275.360,3335.360,60.00,1,1,2,3.3230,clkbuf_11_56__f_core_clk;clkbuf_leaf_508_core_clk
1693.440,3215.360,3275.360,60.00,1,1,2,3.3120,clkbuf_leaf_502_core_clk;clkbuf_leaf_506_core_clk
1580.040,875.360,935.360,60.00,1,1,2,3.2810,clkbuf_11_26__f_core_clk;clkbuf_leaf_320_core_clk
1587.600,2375.360,2435.360,60.00,1,1,2,3.2630,clkbuf_leaf_106_core_clk;clkbuf_leaf_109_core_clk
1542.240,1655.360,1715.360,60.00,1,1,2,3.2540,clkbuf_leaf_246_core_clk;clkbuf_leaf_250_core_clk
1587.600,1535.360,1595.360,60.00,1,1,2,3.2480,clkbuf_leaf_213_core_clk;clkbuf_leaf_233_core_clk
1572.480,575.360,635.360,60.00,1,1,2,3.1830,clkbuf_11_23__f_core_clk;clkbuf_leaf_306_core_clk
1564.920,2375.360,2435.360,60.00,1,1,2,3.1740,clkbuf_10_19__f_core_clk;clkbuf_leaf_105_core_clk
1580.040,755.360,815.360,60.00,1,1,2,3.1600,clkbuf_11_25__f_core_clk;clkbuf_leaf_313_core_clk
1572.480,1535.360,1595.360,60.00,1,1,2,3.1500,clkbuf_11_10__f_core_clk;clkbuf_leaf_232_core_clk
1587.600,1835.360,1895.360,60.00,1,1,2,3.1350,clkbuf_leaf_262_core_clk;clkbuf_leaf_269_core_clk
1542.240,1295.360,1355.360,60.00,1,1,2,3.1210,clkbuf_leaf_189_core_clk;clkbuf_leaf_202_core_clk
1572.480,1055.360,1115.360,60.00,1,1,2,3.1140,clkbuf_11_2__f_core_clk;clkbuf_leaf_187_core_clk
1557.360,2495.360,2555.360,60.00,1,1,2,3.0840,clkbuf_10_21__f_core_clk;clkbuf_leaf_118_core_clk
1572.480,455.360,515.360,60.00,1,1,2,3.0820,clkbuf_leaf_291_core_clk;clkbuf_leaf_295_core_clk
1564.920,875.360,935.360,60.00,1,1,2,3.0500,clkbuf_leaf_321_core_clk;clkbuf_leaf_325_core_clk
1549.800,1895.360,1955.360,60.00,1,1,2,3.0440,clkbuf_leaf_263_core_clk;clkbuf_leaf_264_core_clk
1723.680,3395.360,3455.360,60.00,1,1,2,3.0280,clkbuf_11_74__f_core_clk;clkbuf_leaf_619_core_clk
1564.920,2195.360,2255.360,60.00,1,1,2,3.0250,clkbuf_10_16__f_core_clk;clkbuf_leaf_89_core_clk
1549.800,1175.360,1235.360,60.00,1,1,2,3.0100,clkbuf_10_0__f_core_clk;clkbuf_leaf_181_core_clk
1542.240,635.360,695.360,60.00,1,1,2,2.9750,clkbuf_leaf_308_core_clk;clkbuf_leaf_311_core_clk
1564.920,455.360,515.360,60.00,1,1,2,2.9690,clkbuf_11_21__f_core_clk;clkbuf_11_22__f_core_clk
1580.040,1895.360,1955.360,60.00,1,1,2,2.9590,clkbuf_11_15__f_core_clk;clkbuf_leaf_267_core_clk
1542.240,455.360,515.360,60.00,1,1,2,2.9520,clkbuf_leaf_292_core_clk;clkbuf_leaf_294_core_clk
1769.040,3275.360,3335.360,60.00,1,1,2,2.8820,clkbuf_leaf_509_core_clk;clkbuf_leaf_513_core_clk
1549.800,395.360,455.360,60.00,1,1,2,2.6460,clkbuf_leaf_285_core_clk;clkbuf_leaf_289_core_clk
1527.120,1235.360,1295.360,60.00,1,1,2,2.6350,clkbuf_11_5__f_core_clk;clkbuf_leaf_200_core_clk
1784.160,3335.360,3395.360,60.00,1,1,2,2.5840,clkbuf_leaf_613_core_clk;clkbuf_leaf_616_core_clk
1572.480,215.360,275.360,60.00,1,1,2,2.5350,clkbuf_11_19__f_core_clk;clkbuf_leaf_278_core_clk
