.. release 1.2 sign-off build, spots of release 1.1: clock buffers within 15 um of the spots of runs/ir/hotspots/evr_partition_VDD.csv in build/evr_partition/final.def; made by scripts/ir_hotspots.py compare --spots runs/ir/hotspots/evr_partition_VDD.csv --def build/evr_partition/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build, spots of release 1.1' --csv runs/ir/hotspots/release_1.2/evr_partition_VDD_clock_at_1.1_spots.csv --rst runs/ir/hotspots/release_1.2/evr_partition_VDD_clock_at_1.1_spots.rst

.. list-table::
   :header-rows: 1

   * - #
     - Place (um)
     - Before
     - After
   * - 1
     - 648.2, 713.9
     - 2
     - 1
   * - 2
     - 13.9, 1031.9
     - 2
     - 1
   * - 3
     - 670.1, 34.5
     - 0
     - 1
   * - 4
     - 667.2, 782.5
     - 5
     - 4
   * - 5
     - 258.7, 351.5
     - 4
     - 4
   * - 6
     - 632.6, 49.1
     - 0
     - 1
   * - 7
     - 676.3, 653.9
     - 2
     - 0
   * - 8
     - 643.4, 653.9
     - 2
     - 2
   * - 9
     - 219.8, 215.5
     - 0
     - 0
   * - 10
     - 231.8, 328.9
     - 1
     - 1
