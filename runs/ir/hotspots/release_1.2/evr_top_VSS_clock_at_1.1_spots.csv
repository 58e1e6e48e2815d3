# release 1.2 sign-off build, spots of release 1.1: clock buffers within 15 um of the spots of runs/ir/hotspots/evr_top_VSS.csv in build/evr_top/final.def; made by scripts/ir_hotspots.py compare --spots runs/ir/hotspots/evr_top_VSS.csv --def build/evr_top/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build, spots of release 1.1' --csv runs/ir/hotspots/release_1.2/evr_top_VSS_clock_at_1.1_spots.csv --rst runs/ir/hotspots/release_1.2/evr_top_VSS_clock_at_1.1_spots.rst
rank,x_um,y_um,clock_radius_um,before,after
1,715.680,1443.960,15.0,0,1
2,1458.240,1292.760,15.0,0,1
3,1479.120,1421.280,15.0,1,0
4,1131.840,1224.720,15.0,1,0
5,1106.880,1224.720,15.0,1,1
6,2779.564,1194.103,15.0,1,1
7,2710.595,1194.692,15.0,1,1
8,2652.035,1194.692,15.0,1,0
9,2536.285,1194.267,15.0,1,0
10,2519.981,1232.566,15.0,2,1
