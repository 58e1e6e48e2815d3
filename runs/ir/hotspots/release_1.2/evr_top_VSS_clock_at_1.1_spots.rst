.. release 1.2 sign-off build, spots of release 1.1: clock buffers within 15 um of the spots of runs/ir/hotspots/evr_top_VSS.csv in build/evr_top/final.def; made by scripts/ir_hotspots.py compare --spots runs/ir/hotspots/evr_top_VSS.csv --def build/evr_top/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build, spots of release 1.1' --csv runs/ir/hotspots/release_1.2/evr_top_VSS_clock_at_1.1_spots.csv --rst runs/ir/hotspots/release_1.2/evr_top_VSS_clock_at_1.1_spots.rst

.. list-table::
   :header-rows: 1

   * - #
     - Place (um)
     - Before
     - After
   * - 1
     - 715.7, 1444.0
     - 0
     - 1
   * - 2
     - 1458.2, 1292.8
     - 0
     - 1
   * - 3
     - 1479.1, 1421.3
     - 1
     - 0
   * - 4
     - 1131.8, 1224.7
     - 1
     - 0
   * - 5
     - 1106.9, 1224.7
     - 1
     - 1
   * - 6
     - 2779.6, 1194.1
     - 1
     - 1
   * - 7
     - 2710.6, 1194.7
     - 1
     - 1
   * - 8
     - 2652.0, 1194.7
     - 1
     - 0
   * - 9
     - 2536.3, 1194.3
     - 1
     - 0
   * - 10
     - 2520.0, 1232.6
     - 2
     - 1
