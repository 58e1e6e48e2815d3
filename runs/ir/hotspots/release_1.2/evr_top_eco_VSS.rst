.. release 1.2 sign-off build: evr_top_eco VSS from build/evr_top_eco/final.def, build/signoff/evr_top_eco/ir/VSS.voltage.csv, build/signoff/evr_top_eco/ir/VSS.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top_eco/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build' --ir build/signoff/evr_top_eco/ir --rail VSS --level evr_top_eco --memory-margin 15 --csv runs/ir/hotspots/release_1.2/evr_top_eco_VSS.csv --segments-csv runs/ir/hotspots/release_1.2/evr_top_eco_VSS_segments.csv --rst runs/ir/hotspots/release_1.2/evr_top_eco_VSS.rst

evr_top_eco, VSS
~~~~~~~~~~~~~~~~

Spots are local maxima of the drop within 20 um. Excess is over the median within 60 um. The cells are those on the spot's rail segment, clock buffers first and then by distance from the spot, and clock buffers are counted within 15 um. Stack cuts are given for Via1/Via2/Via3/Via4/TopVia1, with the stack's resistance and its Via1 current. Through the nearer stack the drop is split into the drop at the top of the stack (grid), across its cuts (current times resistance) and along the rail to the spot. The foot of the stack is read as the least drop within 5 um of it on the rail.

