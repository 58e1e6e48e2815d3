.. release 1.2 sign-off build, spots of release 1.1: clock buffers within 15 um of the spots of runs/ir/hotspots/evr_partition_VSS.csv in build/evr_partition/final.def; made by scripts/ir_hotspots.py compare --spots runs/ir/hotspots/evr_partition_VSS.csv --def build/evr_partition/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build, spots of release 1.1' --csv runs/ir/hotspots/release_1.2/evr_partition_VSS_clock_at_1.1_spots.csv --rst runs/ir/hotspots/release_1.2/evr_partition_VSS_clock_at_1.1_spots.rst

.. list-table::
   :header-rows: 1

   * - #
     - Place (um)
     - Before
     - After
   * - 1
     - 663.8, 710.6
     - 4
     - 4
   * - 2
     - 219.6, 332.6
     - 0
     - 0
   * - 3
     - 276.5, 332.6
     - 0
     - 1
   * - 4
     - 652.0, 53.2
     - 3
     - 4
   * - 5
     - 635.7, 30.6
     - 1
     - 1
   * - 6
     - 495.4, 1066.0
     - 2
     - 2
   * - 7
     - 662.2, 211.4
     - 1
     - 1
   * - 8
     - 621.1, 211.4
     - 5
     - 4
   * - 9
     - 238.0, 22.3
     - 1
     - 1
   * - 10
     - 258.0, 22.9
     - 0
     - 0
