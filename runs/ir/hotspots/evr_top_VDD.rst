.. release 1.1 sign-off build: evr_top VDD from build/evr_top/final.def, build/signoff/evr_top/ir/VDD.voltage.csv, build/signoff/evr_top/ir/VDD.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.1 sign-off build' --ir build/signoff/evr_top/ir --rail VDD --level evr_top --memory-margin 15 --csv runs/ir/hotspots/evr_top_VDD.csv --segments-csv runs/ir/hotspots/evr_top_VDD_segments.csv --rst runs/ir/hotspots/evr_top_VDD.rst

evr_top, VDD
~~~~~~~~~~~~

Spots are local maxima of the drop within 20 um. Excess is over the median within 60 um. The cells are those on the spot's rail segment, clock buffers first and then by distance from the spot, and clock buffers are counted within 15 um. Stack cuts are given for Via1/Via2/Via3/Via4/TopVia1, with the stack's resistance and its Via1 current. Through the nearer stack the drop is split into the drop at the top of the stack (grid), across its cuts (current times resistance) and along the rail to the spot. The foot of the stack is read as the least drop within 5 um of it on the rail.

A stack of two columns measures 42 ohm, and 100% of the rail stacks have two columns. The Via1 current of a stack is 10.46 uA at the median, 21.27 uA at the 90th percentile and 57.85 uA at most.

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
     - 711.8, 1440.2
     - 5.676
     - 2.128
     - 1 register, 1 memory-adjacent logic. ``_26744_``, ``u_histogram/g_bank[4].u_bank/transport_addr[7]$_DFFE_PN0P_``
     - 0 (0 on the segment)
     - rail end
     - 13.5 um, 2/2/2/2/2 cuts, 42 ohm, 57.85 uA
     - 8.5 / 8.0
     - 3.246 / 2.430 / 0.000 (east)
   * - 2
     - 1156.3, 1228.5
     - 5.442
     - 0.585
     - 2 clock buffer, 4 register, 15 other logic. ``clkbuf_2_0__f_core_clk``, ``clkbuf_11_33__f_core_clk``, ``u_time_order/g_pair[1].u_node/u_output_buffer/tail_data[62]$_DFFE_PN0P_``, ``_38479_``, ``_38381_``, ...
     - 2 (2 on the segment)
     - 11.0 um, 2/2/2/2/2 cuts, 42 ohm, 31.58 uA
     - 49.0 um, 2/2/2/2/2 cuts, 42 ohm, 30.03 uA
     - 6.0 / 21.3
     - 4.112 / 1.326 / 0.004 (west)
   * - 3
     - 1212.5, 1228.5
     - 5.386
     - 0.498
     - 2 register, 21 other logic. ``_34765_``, ``_34933_``, ``rebuffer5629``, ``u_time_order/g_pair[1].u_node/u_output_buffer/head_data[74]$_DFFE_PN0P_``, ``_35129_``, ...
     - 1 (0 on the segment)
     - 7.1 um, 2/2/2/2/2 cuts, 42 ohm, 30.03 uA
     - 52.9 um, 2/2/2/2/2 cuts, 42 ohm, 22.45 uA
     - 2.1 / 21.3
     - 4.125 / 1.261 / 0.000 (west)
   * - 4
     - 1957.0, 1281.4
     - 5.217
     - 0.724
     - 2 clock buffer, 3 register, 7 memory-adjacent logic, 4 other logic. ``clkbuf_leaf_270_core_clk``, ``clkbuf_9_1_0_core_clk``, ``rebuffer7700``, ``load_slew5268``, ``u_histogram/g_bank[6].u_bank/capture_valid$_DFF_PN0_``, ...
     - 1 (2 on the segment)
     - 31.6 um, 2/2/2/2/2 cuts, 42 ohm, 28.89 uA
     - 28.4 um, 2/2/2/2/2 cuts, 42 ohm, 29.65 uA
     - 23.4 / 0.0
     - 3.971 / 1.245 / 0.001 (east)
   * - 5
     - 1411.7, 1251.2
     - 5.208
     - 0.309
     - 3 clock buffer, 5 register, 14 other logic. ``clkbuf_leaf_205_core_clk``, ``clkbuf_leaf_207_core_clk``, ``clkbuf_11_6__f_core_clk``, ``u_time_order/g_half[0].u_node/u_output_buffer/tail_data[13]$_DFFE_PN0P_``, ``fanout11929``, ...
     - 1 (3 on the segment)
     - 26.3 um, 2/2/2/2/2 cuts, 42 ohm, 24.78 uA
     - 33.7 um, 2/2/2/2/2 cuts, 42 ohm, 25.38 uA
     - 21.3 / 7.0
     - 4.136 / 1.041 / 0.031 (west)
   * - 6
     - 1433.5, 1251.2
     - 5.207
     - 0.312
     - 3 clock buffer, 5 register, 14 other logic. ``clkbuf_leaf_207_core_clk``, ``clkbuf_11_6__f_core_clk``, ``clkbuf_leaf_205_core_clk``, ``_34797_``, ``_26848_``, ...
     - 2 (3 on the segment)
     - 48.2 um, 2/2/2/2/2 cuts, 42 ohm, 24.78 uA
     - 11.8 um, 2/2/2/2/2 cuts, 42 ohm, 25.38 uA
     - 6.8 / 7.0
     - 4.131 / 1.066 / 0.010 (east)
   * - 7
     - 1283.8, 1228.2
     - 5.203
     - 0.281
     - 1 clock buffer, 38 other logic. ``clkbuf_11_34__f_core_clk``, ``_24490_``, ``_24494_``, ``_24458_``, ``_24427_``, ...
     - 1 (1 on the segment)
     - 18.5 um, 2/2/2/2/2 cuts, 42 ohm, 22.45 uA
     - 41.5 um, 2/2/2/2/2 cuts, 42 ohm, 23.88 uA
     - 13.5 / 21.3
     - 4.133 / 0.943 / 0.127 (west)
   * - 8
     - 1351.9, 1228.5
     - 5.175
     - 0.284
     - 2 clock buffer, 4 register, 14 other logic. ``clkbuf_leaf_379_core_clk``, ``clkbuf_11_35__f_core_clk``, ``u_time_order/g_half[0].u_node/out_horizon[27]$_DFF_PN0_``, ``rebuffer7664``, ``load_slew5064``, ...
     - 2 (2 on the segment)
     - 26.6 um, 2/2/2/2/2 cuts, 42 ohm, 23.88 uA
     - 33.4 um, 2/2/2/2/2 cuts, 42 ohm, 23.76 uA
     - 21.6 / 21.3
     - 4.137 / 1.003 / 0.035 (west)
   * - 9
     - 1303.2, 1251.2
     - 5.150
     - 0.224
     - 4 register, 8 other logic. ``_35165_``, ``_24385_``, ``_24390_``, ``u_time_order/g_half[0].u_node/out_horizon[21]$_DFF_PN0_``, ``_24396_``, ...
     - 0 (0 on the segment)
     - 37.8 um, 2/2/2/2/2 cuts, 42 ohm, 22.36 uA
     - 22.2 um, 2/2/2/2/2 cuts, 42 ohm, 24.11 uA
     - 17.2 / 7.0
     - 4.137 / 1.013 / 0.000 (east)
   * - 10
     - 1587.8, 1251.2
     - 5.081
     - 0.321
     - 5 register, 10 other logic. ``_36722_``, ``scan_enable_buffer_0_514``, ``_36721_``, ``_36757_``, ``_36795_``, ...
     - 2 (0 on the segment)
     - 22.5 um, 2/2/2/2/2 cuts, 42 ohm, 23.13 uA
     - 37.5 um, 2/2/2/2/2 cuts, 42 ohm, 14.82 uA
     - 17.5 / 7.0
     - 4.110 / 0.971 / 0.000 (west)

Of 731 rail segments with a clock buffer, 137 hold two or more.
The most crowded holds 4 at y = 1326.78 um between x = 3665.4 and 3725.4 um (60.0 um), worst drop 3.125 mV: ``clkbuf_0_jtag_tck``, ``clkbuf_leaf_10_jtag_tck``, ``clkbuf_leaf_3_jtag_tck``, ``clkbuf_leaf_7_jtag_tck``.
The hottest holds 2 at y = 1228.50 um between x = 1145.4 and 1205.4 um, worst drop 5.442 mV: ``clkbuf_11_33__f_core_clk``, ``clkbuf_2_0__f_core_clk``.
