.. release 1.1 sign-off build: evr_top VSS from build/evr_top/final.def, build/signoff/evr_top/ir/VSS.voltage.csv, build/signoff/evr_top/ir/VSS.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.1 sign-off build' --ir build/signoff/evr_top/ir --rail VSS --level evr_top --memory-margin 15 --csv runs/ir/hotspots/evr_top_VSS.csv --segments-csv runs/ir/hotspots/evr_top_VSS_segments.csv --rst runs/ir/hotspots/evr_top_VSS.rst

evr_top, VSS
~~~~~~~~~~~~

Spots are local maxima of the drop within 20 um. Excess is over the median within 60 um. The cells are those on the spot's rail segment, clock buffers first and then by distance from the spot, and clock buffers are counted within 15 um. Stack cuts are given for Via1/Via2/Via3/Via4/TopVia1, with the stack's resistance and its Via1 current. Through the nearer stack the drop is split into the drop at the top of the stack (grid), across its cuts (current times resistance) and along the rail to the spot. The foot of the stack is read as the least drop within 5 um of it on the rail.

A stack of two columns measures 42 ohm, and 100% of the rail stacks have two columns. The Via1 current of a stack is 10.36 uA at the median, 21.99 uA at the 90th percentile and 65.16 uA at most.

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
     - 715.7, 1444.0
     - 6.146
     - 2.361
     - 2 register, 2 memory-adjacent logic, 2 other logic. ``_26742_``, ``_26744_``, ``_26745_``, ``load_slew2409``, ``u_histogram/g_bank[4].u_bank/transport_addr[6]$_DFFE_PN0P_``, ...
     - 0 (0 on the segment)
     - rail end
     - 24.5 um, 2/2/2/2/2 cuts, 42 ohm, 65.16 uA
     - 19.5 / 1.7
     - 3.409 / 2.737 / 0.000 (east)
   * - 2
     - 1458.2, 1292.8
     - 5.849
     - 1.295
     - 1 clock buffer. ``clkbuf_5_0_0_core_clk``
     - 0 (1 on the segment)
     - rail end
     - 17.1 um, 2/2/2/2/2 cuts, 42 ohm, 51.83 uA
     - 12.1 / 2.9
     - 3.672 / 2.177 / 0.000 (east)
   * - 3
     - 1479.1, 1421.3
     - 5.704
     - 1.731
     - 1 clock buffer, 1 register, 2 other logic. ``clkbuf_9_0_0_core_clk``, ``_33084_``, ``_33094_``, ``u_histogram/g_bank[2].u_bank/write_data[0]$_DFF_PN0_``
     - 1 (1 on the segment)
     - 3.8 um, 2/2/2/2/2 cuts, 42 ohm, 54.46 uA
     - rail end
     - 0.0 / 24.4
     - 3.404 / 2.287 / 0.013 (west)
   * - 4
     - 1131.8, 1224.7
     - 5.371
     - 0.643
     - 2 clock buffer, 3 register, 15 other logic. ``clkbuf_11_32__f_core_clk``, ``clkbuf_2_0__f_core_clk``, ``_37271_``, ``_37164_``, ``_37263_``, ...
     - 1 (2 on the segment)
     - 16.5 um, 2/2/2/2/2 cuts, 42 ohm, 33.22 uA
     - 43.5 um, 2/2/2/2/2 cuts, 42 ohm, 30.39 uA
     - 11.5 / 0.0
     - 3.971 / 1.395 / 0.005 (west)
   * - 5
     - 1106.9, 1224.7
     - 5.370
     - 0.657
     - 2 clock buffer, 1 register, 24 other logic. ``clkbuf_10_32_0_core_clk``, ``clkbuf_leaf_354_core_clk``, ``_24379_``, ``_25571_``, ``_24378_``, ...
     - 1 (2 on the segment)
     - 51.5 um, 2/2/2/2/2 cuts, 42 ohm, 29.10 uA
     - 8.5 um, 2/2/2/2/2 cuts, 42 ohm, 33.22 uA
     - 3.5 / 0.0
     - 3.971 / 1.395 / 0.004 (east)
   * - 6
     - 2779.6, 1194.1
     - 5.313
     - 0.479
     - 2 clock buffer, 4 register, 1 other logic. ``clkbuf_leaf_143_core_clk``, ``clkbuf_leaf_145_core_clk``, ``u_time_order/g_pair[3].u_node/u_output_buffer/head_data[58]$_DFFE_PN0P_``, ``load_slew4725``, ``u_regs/count_pulse[4]$_DFF_PN0_``, ...
     - 1 (2 on the segment)
     - 44.2 um, 2/2/2/2/2 cuts, 42 ohm, 29.69 uA
     - 15.8 um, 2/2/2/2/2 cuts, 42 ohm, 29.61 uA
     - 10.8 / 24.8
     - 4.046 / 1.244 / 0.023 (east)
   * - 7
     - 2710.6, 1194.7
     - 5.312
     - 0.415
     - 1 clock buffer, 5 register, 8 other logic. ``clkbuf_leaf_148_core_clk``, ``rebuffer6114``, ``_42870_``, ``u_time_order/sent_cassette[2]$_DFF_PN0_``, ``_36430_``, ...
     - 1 (1 on the segment)
     - 35.2 um, 2/2/2/2/2 cuts, 42 ohm, 27.99 uA
     - 24.8 um, 2/2/2/2/2 cuts, 42 ohm, 29.69 uA
     - 19.8 / 24.8
     - 4.064 / 1.247 / 0.001 (east)
   * - 8
     - 2652.0, 1194.7
     - 5.271
     - 0.354
     - 3 register, 12 other logic. ``rebuffer6116``, ``_42915_``, ``_23985_``, ``rebuffer6135``, ``_24046_``, ...
     - 1 (0 on the segment)
     - 36.7 um, 2/2/2/2/2 cuts, 42 ohm, 27.14 uA
     - 23.3 um, 2/2/2/2/2 cuts, 42 ohm, 27.99 uA
     - 18.3 / 24.8
     - 4.089 / 1.176 / 0.006 (east)
   * - 9
     - 2536.3, 1194.3
     - 5.264
     - 0.313
     - 2 clock buffer, 1 register, 24 other logic. ``clkbuf_leaf_132_core_clk``, ``clkbuf_leaf_129_core_clk``, ``_34522_``, ``_34615_``, ``_34629_``, ...
     - 1 (2 on the segment)
     - 40.9 um, 2/2/2/2/2 cuts, 42 ohm, 25.76 uA
     - 19.1 um, 2/2/2/2/2 cuts, 42 ohm, 26.35 uA
     - 14.1 / 24.8
     - 4.126 / 1.107 / 0.031 (east)
   * - 10
     - 2520.0, 1232.6
     - 5.256
     - 0.239
     - 1 clock buffer, 3 register, 21 other logic. ``clkbuf_leaf_133_core_clk``, ``rebuffer13327``, ``u_time_order/g_half[1].u_node/u_output_buffer/tail_data[66]$_DFFE_PN0P_``, ``rebuffer13326``, ``_34399_``, ...
     - 2 (1 on the segment)
     - 24.6 um, 2/2/2/2/2 cuts, 42 ohm, 24.82 uA
     - 35.4 um, 2/2/2/2/2 cuts, 42 ohm, 26.19 uA
     - 19.6 / 0.0
     - 4.135 / 1.042 / 0.079 (west)

Of 728 rail segments with a clock buffer, 144 hold two or more.
The most crowded holds 4 at y = 1557.36 um between x = 1775.4 and 1835.4 um (60.0 um), worst drop 3.951 mV: ``clkbuf_10_3__f_core_clk``, ``clkbuf_11_14__f_core_clk``, ``clkbuf_leaf_256_core_clk``, ``clkbuf_leaf_259_core_clk``.
The hottest holds 2 at y = 1443.96 um between x = 740.2 and 753.1 um, worst drop 6.146 mV: ``clkbuf_8_4_0_core_clk``, ``clkbuf_9_6_0_core_clk``.