A stack of two columns measures 42 ohm, and 64% of the rail stacks have two columns. The Via1 current of a stack is 6.50 uA at the median, 26.50 uA at the 90th percentile and 73.81 uA at most.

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
     - 3261.6, 30.0
     - 4.367
     - 0.220
     - 25 other logic. ``input439``, ``input441``, ``input440``, ``input445``, ``input438``, ...
     - 0 (0 on the segment)
     - 46.3 um, 2/2/2/2/2 cuts, 42 ohm, 15.10 uA
     - 13.7 um, 2/2/2/2/2 cuts, 42 ohm, 25.53 uA
     - 6.4 / 0.0
     - 3.228 / 1.072 / 0.067 (east)
   * - 2
     - 1390.1, 30.5
     - 4.149
     - 0.156
     - 38 other logic. ``input184``, ``input191``, ``input185``, ``input192``, ``input183``, ...
     - 0 (0 on the segment)
     - 34.8 um, 2/2/2/2/2 cuts, 42 ohm, 17.43 uA
     - 25.2 um, 2/2/2/2/2 cuts, 42 ohm, 21.46 uA
     - 20.2 / 3.2
     - 3.132 / 0.901 / 0.116 (east)
   * - 3
     - 2331.8, 30.2
     - 4.148
     - 0.144
     - 38 other logic. ``input320``, ``input321``, ``input317``, ``input322``, ``input319``, ...
     - 0 (0 on the segment)
     - 16.5 um, 2/2/2/2/2 cuts, 42 ohm, 18.10 uA
     - 43.5 um, 2/2/2/2/2 cuts, 42 ohm, 13.73 uA
     - 0.0 / 0.0
     - 3.312 / 0.760 / 0.076 (west)
   * - 4
     - 448.4, 30.5
     - 4.147
     - 0.196
     - 25 other logic. ``input53``, ``input60``, ``input56``, ``input61``, ``load_slew11238``, ...
     - 0 (0 on the segment)
     - 53.0 um, 2/2/2/2/2 cuts, 42 ohm, 22.55 uA
     - 7.0 um, 2/2/2/2/2 cuts, 42 ohm, 25.26 uA
     - 0.2 / 0.0
     - 2.993 / 1.061 / 0.093 (east)
   * - 5
     - 1824.0, 1179.4
     - 3.853
     - 0.361
     - 1 clock buffer, 2 register, 4 other logic. ``clkbuf_1_0_0_core_clk``, ``u_time_order/g_held[2].held[2]$_DFFE_PN0P_``, ``load_slew3621``, ``_42870_``, ``_42872_``, ...
     - 1 (1 on the segment)
     - 48.6 um, 2/2/2/2/2 cuts, 42 ohm, 11.03 uA
     - 11.4 um, 6/6/6/6/2 cuts, 15 ohm, 35.63 uA
     - 6.4 / 9.7
     - 3.300 / 0.546 / 0.007 (east)
   * - 6
     - 2237.3, 1375.9
     - 3.846
     - 0.464
     - 1 clock buffer, 2 register, 1 memory-adjacent logic. ``clkbuf_leaf_303_core_clk``, ``rebuffer7773``, ``u_histogram/g_bank[3].u_bank/write_addr[4]$_DFF_PN0_``, ``u_histogram/g_bank[3].u_bank/capture_addr[4]$_DFF_PN0_``
     - 0 (1 on the segment)
     - 26.5 um, 2/2/2/2/2 cuts, 42 ohm, 21.99 uA
     - rail end
     - 21.5 / 0.0
     - 2.910 / 0.924 / 0.012 (west)
   * - 7
     - 2233.5, 1398.3
     - 3.845
     - 0.547
     - 1 clock buffer, 3 register, 2 other logic. ``clkbuf_leaf_304_core_clk``, ``u_histogram/g_bank[3].u_bank/access_addr[5]$_DFF_PN0_``, ``u_histogram/g_bank[3].u_bank/capture_addr[8]$_DFF_PN0_``, ``_43791_``, ``_43790_``, ...
     - 1 (1 on the segment)
     - 22.7 um, 2/2/2/2/2 cuts, 42 ohm, 22.19 uA
     - rail end
     - 17.7 / 3.9
     - 2.899 / 0.932 / 0.014 (west)
   * - 8
     - 2361.9, 1269.8
     - 3.834
     - 0.118
     - 3 register, 17 other logic. ``load_slew4110``, ``_36903_``, ``fanout11082``, ``u_time_order/g_pair[2].u_node/u_output_buffer/tail_data[14]$_DFFE_PN0P_``, ``_36902_``, ...
     - 0 (0 on the segment)
     - 46.5 um, 2/2/2/2/2 cuts, 42 ohm, 9.32 uA
     - 13.5 um, 6/6/6/6/2 cuts, 15 ohm, 25.79 uA
     - 8.5 / 25.4
     - 3.429 / 0.396 / 0.009 (east)
   * - 9
     - 2203.7, 1398.6
     - 3.831
     - 0.531
     - none
     - 0 (0 on the segment)
     - rail end
     - 7.1 um, 2/2/2/2/2 cuts, 42 ohm, 22.19 uA
     - 2.1 / 3.9
     - 2.899 / 0.932 / 0.000 (east)
   * - 10
     - 2403.4, 1270.1
     - 3.830
     - 0.135
     - 1 clock buffer, 3 register, 9 other logic. ``clkbuf_leaf_344_core_clk``, ``u_time_order/g_half[1].u_node/u_output_buffer/head_data[53]$_DFFE_PN0P_``, ``_27193_``, ``_35836_``, ``_36967_``, ...
     - 1 (1 on the segment)
     - 28.0 um, 6/6/6/6/2 cuts, 15 ohm, 25.79 uA
     - 32.0 um, 6/6/6/6/2 cuts, 15 ohm, 25.61 uA
     - 23.0 / 25.4
     - 3.429 / 0.396 / 0.005 (west)

Of 878 rail segments with a clock buffer, 55 hold two or more.
The most crowded holds 3 at y = 1315.44 um between x = 3695.4 and 3739.8 um (44.4 um), worst drop 3.158 mV: ``_44521_``, ``clkbuf_3_4__f_jtag_tck``, ``clkbuf_leaf_7_jtag_tck``.
The hottest holds 2 at y = 1224.72 um between x = 2495.4 and 2555.4 um, worst drop 3.792 mV: ``clkbuf_leaf_352_core_clk``, ``clkbuf_leaf_376_core_clk``.
