.. release 1.1 sign-off build: evr_partition VDD from build/evr_partition/final.def, build/signoff/evr_partition/ir/VDD.voltage.csv, build/signoff/evr_partition/ir/VDD.current.csv; made by scripts/ir_hotspots.py report --def build/evr_partition/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.1 sign-off build' --ir build/signoff/evr_partition/ir --rail VDD --level evr_partition --memory-margin 25 --csv runs/ir/hotspots/evr_partition_VDD.csv --segments-csv runs/ir/hotspots/evr_partition_VDD_segments.csv --rst runs/ir/hotspots/evr_partition_VDD.rst

evr_partition, VDD
~~~~~~~~~~~~~~~~~~

Spots are local maxima of the drop within 20 um. Excess is over the median within 60 um. The cells are those on the spot's rail segment, clock buffers first and then by distance from the spot, and clock buffers are counted within 15 um. Stack cuts are given for Via1/Via2/Via3/Via4/TopVia1, with the stack's resistance and its Via1 current. Through the nearer stack the drop is split into the drop at the top of the stack (grid), across its cuts (current times resistance) and along the rail to the spot. The foot of the stack is read as the least drop within 5 um of it on the rail.

A stack of two columns measures 42 ohm, and 100% of the rail stacks have two columns. The Via1 current of a stack is 4.02 uA at the median, 7.80 uA at the 90th percentile and 17.23 uA at most.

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
     - 648.2, 713.9
     - 0.727
     - 0.461
     - 1 clock buffer, 1 register, 5 other logic. ``clkbuf_leaf_4_core_clk``, ``u_cassette1/written_seen[4]$_DFF_PN0_``, ``_29022_``, ``_28461_``, ``_29026_``, ...
     - 2 (1 on the segment)
     - 18.1 um, 2/2/2/2/2 cuts, 42 ohm, 14.75 uA
     - 11.9 um, 2/2/2/2/2 cuts, 42 ohm, 17.23 uA
     - 9.9 / none
     - 0.001 / 0.724 / 0.002 (east)
   * - 2
     - 13.9, 1031.9
     - 0.713
     - 0.671
     - 2 clock buffer, 1 register, 3 other logic. ``clkbuf_0_core_clk``, ``clkbuf_leaf_0__00134_``, ``output866``, ``output871``, ``output868``, ...
     - 2 (2 on the segment)
     - rail end
     - 16.3 um, 2/2/2/2/2 cuts, 42 ohm, 6.40 uA
     - 14.3 / none
     - -0.004 / 0.269 / 0.448 (east)
   * - 3
     - 670.1, 34.5
     - 0.675
     - 0.286
     - 2 register, 1 memory-adjacent logic, 1 other logic. ``u_hit_buffer1/in_data[5]$_DFF_PN0_``, ``u_hit_buffer1/u_sram/read_data_reg[63]$_DFF_P_``, ``input222``, ``u_hit_buffer1/u_sram/u_macro_1047``
     - 0 (0 on the segment)
     - 10.0 um, 2/2/2/2/2 cuts, 42 ohm, 11.34 uA
     - rail end
     - 8.0 / none
     - -0.000 / 0.476 / 0.199 (west)
   * - 4
     - 667.2, 782.5
     - 0.669
     - 0.552
     - 1 clock buffer, 1 register, 1 memory-adjacent logic, 5 other logic. ``clkbuf_leaf_124_core_clk``, ``_34160_``, ``u_cassette1/settled_seen[5]$_DFF_PN0_``, ``hold11340``, ``fanout2481``, ...
     - 5 (1 on the segment)
     - 7.0 um, 2/2/2/2/2 cuts, 42 ohm, 15.83 uA
     - rail end
     - 5.0 / none
     - 0.000 / 0.665 / 0.004 (west)
   * - 5
     - 258.7, 351.5
     - 0.638
     - 0.256
     - 2 clock buffer, 2 register. ``u_hit_buffer0/u_head_gate/u_clock_gate``, ``clkbuf_leaf_8_core_clk``, ``u_hit_buffer0/out_data0[21]$_DFF_PN0_``, ``u_hit_buffer0/u_sram/read_data_reg[31]$_DFF_P_``
     - 4 (2 on the segment)
     - 18.5 um, 2/2/2/2/2 cuts, 42 ohm, 15.05 uA
     - 11.5 um, 2/2/2/2/2 cuts, 42 ohm, 15.14 uA
     - 9.5 / none
     - 0.000 / 0.636 / 0.002 (east)
   * - 6
     - 632.6, 49.1
     - 0.538
     - 0.151
     - 3 register, 6 other logic. ``_17804_``, ``_32622_``, ``_17800_``, ``u_hit_buffer1/read_ptr[2]$_DFF_PN0_``, ``_17801_``, ...
     - 0 (0 on the segment)
     - 2.5 um, 2/2/2/2/2 cuts, 42 ohm, 11.70 uA
     - 27.5 um, 2/2/2/2/2 cuts, 42 ohm, 12.93 uA
     - 0.5 / none
     - -0.009 / 0.491 / 0.056 (west)
   * - 7
     - 676.3, 653.9
     - 0.536
     - 0.220
     - 1 clock buffer, 2 register, 1 memory-adjacent logic. ``clkbuf_leaf_116_core_clk``, ``load_slew1478``, ``u_hit_buffer1/out_data1[8]$_DFF_PN0_``, ``u_hit_buffer1/u_sram/read_data_reg[10]$_DFF_P_``
     - 2 (1 on the segment)
     - 16.1 um, 2/2/2/2/2 cuts, 42 ohm, 12.76 uA
     - rail end
     - 11.9 / none
     - 0.000 / 0.536 / 0.000 (west)
   * - 8
     - 643.4, 653.9
     - 0.536
     - 0.239
     - 1 clock buffer, 1 register, 6 other logic. ``clkbuf_5_14__f_core_clk``, ``_34560_``, ``_33952_``, ``_26776_``, ``rebuffer11455``, ...
     - 2 (1 on the segment)
     - 13.3 um, 2/2/2/2/2 cuts, 42 ohm, 12.51 uA
     - 16.7 um, 2/2/2/2/2 cuts, 42 ohm, 12.76 uA
     - 11.3 / none
     - 0.001 / 0.525 / 0.010 (west)
   * - 9
     - 219.8, 215.5
     - 0.516
     - 0.211
     - 4 memory-adjacent logic, 11 other logic. ``u_hit_buffer0/u_sram/u_macro_1174``, ``_17774_``, ``load_slew1364``, ``load_slew2046``, ``_17776_``, ...
     - 0 (0 on the segment)
     - rail end
     - 20.3 um, 2/2/2/2/2 cuts, 42 ohm, 11.62 uA
     - 7.7 / none
     - -0.000 / 0.488 / 0.028 (east)
   * - 10
     - 231.8, 328.9
     - 0.504
     - 0.180
     - 1 clock buffer, 3 memory-adjacent logic, 7 other logic. ``clkbuf_leaf_38_core_clk``, ``hold11283``, ``hold11282``, ``_31551_``, ``_31541_``, ...
     - 1 (1 on the segment)
     - rail end
     - 8.3 um, 2/2/2/2/2 cuts, 42 ohm, 11.97 uA
     - 6.3 / none
     - 0.000 / 0.503 / 0.001 (east)

Of 608 rail segments with a clock buffer, 100 hold two or more.
The most crowded holds 4 at y = 510.30 um between x = 390.2 and 420.2 um (30.0 um), worst drop 0.345 mV: ``clkbuf_leaf_9__00141_``, ``clkbuf_leaf_9__00143_``, ``clkbuf_leaf_9__00144_``, ``clkbuf_leaf_9__00145_``.
The hottest holds 2 at y = 1031.94 um between x = 7.7 and 30.2 um, worst drop 0.713 mV: ``clkbuf_0_core_clk``, ``clkbuf_leaf_0__00134_``.
