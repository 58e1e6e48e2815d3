.. release 1.2 sign-off build: evr_top_eco VDD from build/evr_top_eco/final.def, build/signoff/evr_top_eco/ir/VDD.voltage.csv, build/signoff/evr_top_eco/ir/VDD.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top_eco/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build' --ir build/signoff/evr_top_eco/ir --rail VDD --level evr_top_eco --memory-margin 15 --csv runs/ir/hotspots/release_1.2/evr_top_eco_VDD.csv --segments-csv runs/ir/hotspots/release_1.2/evr_top_eco_VDD_segments.csv --rst runs/ir/hotspots/release_1.2/evr_top_eco_VDD.rst

evr_top_eco, VDD
~~~~~~~~~~~~~~~~

Spots are local maxima of the drop within 20 um. Excess is over the median within 60 um. The cells are those on the spot's rail segment, clock buffers first and then by distance from the spot, and clock buffers are counted within 15 um. Stack cuts are given for Via1/Via2/Via3/Via4/TopVia1, with the stack's resistance and its Via1 current. Through the nearer stack the drop is split into the drop at the top of the stack (grid), across its cuts (current times resistance) and along the rail to the spot. The foot of the stack is read as the least drop within 5 um of it on the rail.

A stack of two columns measures 42 ohm, and 62% of the rail stacks have two columns. The Via1 current of a stack is 6.02 uA at the median, 25.50 uA at the 90th percentile and 126.93 uA at most.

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
     - 4.031
     - 0.624
     - 1 clock buffer. ``clkbuf_1_0_0_core_clk``
     - 1 (1 on the segment)
     - 21.0 um, 2/2/2/2/2 cuts, 42 ohm, 14.97 uA
     - 39.0 um, 2/2/2/2/2 cuts, 42 ohm, 16.44 uA
     - 16.0 / 7.6
     - 3.220 / 0.629 / 0.182 (west)
   * - 2
     - 1272.7, 1175.6
     - 3.883
     - 0.220
     - 2 clock buffer, 6 register, 2 other logic. ``clkbuf_leaf_170_core_clk``, ``clkbuf_2_0__f_core_clk``, ``u_time_order/g_pair[1].u_node/u_output_buffer/head_data[17]$_DFFE_PN0P_``, ``u_time_order/g_pair[1].u_node/out_horizon[19]$_DFF_PN0_``, ``u_time_order/g_pair[1].u_node/out_horizon_valid$_DFF_PN0_``, ...
     - 2 (2 on the segment)
     - 7.4 um, 10/10/10/10/2 cuts, 10 ohm, 43.78 uA
     - 52.6 um, 10/10/10/10/2 cuts, 10 ohm, 41.52 uA
     - 2.4 / 7.6
     - 3.436 / 0.438 / 0.009 (west)
   * - 3
     - 1216.6, 1175.6
     - 3.857
     - 0.182
     - 3 register, 18 other logic. ``_26729_``, ``_26730_``, ``_39474_``, ``_39473_``, ``u_time_order/g_pair[1].u_node/u_output_buffer/tail_data[13]$_DFFE_PN0P_``, ...
     - 2 (0 on the segment)
     - 11.2 um, 10/10/10/10/2 cuts, 10 ohm, 33.68 uA
     - 48.8 um, 10/10/10/10/2 cuts, 10 ohm, 43.78 uA
     - 6.2 / 7.6
     - 3.441 / 0.337 / 0.079 (west)
   * - 4
     - 1167.4, 1228.5
     - 3.793
     - 0.112
     - 1 clock buffer, 3 register, 17 other logic. ``clkbuf_9_6_0_core_clk``, ``_36159_``, ``fanout11026``, ``_38224_``, ``load_slew5486``, ...
     - 1 (1 on the segment)
     - 22.0 um, 10/10/10/10/2 cuts, 10 ohm, 27.55 uA
     - 38.0 um, 10/10/10/10/2 cuts, 10 ohm, 33.48 uA
     - 17.0 / 21.3
     - 3.437 / 0.276 / 0.080 (west)
   * - 5
     - 1213.7, 1266.3
     - 3.783
     - 0.104
     - 1 clock buffer, 3 register, 10 other logic. ``clkbuf_leaf_167_core_clk``, ``_36029_``, ``fanout4742``, ``_31811_``, ``_37867_``, ...
     - 2 (1 on the segment)
     - 8.3 um, 10/10/10/10/2 cuts, 10 ohm, 29.58 uA
     - 51.7 um, 10/10/10/10/2 cuts, 10 ohm, 28.48 uA
     - 3.3 / 0.0
     - 3.438 / 0.296 / 0.049 (west)
   * - 6
     - 1183.7, 1175.6
     - 3.778
     - 0.101
     - 1 clock buffer, 4 register, 14 other logic. ``clkbuf_leaf_168_core_clk``, ``fanout11267``, ``u_time_order/g_pair[1].u_node/u_output_buffer/tail_data[20]$_DFFE_PN0P_``, ``load_slew3672``, ``_38399_``, ...
     - 0 (1 on the segment)
     - 38.3 um, 10/10/10/10/2 cuts, 10 ohm, 32.55 uA
     - 21.7 um, 10/10/10/10/2 cuts, 10 ohm, 33.68 uA
     - 16.7 / 7.6
     - 3.441 / 0.337 / 0.000 (east)
   * - 7
     - 1215.8, 1228.5
     - 3.778
     - 0.105
     - 5 register, 10 other logic. ``_38187_``, ``u_time_order/g_pair[1].u_node/u_output_buffer/tail_data[2]$_DFFE_PN0P_``, ``u_time_order/g_pair[1].u_node/u_output_buffer/tail_data[0]$_DFFE_PN0P_``, ``u_time_order/g_pair[1].u_node/u_output_buffer/tail_data[10]$_DFFE_PN0P_``, ``_38227_``, ...
     - 0 (0 on the segment)
     - 10.5 um, 10/10/10/10/2 cuts, 10 ohm, 33.48 uA
     - 49.5 um, 6/6/6/6/2 cuts, 15 ohm, 14.24 uA
     - 5.5 / 21.3
     - 3.443 / 0.335 / 0.000 (west)
   * - 8
     - 1237.0, 1228.5
     - 3.778
     - 0.111
     - 5 register, 10 other logic. ``rebuffer6235``, ``_38227_``, ``u_time_order/g_pair[1].u_node/u_output_buffer/tail_data[7]$_DFFE_PN0P_``, ``u_time_order/g_pair[1].u_node/u_output_buffer/tail_data[10]$_DFFE_PN0P_``, ``u_time_order/g_pair[1].u_node/out_horizon[5]$_DFF_PN0_``, ...
     - 0 (0 on the segment)
     - 31.6 um, 10/10/10/10/2 cuts, 10 ohm, 33.48 uA
     - 28.4 um, 6/6/6/6/2 cuts, 15 ohm, 14.24 uA
     - 23.4 / 21.3
     - 3.439 / 0.218 / 0.121 (east)
   * - 9
     - 1137.6, 1205.8
     - 3.775
     - 0.095
     - 1 clock buffer, 3 register, 25 other logic. ``clkbuf_leaf_159_core_clk``, ``_39547_``, ``_39524_``, ``_36246_``, ``_36243_``, ...
     - 1 (1 on the segment)
     - 52.2 um, 10/10/10/10/2 cuts, 10 ohm, 28.27 uA
     - 7.8 um, 10/10/10/10/2 cuts, 10 ohm, 26.33 uA
     - 2.8 / 0.0
     - 3.440 / 0.263 / 0.072 (east)
   * - 10
     - 1019.5, 1190.7
     - 3.770
     - 0.104
     - 1 clock buffer, 1 register, 9 other logic. ``clkbuf_leaf_105_core_clk``, ``u_time_order/g_held[0].held[1]$_DFFE_PN0P_``, ``_42892_``, ``_42889_``, ``_42891_``, ...
     - 1 (1 on the segment)
     - 54.2 um, 2/2/2/2/2 cuts, 42 ohm, 7.39 uA
     - 5.8 um, 2/2/2/2/2 cuts, 42 ohm, 8.58 uA
     - 0.8 / 0.0
     - 3.410 / 0.360 / 0.000 (east)

Of 880 rail segments with a clock buffer, 52 hold two or more.
The most crowded holds 3 at y = 1183.14 um between x = 2225.4 and 2285.4 um (60.0 um), worst drop 3.530 mV: ``clkbuf_leaf_327_core_clk``, ``clkbuf_leaf_329_core_clk``, ``clkbuf_leaf_330_core_clk``.
The hottest holds 2 at y = 1175.58 um between x = 1265.4 and 1325.4 um, worst drop 3.883 mV: ``clkbuf_2_0__f_core_clk``, ``clkbuf_leaf_170_core_clk``.
