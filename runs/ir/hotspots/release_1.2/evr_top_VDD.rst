.. release 1.2 sign-off build: evr_top VDD from build/evr_top/final.def, build/signoff/evr_top/ir/VDD.voltage.csv, build/signoff/evr_top/ir/VDD.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build' --ir build/signoff/evr_top/ir --rail VDD --level evr_top --memory-margin 15 --csv runs/ir/hotspots/release_1.2/evr_top_VDD.csv --segments-csv runs/ir/hotspots/release_1.2/evr_top_VDD_segments.csv --rst runs/ir/hotspots/release_1.2/evr_top_VDD.rst

evr_top, VDD
~~~~~~~~~~~~

Spots are local maxima of the drop within 20 um. Excess is over the median within 60 um. The cells are those on the spot's rail segment, clock buffers first and then by distance from the spot, and clock buffers are counted within 15 um. Stack cuts are given for Via1/Via2/Via3/Via4/TopVia1, with the stack's resistance and its Via1 current. Through the nearer stack the drop is split into the drop at the top of the stack (grid), across its cuts (current times resistance) and along the rail to the spot. The foot of the stack is read as the least drop within 5 um of it on the rail.

A stack of two columns measures 42 ohm, and 62% of the rail stacks have two columns. The Via1 current of a stack is 6.25 uA at the median, 25.38 uA at the 90th percentile and 138.10 uA at most.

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
     - 1826.4, 1175.6
     - 4.852
     - 0.633
     - 1 clock buffer. ``clkbuf_1_0_0_core_clk``
     - 1 (1 on the segment)
     - 21.0 um, 2/2/2/2/2 cuts, 42 ohm, 14.90 uA
     - 39.0 um, 2/2/2/2/2 cuts, 42 ohm, 14.70 uA
     - 16.0 / 7.6
     - 4.041 / 0.626 / 0.185 (west)
   * - 2
     - 1272.7, 1175.6
     - 4.623
     - 0.212
     - 2 clock buffer, 6 register, 2 other logic. ``clkbuf_leaf_170_core_clk``, ``clkbuf_2_0__f_core_clk``, ``u_time_order/g_pair[1].u_node/u_output_buffer/head_data[17]$_DFFE_PN0P_``, ``u_time_order/g_pair[1].u_node/out_horizon[19]$_DFF_PN0_``, ``u_time_order/g_pair[1].u_node/out_horizon_valid$_DFF_PN0_``, ...
     - 2 (2 on the segment)
     - 7.4 um, 10/10/10/10/2 cuts, 10 ohm, 43.69 uA
     - 52.6 um, 10/10/10/10/2 cuts, 10 ohm, 40.78 uA
     - 2.4 / 7.6
     - 4.177 / 0.437 / 0.009 (west)
   * - 3
     - 1216.6, 1175.6
     - 4.593
     - 0.184
     - 3 register, 18 other logic. ``_26729_``, ``_26730_``, ``_39474_``, ``_39473_``, ``u_time_order/g_pair[1].u_node/u_output_buffer/tail_data[13]$_DFFE_PN0P_``, ...
     - 2 (0 on the segment)
     - 11.2 um, 10/10/10/10/2 cuts, 10 ohm, 33.34 uA
     - 48.8 um, 10/10/10/10/2 cuts, 10 ohm, 43.69 uA
     - 6.2 / 7.6
     - 4.175 / 0.333 / 0.085 (west)
   * - 4
     - 1213.7, 1266.3
     - 4.521
     - 0.114
     - 1 clock buffer, 3 register, 10 other logic. ``clkbuf_leaf_167_core_clk``, ``_36029_``, ``fanout4742``, ``_31811_``, ``_37867_``, ...
     - 2 (1 on the segment)
     - 8.3 um, 10/10/10/10/2 cuts, 10 ohm, 29.39 uA
     - 51.7 um, 10/10/10/10/2 cuts, 10 ohm, 28.76 uA
     - 3.3 / 0.0
     - 4.171 / 0.294 / 0.056 (west)
   * - 5
     - 1167.4, 1228.5
     - 4.520
     - 0.113
     - 1 clock buffer, 3 register, 17 other logic. ``clkbuf_9_6_0_core_clk``, ``_36159_``, ``fanout11026``, ``_38224_``, ``load_slew5486``, ...
     - 1 (1 on the segment)
     - 22.0 um, 10/10/10/10/2 cuts, 10 ohm, 27.17 uA
     - 38.0 um, 10/10/10/10/2 cuts, 10 ohm, 32.97 uA
     - 17.0 / 21.3
     - 4.163 / 0.272 / 0.085 (west)
   * - 6
     - 1254.2, 1228.9
     - 4.507
     - 0.099
     - 5 register, 10 other logic. ``_24081_``, ``_24087_``, ``_24089_``, ``rebuffer8620``, ``_24135_``, ...
     - 1 (0 on the segment)
     - 48.9 um, 10/10/10/10/2 cuts, 10 ohm, 32.97 uA
     - 11.1 um, 6/6/6/6/2 cuts, 15 ohm, 14.50 uA
     - 6.1 / 21.3
     - 4.180 / 0.222 / 0.105 (east)
   * - 7
     - 1215.8, 1228.5
     - 4.506
     - 0.100
     - 5 register, 10 other logic. ``_38187_``, ``u_time_order/g_pair[1].u_node/u_output_buffer/tail_data[2]$_DFFE_PN0P_``, ``u_time_order/g_pair[1].u_node/u_output_buffer/tail_data[0]$_DFFE_PN0P_``, ``u_time_order/g_pair[1].u_node/u_output_buffer/tail_data[10]$_DFFE_PN0P_``, ``_38227_``, ...
     - 0 (0 on the segment)
     - 10.5 um, 10/10/10/10/2 cuts, 10 ohm, 32.97 uA
     - 49.5 um, 6/6/6/6/2 cuts, 15 ohm, 14.50 uA
     - 5.5 / 21.3
     - 4.176 / 0.330 / 0.000 (west)
   * - 8
     - 1521.6, 1243.6
     - 4.504
     - 0.110
     - 1 clock buffer, 2 other logic. ``clkbuf_9_7_0_core_clk``, ``rebuffer6410``, ``max_length3470``
     - 2 (1 on the segment)
     - 16.2 um, 6/6/6/6/2 cuts, 15 ohm, 19.69 uA
     - 43.8 um, 2/2/2/2/2 cuts, 42 ohm, 6.65 uA
     - 11.2 / 14.6
     - 4.152 / 0.302 / 0.050 (west)
   * - 9
     - 1134.2, 1206.2
     - 4.495
     - 0.091
     - 1 clock buffer, 3 register, 25 other logic. ``clkbuf_leaf_159_core_clk``, ``_36243_``, ``_36032_``, ``_36002_``, ``_39547_``, ...
     - 1 (1 on the segment)
     - 48.9 um, 10/10/10/10/2 cuts, 10 ohm, 27.96 uA
     - 11.1 um, 10/10/10/10/2 cuts, 10 ohm, 26.31 uA
     - 6.1 / 0.0
     - 4.164 / 0.263 / 0.068 (east)
   * - 10
     - 1124.2, 1175.6
     - 4.492
     - 0.081
     - 1 clock buffer, 4 register, 18 other logic. ``clkbuf_leaf_154_core_clk``, ``_38442_``, ``u_time_order/g_pair[1].u_node/u_output_buffer/head_data[71]$_DFFE_PN0P_``, ``fanout11266``, ``_38417_``, ...
     - 1 (1 on the segment)
     - 38.8 um, 6/6/6/6/2 cuts, 15 ohm, 21.39 uA
     - 21.2 um, 10/10/10/10/2 cuts, 10 ohm, 32.71 uA
     - 16.2 / 7.6
     - 4.163 / 0.327 / 0.002 (east)

Of 880 rail segments with a clock buffer, 52 hold two or more.
The most crowded holds 3 at y = 1183.14 um between x = 2225.4 and 2285.4 um (60.0 um), worst drop 4.266 mV: ``clkbuf_leaf_327_core_clk``, ``clkbuf_leaf_329_core_clk``, ``clkbuf_leaf_330_core_clk``.
The hottest holds 2 at y = 1175.58 um between x = 1265.4 and 1325.4 um, worst drop 4.623 mV: ``clkbuf_2_0__f_core_clk``, ``clkbuf_leaf_170_core_clk``.
