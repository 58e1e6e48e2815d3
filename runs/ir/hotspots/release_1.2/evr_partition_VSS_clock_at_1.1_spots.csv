# release 1.2 sign-off build, spots of release 1.1: clock buffers within 15 um of the spots of runs/ir/hotspots/evr_partition_VSS.csv in build/evr_partition/final.def; made by scripts/ir_hotspots.py compare --spots runs/ir/hotspots/evr_partition_VSS.csv --def build/evr_partition/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build, spots of release 1.1' --csv runs/ir/hotspots/release_1.2/evr_partition_VSS_clock_at_1.1_spots.csv --rst runs/ir/hotspots/release_1.2/evr_partition_VSS_clock_at_1.1_spots.rst
rank,x_um,y_um,clock_radius_um,before,after
1,663.840,710.640,15.0,4,4
2,219.600,332.640,15.0,0,0
3,276.480,332.640,15.0,0,1
4,652.016,53.225,15.0,3,4
5,635.746,30.550,15.0,1,1
6,495.360,1065.960,15.0,2,2
7,662.223,211.374,15.0,1,1
8,621.077,211.377,15.0,5,4
9,237.964,22.303,15.0,1,1
10,257.958,22.887,15.0,0,0
