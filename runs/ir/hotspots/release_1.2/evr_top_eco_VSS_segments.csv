# release 1.2 sign-off build: evr_top_eco VSS from build/evr_top_eco/final.def, build/signoff/evr_top_eco/ir/VSS.voltage.csv, build/signoff/evr_top_eco/ir/VSS.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top_eco/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build' --ir build/signoff/evr_top_eco/ir --rail VSS --level evr_top_eco --memory-margin 15 --csv runs/ir/hotspots/release_1.2/evr_top_eco_VSS.csv --segments-csv runs/ir/hotspots/release_1.2/evr_top_eco_VSS_segments.csv --rst runs/ir/hotspots/release_1.2/evr_top_eco_VSS.rst
rail_y_um,west_x_um,east_x_um,length_um,stack_at_west,stack_at_east,clock_buffers,worst_drop_mv,buffers
1315.440,3695.360,3739.760,44.40,1,1,3,3.1580,_44521_;clkbuf_3_4__f_jtag_tck;clkbuf_leaf_7_jtag_tck
1323.000,3695.360,3739.760,44.40,1,1,3,3.1240,clkbuf_2_1_0_jtag_tck;clkbuf_3_3__f_jtag_tck;clkbuf_3_5__f_jtag_tck
1224.720,2495.360,2555.360,60.00,1,1,2,3.7920,clkbuf_leaf_352_core_clk;clkbuf_leaf_376_core_clk
1179.360,2735.360,2795.360,60.00,1,1,2,3.7550,clkbuf_10_86__f_core_clk;clkbuf_leaf_390_core_clk
1186.920,2015.360,2075.360,60.00,1,1,2,3.7420,clkbuf_leaf_270_core_clk;clkbuf_leaf_275_core_clk
1285.200,2195.360,2255.360,60.00,1,1,2,3.7370,clkbuf_leaf_291_core_clk;clkbuf_leaf_292_core_clk
1224.720,2795.360,2855.360,60.00,1,1,2,3.7330,clkbuf_leaf_427_core_clk;clkbuf_leaf_430_core_clk
1254.960,2495.360,2555.360,60.00,1,1,2,3.7280,clkbuf_10_82__f_core_clk;clkbuf_leaf_374_core_clk
1209.600,2375.360,2435.360,60.00,1,1,2,3.7250,clkbuf_leaf_343_core_clk;clkbuf_leaf_345_core_clk
1262.520,2795.360,2855.360,60.00,1,1,2,3.6710,clkbuf_leaf_428_core_clk;clkbuf_leaf_429_core_clk
1239.840,3035.360,3095.360,60.00,1,1,2,3.5730,clkbuf_7_6_0_core_clk;clkbuf_leaf_441_core_clk
1247.400,1355.360,1415.360,60.00,1,1,2,3.5620,clkbuf_10_39__f_core_clk;clkbuf_leaf_190_core_clk
1254.960,1715.360,1775.360,60.00,1,1,2,3.5610,clkbuf_10_42__f_core_clk;clkbuf_leaf_251_core_clk
1247.400,1175.360,1235.360,60.00,1,1,2,3.5430,clkbuf_10_34__f_core_clk;clkbuf_leaf_164_core_clk
1270.080,3275.360,3335.360,60.00,1,1,2,3.5380,clkbuf_leaf_482_core_clk;clkbuf_leaf_484_core_clk
1186.920,755.360,815.360,60.00,1,1,2,3.5280,clkbuf_leaf_58_core_clk;clkbuf_leaf_60_core_clk
1262.520,755.360,815.360,60.00,1,1,2,3.5250,clkbuf_10_12__f_core_clk;clkbuf_leaf_64_core_clk
1171.800,3035.360,3095.360,60.00,1,1,2,3.5220,clkbuf_leaf_433_core_clk;clkbuf_leaf_435_core_clk
1217.160,3455.360,3515.360,60.00,1,1,2,3.5190,clkbuf_10_145__f_core_clk;clkbuf_leaf_666_core_clk
1232.280,1355.360,1415.360,60.00,1,1,2,3.5180,clkbuf_leaf_186_core_clk;clkbuf_leaf_188_core_clk
1270.080,815.360,875.360,60.00,1,1,2,3.5000,clkbuf_leaf_67_core_clk;clkbuf_leaf_68_core_clk
1209.600,3035.360,3095.360,60.00,1,1,2,3.4960,clkbuf_10_96__f_core_clk;clkbuf_leaf_434_core_clk
1209.600,3335.360,3395.360,60.00,1,1,2,3.4750,clkbuf_10_110__f_core_clk;clkbuf_leaf_504_core_clk
1224.720,755.360,815.360,60.00,1,1,2,3.4510,clkbuf_10_10__f_core_clk;clkbuf_leaf_65_core_clk
1262.520,3515.360,3575.360,60.00,1,1,2,3.4190,clkbuf_9_26_0_core_clk;clkbuf_leaf_681_core_clk
1323.000,2210.780,2244.000,33.22,1,0,2,3.3820,clkbuf_6_1_0_core_clk;clkbuf_leaf_293_core_clk
1428.840,3635.360,3695.360,60.00,1,1,2,3.3590,u_axi_clock_div\/u_clock_buffer;u_axi_clock_mux\/u_clock_mux
1542.240,3275.360,3335.360,60.00,1,1,2,3.1880,clkbuf_7_7_0_core_clk;clkbuf_8_7_0_core_clk
1580.040,3395.360,3455.360,60.00,1,1,2,3.1600,clkbuf_10_122__f_core_clk;clkbuf_leaf_555_core_clk
1481.760,3515.360,3575.360,60.00,1,1,2,3.1440,clkbuf_leaf_650_core_clk;clkbuf_leaf_652_core_clk
1527.120,3275.360,3335.360,60.00,1,1,2,3.0520,clkbuf_9_21_0_core_clk;clkbuf_leaf_544_core_clk
1512.000,2210.780,2244.000,33.22,1,0,2,2.8450,clkbuf_10_65__f_core_clk;clkbuf_leaf_298_core_clk
1632.960,3275.360,3335.360,60.00,1,1,2,2.8130,clkbuf_10_127__f_core_clk;clkbuf_leaf_579_core_clk
1549.800,2555.360,2615.360,60.00,1,1,2,2.6680,clkbuf_10_78__f_core_clk;clkbuf_leaf_357_core_clk
1542.240,2375.360,2435.360,60.00,1,1,2,2.6510,clkbuf_leaf_316_core_clk;clkbuf_leaf_320_core_clk
1557.360,2435.360,2495.360,60.00,1,1,2,2.6450,clkbuf_leaf_324_core_clk;clkbuf_leaf_354_core_clk
1595.160,2195.360,2255.360,60.00,1,1,2,2.5690,clkbuf_10_67__f_core_clk;clkbuf_leaf_297_core_clk
1595.160,2375.360,2435.360,60.00,1,1,2,2.5570,clkbuf_leaf_319_core_clk;clkbuf_leaf_322_core_clk
1580.040,2435.360,2495.360,60.00,1,1,2,2.5290,clkbuf_10_70__f_core_clk;clkbuf_leaf_356_core_clk
1527.120,1595.360,1655.360,60.00,1,1,2,2.4800,clkbuf_7_3_0_core_clk;clkbuf_8_3_0_core_clk
1595.160,1595.360,1655.360,60.00,1,1,2,2.4420,clkbuf_leaf_216_core_clk;clkbuf_leaf_219_core_clk
1542.240,1055.360,1115.360,60.00,1,1,2,2.4360,clkbuf_6_0_0_core_clk;clkbuf_leaf_122_core_clk
1542.240,1295.360,1355.360,60.00,1,1,2,2.4280,clkbuf_leaf_139_core_clk;clkbuf_leaf_142_core_clk
1564.920,1775.360,1835.360,60.00,1,1,2,2.4230,clkbuf_10_52__f_core_clk;clkbuf_10_53__f_core_clk
1595.160,1715.360,1775.360,60.00,1,1,2,2.4210,clkbuf_leaf_226_core_clk;clkbuf_leaf_248_core_clk
1572.480,1595.360,1655.360,60.00,1,1,2,2.4080,clkbuf_10_46__f_core_clk;clkbuf_leaf_218_core_clk
1549.800,1715.360,1775.360,60.00,1,1,2,2.4030,clkbuf_leaf_245_core_clk;clkbuf_leaf_247_core_clk
1564.920,1295.360,1355.360,60.00,1,1,2,2.3750,clkbuf_10_29__f_core_clk;clkbuf_leaf_140_core_clk
1557.360,935.360,995.360,60.00,1,1,2,2.3750,clkbuf_9_4_0_core_clk;clkbuf_leaf_112_core_clk
1542.240,995.360,1055.360,60.00,1,1,2,2.3620,clkbuf_leaf_116_core_clk;clkbuf_leaf_119_core_clk
1595.160,455.360,515.360,60.00,1,1,2,2.2480,clkbuf_9_1__f_core_clk;clkbuf_leaf_34_core_clk
1542.240,455.360,515.360,60.00,1,1,2,2.2390,clkbuf_leaf_32_core_clk;clkbuf_leaf_35_core_clk
1572.480,575.360,635.360,60.00,1,1,2,2.2290,clkbuf_10_8__f_core_clk;clkbuf_leaf_47_core_clk
1572.480,395.360,455.360,60.00,1,1,2,2.2140,clkbuf_leaf_27_core_clk;clkbuf_leaf_30_core_clk
1595.160,215.360,275.360,60.00,1,1,2,2.1140,clkbuf_9_0__f_core_clk;clkbuf_leaf_19_core_clk
