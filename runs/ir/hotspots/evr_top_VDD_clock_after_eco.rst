.. release 1.1 sign-off build: clock buffers within 15 um of the spots of runs/ir/hotspots/evr_top_VDD.csv in build/evr_top_eco/final.def; made by scripts/ir_hotspots.py compare --spots runs/ir/hotspots/evr_top_VDD.csv --def build/evr_top_eco/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.1 sign-off build' --memory-margin 15 --csv runs/ir/hotspots/evr_top_VDD_clock_after_eco.csv --rst runs/ir/hotspots/evr_top_VDD_clock_after_eco.rst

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
     - 2
   * - 3
     - 1212.5, 1228.5
     - 1
     - 1
   * - 4
     - 1957.0, 1281.4
     - 1
     - 1
   * - 5
     - 1411.7, 1251.2
     - 1
     - 1
   * - 6
     - 1433.5, 1251.2
     - 2
     - 2
   * - 7
     - 1283.8, 1228.2
     - 1
     - 1
   * - 8
     - 1351.9, 1228.5
     - 2
     - 2
   * - 9
     - 1303.2, 1251.2
     - 0
     - 0
   * - 10
     - 1587.8, 1251.2
     - 2
     - 2
