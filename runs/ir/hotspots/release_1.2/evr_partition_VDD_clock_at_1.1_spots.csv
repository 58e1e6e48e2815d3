# release 1.2 sign-off build, spots of release 1.1: clock buffers within 15 um of the spots of runs/ir/hotspots/evr_partition_VDD.csv in build/evr_partition/final.def; made by scripts/ir_hotspots.py compare --spots runs/ir/hotspots/evr_partition_VDD.csv --def build/evr_partition/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build, spots of release 1.1' --csv runs/ir/hotspots/release_1.2/evr_partition_VDD_clock_at_1.1_spots.csv --rst runs/ir/hotspots/release_1.2/evr_partition_VDD_clock_at_1.1_spots.rst
rank,x_um,y_um,clock_radius_um,before,after
1,648.240,713.912,15.0,2,1
2,13.920,1031.940,15.0,2,1
3,670.132,34.511,15.0,0,1
4,667.200,782.460,15.0,5,4
5,258.720,351.540,15.0,4,4
6,632.640,49.140,15.0,0,1
7,676.320,653.940,15.0,2,0
8,643.440,653.940,15.0,2,2
9,219.840,215.460,15.0,0,0
10,231.840,328.860,15.0,1,1
