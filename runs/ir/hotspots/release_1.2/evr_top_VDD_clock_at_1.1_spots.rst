.. release 1.2 sign-off build, spots of release 1.1: clock buffers within 15 um of the spots of runs/ir/hotspots/evr_top_VDD.csv in build/evr_top/final.def; made by scripts/ir_hotspots.py compare --spots runs/ir/hotspots/evr_top_VDD.csv --def build/evr_top/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build, spots of release 1.1' --csv runs/ir/hotspots/release_1.2/evr_top_VDD_clock_at_1.1_spots.csv --rst runs/ir/hotspots/release_1.2/evr_top_VDD_clock_at_1.1_spots.rst

.. list-table::
   :header-rows: 1

   * - #
     - Place (um)
     - Before
     - After
   * - 1
     - 711.8, 1440.2
     - 0
     - 0
   * - 2
     - 1156.3, 1228.5
     - 2
     - 1
   * - 3
     - 1212.5, 1228.5
     - 1
     - 0
   * - 4
     - 1957.0, 1281.4
     - 1
     - 0
   * - 5
     - 1411.7, 1251.2
     - 1
     - 1
   * - 6
     - 1433.5, 1251.2
     - 2
     - 0
   * - 7
     - 1283.8, 1228.2
     - 1
     - 0
   * - 8
     - 1351.9, 1228.5
     - 2
     - 1
   * - 9
     - 1303.2, 1251.2
     - 0
     - 1
   * - 10
     - 1587.8, 1251.2
     - 2
     - 0
