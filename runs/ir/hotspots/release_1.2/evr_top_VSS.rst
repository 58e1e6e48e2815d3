.. release 1.2 sign-off build: evr_top VSS from build/evr_top/final.def, build/signoff/evr_top/ir/VSS.voltage.csv, build/signoff/evr_top/ir/VSS.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build' --ir build/signoff/evr_top/ir --rail VSS --level evr_top --memory-margin 15 --csv runs/ir/hotspots/release_1.2/evr_top_VSS.csv --segments-csv runs/ir/hotspots/release_1.2/evr_top_VSS_segments.csv --rst runs/ir/hotspots/release_1.2/evr_top_VSS.rst

evr_top, VSS
~~~~~~~~~~~~

Spots are local maxima of the drop within 20 um. Excess is over the median within 60 um. The cells are those on the spot's rail segment, clock buffers first and then by distance from the spot, and clock buffers are counted within 15 um. Stack cuts are given for Via1/Via2/Via3/Via4/TopVia1, with the stack's resistance and its Via1 current. Through the nearer stack the drop is split into the drop at the top of the stack (grid), across its cuts (current times resistance) and along the rail to the spot. The foot of the stack is read as the least drop within 5 um of it on the rail.

A stack of two columns measures 42 ohm, and 64% of the rail stacks have two columns. The Via1 current of a stack is 6.51 uA at the median, 26.74 uA at the 90th percentile and 97.40 uA at most.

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
     - 4.971
     - 0.217
     - 25 other logic. ``input439``, ``input441``, ``input440``, ``input445``, ``input438``, ...
     - 0 (0 on the segment)
     - 46.3 um, 2/2/2/2/2 cuts, 42 ohm, 14.72 uA
     - 13.7 um, 2/2/2/2/2 cuts, 42 ohm, 24.82 uA
     - 6.4 / 9.6
     - 3.856 / 1.042 / 0.073 (east)
   * - 2
     - 1390.1, 30.5
     - 4.880
     - 0.158
     - 38 other logic. ``input184``, ``input191``, ``input185``, ``input192``, ``input183``, ...
     - 0 (0 on the segment)
     - 34.8 um, 2/2/2/2/2 cuts, 42 ohm, 16.99 uA
     - 25.2 um, 2/2/2/2/2 cuts, 42 ohm, 21.17 uA
     - 20.2 / 9.6
     - 3.879 / 0.889 / 0.112 (east)
   * - 3
     - 2331.8, 30.2
     - 4.829
     - 0.140
     - 38 other logic. ``input320``, ``input321``, ``input317``, ``input322``, ``input319``, ...
     - 0 (0 on the segment)
     - 16.5 um, 2/2/2/2/2 cuts, 42 ohm, 17.06 uA
     - 43.5 um, 2/2/2/2/2 cuts, 42 ohm, 12.54 uA
     - 0.0 / 9.6
     - 4.040 / 0.717 / 0.072 (west)
   * - 4
     - 469.0, 30.5
     - 4.776
     - 0.199
     - 21 other logic. ``input109``, ``input111``, ``input105``, ``input108``, ``input113``, ...
     - 0 (0 on the segment)
     - 13.6 um, 2/2/2/2/2 cuts, 42 ohm, 21.99 uA
     - 46.4 um, 2/2/2/2/2 cuts, 42 ohm, 15.15 uA
     - 8.6 / 9.6
     - 3.804 / 0.924 / 0.048 (west)
   * - 5
     - 1824.0, 1179.4
     - 4.600
     - 0.361
     - 1 clock buffer, 2 register, 4 other logic. ``clkbuf_1_0_0_core_clk``, ``u_time_order/g_held[2].held[2]$_DFFE_PN0P_``, ``load_slew3621``, ``_42870_``, ``_42872_``, ...
     - 1 (1 on the segment)
     - 48.6 um, 2/2/2/2/2 cuts, 42 ohm, 11.03 uA
     - 11.4 um, 6/6/6/6/2 cuts, 15 ohm, 35.59 uA
     - 6.4 / 9.7
     - 4.047 / 0.546 / 0.007 (east)
   * - 6
     - 2361.9, 1269.8
     - 4.569
     - 0.119
     - 3 register, 17 other logic. ``load_slew4110``, ``_36903_``, ``fanout11082``, ``u_time_order/g_pair[2].u_node/u_output_buffer/tail_data[14]$_DFFE_PN0P_``, ``_36902_``, ...
     - 0 (0 on the segment)
     - 46.5 um, 2/2/2/2/2 cuts, 42 ohm, 9.29 uA
     - 13.5 um, 6/6/6/6/2 cuts, 15 ohm, 25.60 uA
     - 8.5 / 25.4
     - 4.167 / 0.393 / 0.009 (east)
   * - 7
     - 2400.5, 1270.1
     - 4.564
     - 0.132
     - 1 clock buffer, 3 register, 9 other logic. ``clkbuf_leaf_344_core_clk``, ``_27193_``, ``_36967_``, ``u_time_order/g_half[1].u_node/u_output_buffer/head_data[53]$_DFFE_PN0P_``, ``_35836_``, ...
     - 1 (1 on the segment)
     - 25.1 um, 6/6/6/6/2 cuts, 15 ohm, 25.60 uA
     - 34.9 um, 6/6/6/6/2 cuts, 15 ohm, 25.58 uA
     - 20.1 / 25.4
     - 4.167 / 0.393 / 0.004 (west)
   * - 8
     - 2292.5, 1270.1
     - 4.561
     - 0.090
     - 3 register, 15 other logic. ``u_time_order/g_half[1].u_node/u_output_buffer/tail_data[14]$_DFFE_PN0P_``, ``_35750_``, ``_35826_``, ``fanout11007``, ``_35827_``, ...
     - 1 (0 on the segment)
     - 37.1 um, 2/2/2/2/2 cuts, 42 ohm, 8.91 uA
     - 22.9 um, 2/2/2/2/2 cuts, 42 ohm, 9.29 uA
     - 17.9 / 25.4
     - 4.169 / 0.390 / 0.002 (east)
   * - 9
     - 2471.5, 1270.1
     - 4.557
     - 0.127
     - 5 register, 8 other logic. ``_36877_``, ``_35832_``, ``load_slew2387``, ``_36876_``, ``_42529_``, ...
     - 0 (0 on the segment)
     - 36.2 um, 6/6/6/6/2 cuts, 15 ohm, 25.58 uA
     - 23.8 um, 6/6/6/6/2 cuts, 15 ohm, 23.85 uA
     - 18.8 / 25.4
     - 4.155 / 0.366 / 0.036 (east)
   * - 10
     - 2216.2, 1179.4
     - 4.552
     - 0.124
     - 1 clock buffer, 3 register, 15 other logic. ``clkbuf_leaf_327_core_clk``, ``_37092_``, ``_37218_``, ``_39054_``, ``_38968_``, ...
     - 0 (1 on the segment)
     - 20.8 um, 6/6/6/6/2 cuts, 15 ohm, 20.78 uA
     - 39.2 um, 6/6/6/6/2 cuts, 15 ohm, 24.18 uA
     - 15.8 / 9.7
     - 4.159 / 0.319 / 0.074 (west)

Of 878 rail segments with a clock buffer, 55 hold two or more.
The most crowded holds 3 at y = 1315.44 um between x = 3695.4 and 3739.8 um (44.4 um), worst drop 3.760 mV: ``_44521_``, ``clkbuf_3_4__f_jtag_tck``, ``clkbuf_leaf_7_jtag_tck``.
The hottest holds 2 at y = 1224.72 um between x = 2495.4 and 2555.4 um, worst drop 4.514 mV: ``clkbuf_leaf_352_core_clk``, ``clkbuf_leaf_376_core_clk``.
