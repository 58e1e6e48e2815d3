.. release 1.2 sign-off build: evr_partition VDD from build/evr_partition/final.def, build/signoff/evr_partition/ir/VDD.voltage.csv, build/signoff/evr_partition/ir/VDD.current.csv; made by scripts/ir_hotspots.py report --def build/evr_partition/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build' --ir build/signoff/evr_partition/ir --rail VDD --level evr_partition --memory-margin 25 --csv runs/ir/hotspots/release_1.2/evr_partition_VDD.csv --segments-csv runs/ir/hotspots/release_1.2/evr_partition_VDD_segments.csv --rst runs/ir/hotspots/release_1.2/evr_partition_VDD.rst

evr_partition, VDD
~~~~~~~~~~~~~~~~~~

Spots are local maxima of the drop within 20 um. Excess is over the median within 60 um. The cells are those on the spot's rail segment, clock buffers first and then by distance from the spot, and clock buffers are counted within 15 um. Stack cuts are given for Via1/Via2/Via3/Via4/TopVia1, with the stack's resistance and its Via1 current. Through the nearer stack the drop is split into the drop at the top of the stack (grid), across its cuts (current times resistance) and along the rail to the spot. The foot of the stack is read as the least drop within 5 um of it on the rail.

A stack of two columns measures 42 ohm, and 89% of the rail stacks have two columns. The Via1 current of a stack is 3.64 uA at the median, 7.59 uA at the 90th percentile and 40.81 uA at most.

