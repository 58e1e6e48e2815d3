# release 1.2 sign-off build: evr_top_eco VSS from build/evr_top_eco/final.def, build/signoff/evr_top_eco/ir/VSS.voltage.csv, build/signoff/evr_top_eco/ir/VSS.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top_eco/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build' --ir build/signoff/evr_top_eco/ir --rail VSS --level evr_top_eco --memory-margin 15 --csv runs/ir/hotspots/release_1.2/evr_top_eco_VSS.csv --segments-csv runs/ir/hotspots/release_1.2/evr_top_eco_VSS_segments.csv --rst runs/ir/hotspots/release_1.2/evr_top_eco_VSS.rst
level,rail,rank,x_um,y_um,drop_mv,neighbourhood_median_mv,excess_mv,peak_instance,cells,clock_buffers_within,clock_radius_um,clock_buffers_on_segment,rail_y_um,segment_west_um,segment_east_um,rail_piece_west_um,rail_piece_east_um,rail_piece_stacks,west_stack_x_um,west_distance_um,west_cuts,west_ohms,west_via1_ua,west_topvia1_ua,east_stack_x_um,east_distance_um,east_cuts,east_ohms,east_via1_ua,east_topvia1_ua,topmetal1_distance_um,topmetal2_distance_um,west_grid_mv,west_stack_mv,west_rail_mv,east_grid_mv,east_stack_mv,east_rail_mv
evr_top_eco,VSS,1,3261.635,30.027,4.3670,4.1470,0.2200,input439,input439:other logic;input441:other logic;input440:other logic;input445:other logic;input438:other logic;input442:other logic;input446:other logic;input436:other logic;input432:other logic;input443:other logic;input447:other logic;input435:other logic;input431:other logic;input444:other logic;input450:other logic;input434:other logic;input430:other logic;input449:other logic;input433:other logic;input451:other logic;input429:other logic;input452:other logic;input428:other logic;load_slew10559:other logic;input427:other logic,0,15.0,0,30.240,3215.360,3275.360,8.560,3742.160,66,3215.360,46.28,2/2/2/2/2,42.00,15.10,15.10,3275.360,13.72,2/2/2/2/2,42.00,25.53,25.53,6.42,0.00,3.2228,0.6342,0.5100,3.2277,1.0723,0.0670
evr_top_eco,VSS,2,1390.115,30.452,4.1490,3.9930,0.1560,input184,input184:other logic;input191:other logic;input185:other logic;input192:other logic;input183:other logic;input190:other logic;input182:other logic;input189:other logic;input181:other logic;input187:other logic;input186:other logic;input180:other logic;input232:other logic;input179:other logic;input174:other logic;input233:other logic;input178:other logic;input234:other logic;input172:other logic;input235:other logic;input176:other logic;input171:other logic;input238:other logic;input236:other logic;input175:other logic;input170:other logic;input239:other logic;input237:other logic;input173:other logic;input169:other logic;input240:other logic;input243:other logic;input168:other logic;input241:other logic;input244:other logic;input167:other logic;input245:other logic;input247:other logic,0,15.0,0,30.240,1355.360,1415.360,8.560,3742.160,66,1355.360,34.76,2/2/2/2/2,42.00,17.43,17.43,1415.360,25.24,2/2/2/2/2,42.00,21.46,21.46,20.24,3.24,3.1349,0.7321,0.2820,3.1317,0.9013,0.1160
evr_top_eco,VSS,3,2331.840,30.240,4.1480,4.0040,0.1440,FILLER_2_4822,input320:other logic;input321:other logic;input317:other logic;input322:other logic;input319:other logic;input316:other logic;input313:other logic;input315:other logic;input312:other logic;input314:other logic;input311:other logic;input362:other logic;input309:other logic;input310:other logic;input363:other logic;input364:other logic;input308:other logic;input304:other logic;input365:other logic;input369:other logic;input306:other logic;input366:other logic;input370:other logic;input303:other logic;input305:other logic;input367:other logic;input371:other logic;input373:other logic;input375:other logic;input374:other logic;input376:other logic;input377:other logic;input379:other logic;input378:other logic;input380:other logic;input381:other logic;input382:other logic;input384:other logic,0,15.0,0,30.240,2315.360,2375.360,8.560,3742.160,66,2315.360,16.48,2/2/2/2/2,42.00,18.10,18.10,2375.360,43.52,2/2/2/2/2,42.00,13.73,13.73,0.00,0.00,3.3118,0.7602,0.0760,3.3053,0.5767,0.2660
evr_top_eco,VSS,4,448.355,30.452,4.1470,3.9510,0.1960,input53,input53:other logic;input60:other logic;input56:other logic;input61:other logic;load_slew11238:other logic;input55:other logic;input57:other logic;input52:other logic;input54:other logic;input62:other logic;load_slew10520:other logic;input49:other logic;input51:other logic;input46:other logic;input50:other logic;input45:other logic;input48:other logic;input40:other logic;input44:other logic;input39:other logic;input43:other logic;input38:other logic;input42:other logic;input37:other logic;input41:other logic,0,15.0,0,30.240,395.360,455.360,8.560,3742.160,66,395.360,53.00,2/2/2/2/2,42.00,22.55,22.55,455.360,7.00,2/2/2/2/2,42.00,25.26,25.27,0.19,0.00,2.6639,0.9471,0.5360,2.9931,1.0609,0.0930
evr_top_eco,VSS,5,1824.000,1179.360,3.8530,3.4920,0.3610,FILLER_306_3764,clkbuf_1_0_0_core_clk:clock buffer;u_time_order\/g_held\[2\].held\[2\]$_DFFE_PN0P_:register;load_slew3621:other logic;_42870_:other logic;_42872_:other logic;u_time_order\/g_held\[1\].held\[2\]$_DFFE_PN0P_:register;load_slew3865:other logic,1,15.0,1,1179.360,1775.360,1835.360,8.560,3742.160,64,1775.360,48.64,2/2/2/2/2,42.00,11.03,11.03,1835.360,11.36,6/6/6/6/2,15.33,35.63,35.64,6.36,9.68,3.2797,0.4633,0.1100,3.2997,0.5463,0.0070
evr_top_eco,VSS,6,2237.280,1375.920,3.8460,3.3820,0.4640,FILLER_357_4627,rebuffer7773:memory-adjacent logic;u_histogram\/g_bank\[3\].u_bank\/write_addr\[4\]$_DFF_PN0_:register;u_histogram\/g_bank\[3\].u_bank\/capture_addr\[4\]$_DFF_PN0_:register;clkbuf_leaf_303_core_clk:clock buffer,0,15.0,1,1375.920,2210.780,2244.000,2199.360,2244.000,1,2210.780,26.50,2/2/2/2/2,42.00,21.99,21.99,,,,,,,21.50,0.00,2.9104,0.9236,0.0120,,,
evr_top_eco,VSS,7,2233.496,1398.297,3.8450,3.2980,0.5470,u_histogram\/g_bank\[3\].u_bank\/access_addr\[5\]$_DFF_PN0_,u_histogram\/g_bank\[3\].u_bank\/access_addr\[5\]$_DFF_PN0_:register;u_histogram\/g_bank\[3\].u_bank\/capture_addr\[8\]$_DFF_PN0_:register;clkbuf_leaf_304_core_clk:clock buffer;_43791_:other logic;_43790_:other logic;u_histogram\/g_bank\[3\].u_bank\/capture_addr\[5\]$_DFF_PN0_:register,1,15.0,1,1398.600,2210.780,2244.000,2199.360,2244.000,1,2210.780,22.72,2/2/2/2/2,42.00,22.19,22.19,,,,,,,17.72,3.92,2.8990,0.9320,0.0140,,,
evr_top_eco,VSS,8,2361.903,1269.774,3.8340,3.7160,0.1180,load_slew4110,load_slew4110:other logic;_36903_:other logic;fanout11082:other logic;u_time_order\/g_pair\[2\].u_node\/u_output_buffer\/tail_data\[14\]$_DFFE_PN0P_:register;_36902_:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[70\]$_DFFE_PN0P_:register;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[35\]$_DFFE_PN0P_:register;_35774_:other logic;_35883_:other logic;_36964_:other logic;_26897_:other logic;_36965_:other logic;_36929_:other logic;rebuffer8685:other logic;_36848_:other logic;rebuffer7162:other logic;_36849_:other logic;_42514_:other logic;_35817_:other logic;_35818_:other logic,0,15.0,0,1270.080,2315.360,2375.360,8.560,3742.160,64,2315.360,46.54,2/2/2/2/2,42.00,9.32,9.32,2375.360,13.46,6/6/6/6/2,15.33,25.79,25.79,8.46,25.40,3.4285,0.3915,0.0140,3.4295,0.3955,0.0090
evr_top_eco,VSS,9,2203.680,1398.600,3.8310,3.3000,0.5310,FILLER_363_4555,,0,15.0,0,1398.600,2199.360,2210.780,2199.360,2244.000,1,,,,,,,2210.780,7.10,2/2/2/2/2,42.00,22.19,22.19,2.10,3.92,,,,2.8990,0.9320,0.0000
evr_top_eco,VSS,10,2403.360,1270.080,3.8300,3.6950,0.1350,FILLER_330_4973,u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[53\]$_DFFE_PN0P_:register;clkbuf_leaf_344_core_clk:clock buffer;_27193_:other logic;_35836_:other logic;_36967_:other logic;_36941_:other logic;_35835_:other logic;_35889_:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[26\]$_DFFE_PN0P_:register;_42532_:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/tail_data\[10\]$_DFFE_PN0P_:register;_35888_:other logic;fanout4826:other logic,1,15.0,1,1270.080,2375.360,2435.360,8.560,3742.160,64,2375.360,28.00,6/6/6/6/2,15.33,25.79,25.79,2435.360,32.00,6/6/6/6/2,15.33,25.61,25.61,23.00,25.40,3.4295,0.3955,0.0050,3.4294,0.3926,0.0080
