# release 1.2 sign-off build: evr_top VSS from build/evr_top/final.def, build/signoff/evr_top/ir/VSS.voltage.csv, build/signoff/evr_top/ir/VSS.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build' --ir build/signoff/evr_top/ir --rail VSS --level evr_top --memory-margin 15 --csv runs/ir/hotspots/release_1.2/evr_top_VSS.csv --segments-csv runs/ir/hotspots/release_1.2/evr_top_VSS_segments.csv --rst runs/ir/hotspots/release_1.2/evr_top_VSS.rst
level,rail,rank,x_um,y_um,drop_mv,neighbourhood_median_mv,excess_mv,peak_instance,cells,clock_buffers_within,clock_radius_um,clock_buffers_on_segment,rail_y_um,segment_west_um,segment_east_um,rail_piece_west_um,rail_piece_east_um,rail_piece_stacks,west_stack_x_um,west_distance_um,west_cuts,west_ohms,west_via1_ua,west_topvia1_ua,east_stack_x_um,east_distance_um,east_cuts,east_ohms,east_via1_ua,east_topvia1_ua,topmetal1_distance_um,topmetal2_distance_um,west_grid_mv,west_stack_mv,west_rail_mv,east_grid_mv,east_stack_mv,east_rail_mv
evr_top,VSS,1,3261.635,30.027,4.9710,4.7540,0.2170,input439,input439:other logic;input441:other logic;input440:other logic;input445:other logic;input438:other logic;input442:other logic;input446:other logic;input436:other logic;input432:other logic;input443:other logic;input447:other logic;input435:other logic;input431:other logic;input444:other logic;input450:other logic;input434:other logic;input430:other logic;input449:other logic;input433:other logic;input451:other logic;input429:other logic;input452:other logic;input428:other logic;load_slew10559:other logic;input427:other logic,0,15.0,0,30.240,3215.360,3275.360,8.560,3742.160,66,3215.360,46.28,2/2/2/2/2,42.00,14.72,14.72,3275.360,13.72,2/2/2/2/2,42.00,24.82,24.82,6.42,9.56,3.8578,0.6182,0.4950,3.8556,1.0424,0.0730
evr_top,VSS,2,1390.115,30.452,4.8800,4.7220,0.1580,input184,input184:other logic;input191:other logic;input185:other logic;input192:other logic;input183:other logic;input190:other logic;input182:other logic;input189:other logic;input181:other logic;input187:other logic;input186:other logic;input180:other logic;input232:other logic;input179:other logic;input174:other logic;input233:other logic;input178:other logic;input234:other logic;input172:other logic;input235:other logic;input176:other logic;input171:other logic;input238:other logic;input236:other logic;input175:other logic;input170:other logic;input239:other logic;input237:other logic;input173:other logic;input169:other logic;input240:other logic;input243:other logic;input168:other logic;input241:other logic;input244:other logic;input167:other logic;input245:other logic;input247:other logic,0,15.0,0,30.240,1355.360,1415.360,8.560,3742.160,66,1355.360,34.76,2/2/2/2/2,42.00,16.99,16.99,1415.360,25.24,2/2/2/2/2,42.00,21.17,21.16,20.24,9.56,3.8804,0.7136,0.2860,3.8789,0.8891,0.1120
evr_top,VSS,3,2331.840,30.240,4.8290,4.6895,0.1395,FILLER_2_4822,input320:other logic;input321:other logic;input317:other logic;input322:other logic;input319:other logic;input316:other logic;input313:other logic;input315:other logic;input312:other logic;input314:other logic;input311:other logic;input362:other logic;input309:other logic;input310:other logic;input363:other logic;input364:other logic;input308:other logic;input304:other logic;input365:other logic;input369:other logic;input306:other logic;input366:other logic;input370:other logic;input303:other logic;input305:other logic;input367:other logic;input371:other logic;input373:other logic;input375:other logic;input374:other logic;input376:other logic;input377:other logic;input379:other logic;input378:other logic;input380:other logic;input381:other logic;input382:other logic;input384:other logic,0,15.0,0,30.240,2315.360,2375.360,8.560,3742.160,66,2315.360,16.48,2/2/2/2/2,42.00,17.06,17.06,2375.360,43.52,2/2/2/2/2,42.00,12.54,12.54,0.00,9.56,4.0405,0.7165,0.0720,4.0193,0.5267,0.2830
evr_top,VSS,4,468.995,30.452,4.7760,4.5770,0.1990,input109,input109:other logic;input111:other logic;input105:other logic;input108:other logic;input113:other logic;input115:other logic;input104:other logic;input107:other logic;input116:other logic;input114:other logic;input103:other logic;input106:other logic;input117:other logic;input119:other logic;input102:other logic;input118:other logic;input120:other logic;input121:other logic;input59:other logic;input122:other logic;input124:other logic,0,15.0,0,30.240,455.360,515.360,8.560,3742.160,66,455.360,13.63,2/2/2/2/2,42.00,21.99,22.00,515.360,46.37,2/2/2/2/2,42.00,15.15,15.15,8.63,9.56,3.8044,0.9236,0.0480,3.8307,0.6363,0.3090
evr_top,VSS,5,1824.000,1179.360,4.6000,4.2390,0.3610,FILLER_306_3764,clkbuf_1_0_0_core_clk:clock buffer;u_time_order\/g_held\[2\].held\[2\]$_DFFE_PN0P_:register;load_slew3621:other logic;_42870_:other logic;_42872_:other logic;u_time_order\/g_held\[1\].held\[2\]$_DFFE_PN0P_:register;load_slew3865:other logic,1,15.0,1,1179.360,1775.360,1835.360,8.560,3742.160,64,1775.360,48.64,2/2/2/2/2,42.00,11.03,11.03,1835.360,11.36,6/6/6/6/2,15.33,35.59,35.59,6.36,9.68,4.0257,0.4633,0.1110,4.0473,0.5457,0.0070
evr_top,VSS,6,2361.903,1269.774,4.5690,4.4500,0.1190,load_slew4110,load_slew4110:other logic;_36903_:other logic;fanout11082:other logic;u_time_order\/g_pair\[2\].u_node\/u_output_buffer\/tail_data\[14\]$_DFFE_PN0P_:register;_36902_:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[70\]$_DFFE_PN0P_:register;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[35\]$_DFFE_PN0P_:register;_35774_:other logic;_35883_:other logic;_36964_:other logic;_26897_:other logic;_36965_:other logic;_36929_:other logic;rebuffer8685:other logic;_36848_:other logic;rebuffer7162:other logic;_36849_:other logic;_42514_:other logic;_35817_:other logic;_35818_:other logic,0,15.0,0,1270.080,2315.360,2375.360,8.560,3742.160,64,2315.360,46.54,2/2/2/2/2,42.00,9.29,9.29,2375.360,13.46,6/6/6/6/2,15.33,25.60,25.60,8.46,25.40,4.1690,0.3900,0.0100,4.1675,0.3925,0.0090
evr_top,VSS,7,2400.480,1270.080,4.5640,4.4320,0.1320,FILLER_330_4965,_27193_:other logic;_36967_:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[53\]$_DFFE_PN0P_:register;clkbuf_leaf_344_core_clk:clock buffer;_35836_:other logic;_35889_:other logic;_36941_:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[26\]$_DFFE_PN0P_:register;_35835_:other logic;_42532_:other logic;_35888_:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/tail_data\[10\]$_DFFE_PN0P_:register;fanout4826:other logic,1,15.0,1,1270.080,2375.360,2435.360,8.560,3742.160,64,2375.360,25.12,6/6/6/6/2,15.33,25.60,25.60,2435.360,34.88,6/6/6/6/2,15.33,25.58,25.58,20.12,25.40,4.1675,0.3925,0.0040,4.1639,0.3921,0.0080
evr_top,VSS,8,2292.480,1270.080,4.5610,4.4710,0.0900,FILLER_330_4743,u_time_order\/g_half\[1\].u_node\/u_output_buffer\/tail_data\[14\]$_DFFE_PN0P_:register;_35750_:other logic;_35826_:other logic;fanout11007:other logic;_35827_:other logic;_35751_:other logic;_36935_:other logic;_36883_:other logic;_36882_:other logic;_36934_:other logic;_36913_:other logic;_36912_:other logic;_35790_:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[14\]$_DFFE_PN0P_:register;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[32\]$_DFFE_PN0P_:register;_35690_:other logic;_35691_:other logic;rebuffer8686:other logic,1,15.0,0,1270.080,2255.360,2315.360,8.560,3742.160,64,2255.360,37.12,2/2/2/2/2,42.00,8.91,8.91,2315.360,22.88,2/2/2/2/2,42.00,9.29,9.29,17.88,25.40,4.1769,0.3741,0.0100,4.1690,0.3900,0.0020
evr_top,VSS,9,2471.520,1270.080,4.5570,4.4300,0.1270,FILLER_329_5116,_36877_:other logic;_35832_:other logic;load_slew2387:other logic;_36876_:other logic;_42529_:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/tail_data\[54\]$_DFFE_PN0P_:register;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/tail_data\[42\]$_DFFE_PN0P_:register;_29070_:other logic;hold9695:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/tail_data\[75\]$_DFFE_PN0P_:register;rebuffer6472:other logic;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[42\]$_DFFE_PN0P_:register;u_time_order\/g_half\[1\].u_node\/u_output_buffer\/head_data\[10\]$_DFFE_PN0P_:register,0,15.0,0,1270.080,2435.360,2495.360,8.560,3742.160,64,2435.360,36.16,6/6/6/6/2,15.33,25.58,25.58,2495.360,23.84,6/6/6/6/2,15.33,23.85,23.85,18.84,25.40,4.1639,0.3921,0.0010,4.1552,0.3658,0.0360
evr_top,VSS,10,2216.160,1179.360,4.5520,4.4280,0.1240,FILLER_305_4584,_37092_:other logic;_37218_:other logic;_39054_:other logic;_38968_:other logic;fanout11015:other logic;u_time_order\/g_pair\[2\].u_node\/u_output_buffer\/head_data\[59\]$_DFFE_PN0P_:register;_39055_:other logic;_38955_:other logic;_39053_:other logic;u_time_order\/g_pair\[2\].u_node\/u_output_buffer\/head_data\[20\]$_DFFE_PN0P_:register;_37098_:other logic;_38957_:other logic;_35899_:other logic;_38953_:other logic;clkbuf_leaf_327_core_clk:clock buffer;_38952_:other logic;_37090_:other logic;u_time_order\/g_pair\[2\].u_node\/u_output_buffer\/head_data\[15\]$_DFFE_PN0P_:register;_37089_:other logic,0,15.0,1,1179.360,2195.360,2255.360,8.560,3742.160,64,2195.360,20.80,6/6/6/6/2,15.33,20.78,20.78,2255.360,39.20,6/6/6/6/2,15.33,24.18,24.18,15.80,9.68,4.1594,0.3186,0.0740,4.1633,0.3707,0.0180