.. list-table::
   :header-rows: 1

   * - #
     - Place (um)
     - Drop (mV)
     - Excess (mV)
     - Cells
     - Clock buffers
     - West stack
     - East stack
     - Straps TM1/TM2 (um)
     - Grid/stack/rail (mV)
   * - 1
     - 312.8, 373.9
     - 0.503
     - 0.270
     - 3 register, 14 other logic. ``_17922_``, ``rebuffer6995``, ``_34567_``, ``_21592_``, ``_26538_``, ...
     - 1 (0 on the segment)
     - 12.7 um, 2/2/2/2/2 cuts, 42 ohm, 11.95 uA
     - 17.3 um, 2/2/2/2/2 cuts, 42 ohm, 9.59 uA
     - 10.7 / none
     - 0.000 / 0.502 / 0.001 (west)
   * - 2
     - 254.9, 374.2
     - 0.489
     - 0.228
     - 2 register, 6 other logic. ``rebuffer3179``, ``u_cassette0/tail[0]$_DFFE_PN0P_``, ``_27742_``, ``_33819_``, ``_22271_``, ...
     - 1 (0 on the segment)
     - 14.7 um, 2/2/2/2/2 cuts, 42 ohm, 11.61 uA
     - 15.3 um, 2/2/2/2/2 cuts, 42 ohm, 11.42 uA
     - 12.7 / none
     - 0.000 / 0.488 / 0.001 (west)
   * - 3
     - 221.3, 374.2
     - 0.488
     - 0.207
     - 2 register. ``u_hit_buffer0/out_data0[24]$_DFF_PN0_``, ``u_hit_buffer0/out_data0[15]$_DFF_PN0_``
     - 0 (0 on the segment)
     - rail end
     - 18.9 um, 2/2/2/2/2 cuts, 42 ohm, 11.61 uA
     - 9.1 / none
     - 0.000 / 0.488 / 0.000 (east)
   * - 4
     - 664.1, 71.8
     - 0.436
     - 0.115
     - 1 register, 2 memory-adjacent logic, 2 other logic. ``_18171_``, ``u_hit_buffer1/u_sram/read_data_reg[58]$_DFF_P_``, ``hold10433``, ``u_hit_buffer1/u_sram/u_macro_1051``, ``u_hit_buffer1/u_sram/u_macro_1096``
     - 2 (0 on the segment)
     - 3.9 um, 2/2/2/2/2 cuts, 42 ohm, 10.34 uA
     - rail end
     - 1.9 / none
     - 0.001 / 0.434 / 0.001 (west)
   * - 5
     - 677.8, 729.5
     - 0.431
     - 0.221
     - 1 clock buffer, 3 memory-adjacent logic. ``clkbuf_leaf_4_core_clk``, ``_32412_``, ``u_hit_buffer1/u_sram/u_macro_1268``, ``_32411_``
     - 3 (1 on the segment)
     - 17.6 um, 10/10/10/10/2 cuts, 10 ohm, 40.81 uA
     - rail end
     - 10.4 / none
     - -0.011 / 0.408 / 0.034 (west)
   * - 6
     - 519.4, 729.5
     - 0.429
     - 0.340
     - 1 clock buffer, 10 other logic. ``clkbuf_1_0_0_core_clk``, ``remap11277``, ``_25650_``, ``rebuffer4465``, ``_25787_``, ...
     - 1 (1 on the segment)
     - 9.2 um, 2/2/2/2/2 cuts, 42 ohm, 7.52 uA
     - 20.8 um, 2/2/2/2/2 cuts, 42 ohm, 9.39 uA
     - 7.2 / none
     - -0.004 / 0.316 / 0.117 (west)
   * - 7
     - 604.3, 26.6
     - 0.427
     - 0.099
     - 2 register, 10 other logic. ``_17806_``, ``_17815_``, ``_24241_``, ``_24504_``, ``_17816_``, ...
     - 1 (0 on the segment)
     - 4.1 um, 2/2/2/2/2 cuts, 42 ohm, 9.99 uA
     - 25.9 um, 2/2/2/2/2 cuts, 42 ohm, 10.12 uA
     - 2.1 / none
     - 0.000 / 0.420 / 0.007 (west)
   * - 8
     - 238.6, 729.5
     - 0.426
     - 0.318
     - 2 register, 2 memory-adjacent logic. ``u_hit_buffer0/u_sram/read_data_reg[58]$_DFF_P_``, ``u_hit_buffer0/u_sram/read_data_reg[59]$_DFF_P_``, ``u_hit_buffer0/u_sram/u_macro_1089``, ``u_hit_buffer0/u_sram/u_macro_1303``
     - 0 (0 on the segment)
     - rail end
     - 1.6 um, 2/2/2/2/2 cuts, 42 ohm, 9.97 uA
     - 0.0 / none
     - 0.000 / 0.419 / 0.007 (east)
   * - 9
     - 665.3, 207.9
     - 0.425
     - 0.182
     - 1 register, 2 memory-adjacent logic, 1 other logic. ``load_slew1408``, ``u_hit_buffer1/u_sram/read_data_reg[47]$_DFF_P_``, ``u_hit_buffer1/u_sram/u_macro_1124``, ``u_hit_buffer1/u_sram/u_macro_1068``
     - 0 (0 on the segment)
     - 5.1 um, 2/2/2/2/2 cuts, 42 ohm, 10.03 uA
     - rail end
     - 3.1 / none
     - 0.002 / 0.421 / 0.002 (west)
   * - 10
     - 582.0, 26.5
     - 0.422
     - 0.097
     - 1 register, 16 other logic. ``_24237_``, ``_33844_``, ``_24245_``, ``u_hit_buffer1/read_ptr[7]$_DFF_PN0_``, ``_33843_``, ...
     - 0 (0 on the segment)
     - 11.8 um, 2/2/2/2/2 cuts, 42 ohm, 9.99 uA
     - 18.2 um, 2/2/2/2/2 cuts, 42 ohm, 9.99 uA
     - 9.8 / none
     - -0.000 / 0.419 / 0.003 (west)

Of 668 rail segments with a clock buffer, 55 hold two or more.
The most crowded holds 3 at y = 343.98 um between x = 570.2 and 600.2 um (30.0 um), worst drop 0.208 mV: ``clkbuf_6_2__f_core_clk``, ``u_cassette1/g_entry[0].u_entry/u_data_gate/u_clock_gate``, ``u_cassette1/g_entry[4].u_entry/u_data_gate/u_clock_gate``.
The hottest holds 2 at y = 1069.74 um between x = 480.2 and 510.2 um, worst drop 0.364 mV: ``clkbuf_0__00180_``, ``u_cassette1/u_horizon_gate/u_clock_gate``.
