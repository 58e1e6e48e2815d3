.. release 1.1 sign-off build: evr_top_eco VDD from build/evr_top_eco/final.def, build/signoff/evr_top_eco/ir/VDD.voltage.csv, build/signoff/evr_top_eco/ir/VDD.current.csv; made by scripts/ir_hotspots.py report --def build/evr_top_eco/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.1 sign-off build' --ir build/signoff/evr_top_eco/ir --rail VDD --level evr_top_eco --memory-margin 15 --csv runs/ir/hotspots/evr_top_eco_VDD.csv --segments-csv runs/ir/hotspots/evr_top_eco_VDD_segments.csv --rst runs/ir/hotspots/evr_top_eco_VDD.rst

evr_top_eco, VDD
~~~~~~~~~~~~~~~~

Spots are local maxima of the drop within 20 um. Excess is over the median within 60 um. The cells are those on the spot's rail segment, clock buffers first and then by distance from the spot, and clock buffers are counted within 15 um. Stack cuts are given for Via1/Via2/Via3/Via4/TopVia1, with the stack's resistance and its Via1 current. Through the nearer stack the drop is split into the drop at the top of the stack (grid), across its cuts (current times resistance) and along the rail to the spot. The foot of the stack is read as the least drop within 5 um of it on the rail.

A stack of two columns measures 42 ohm, and 99% of the rail stacks have two columns. The Via1 current of a stack is 10.49 uA at the median, 21.25 uA at the 90th percentile and 57.85 uA at most.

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
     - 749.8, 1440.2
     - 5.568
     - 2.139
     - 1 clock buffer, 2 register. ``clkbuf_9_6_0_core_clk``, ``u_histogram/g_bank[4].u_bank/transport_addr[2]$_DFFE_PN0P_``, ``u_histogram/g_bank[4].u_bank/transport_addr[6]$_DFFE_PN0P_``
     - 4 (1 on the segment)
     - 24.4 um, 2/2/2/2/2 cuts, 42 ohm, 57.85 uA
     - rail end
     - 19.4 / 8.0
     - 3.137 / 2.430 / 0.001 (west)
   * - 2
     - 711.8, 1440.2
     - 5.567
     - 2.138
     - 1 register, 1 memory-adjacent logic. ``_26744_``, ``u_histogram/g_bank[4].u_bank/transport_addr[7]$_DFFE_PN0P_``
     - 0 (0 on the segment)
     - rail end
     - 13.5 um, 2/2/2/2/2 cuts, 42 ohm, 57.85 uA
     - 8.5 / 8.0
     - 3.137 / 2.430 / 0.000 (east)
   * - 3
     - 1156.3, 1228.5
     - 5.259
     - 0.586
     - 2 clock buffer, 4 register, 15 other logic. ``clkbuf_2_0__f_core_clk``, ``clkbuf_11_33__f_core_clk``, ``u_time_order/g_pair[1].u_node/u_output_buffer/tail_data[62]$_DFFE_PN0P_``, ``_38479_``, ``_38381_``, ...
     - 2 (2 on the segment)
     - 11.0 um, 2/2/2/2/2 cuts, 42 ohm, 31.57 uA
     - 49.0 um, 2/2/2/2/2 cuts, 42 ohm, 30.04 uA
     - 6.0 / 21.3
     - 3.929 / 1.326 / 0.004 (west)
   * - 4
     - 1111.2, 1228.5
     - 5.227
     - 0.580
     - 1 clock buffer, 2 register, 27 other logic. ``clkbuf_11_32__f_core_clk``, ``fanout3393``, ``_38484_``, ``rebuffer6185``, ``_24379_``, ...
     - 1 (1 on the segment)
     - 25.8 um, 2/2/2/2/2 cuts, 42 ohm, 23.65 uA
     - 34.2 um, 2/2/2/2/2 cuts, 42 ohm, 31.57 uA
     - 20.8 / 21.3
     - 3.911 / 0.993 / 0.323 (west)
   * - 5
     - 1212.5, 1228.5
     - 5.202
     - 0.498
     - 2 register, 21 other logic. ``_34765_``, ``_34933_``, ``rebuffer5629``, ``u_time_order/g_pair[1].u_node/u_output_buffer/head_data[74]$_DFFE_PN0P_``, ``_35129_``, ...
     - 1 (0 on the segment)
     - 7.1 um, 2/2/2/2/2 cuts, 42 ohm, 30.04 uA
     - 52.9 um, 2/2/2/2/2 cuts, 42 ohm, 22.44 uA
     - 2.1 / 21.3
     - 3.940 / 1.262 / 0.000 (west)
   * - 6
     - 1957.0, 1281.4
     - 5.033
     - 0.726
     - 2 clock buffer, 3 register, 7 memory-adjacent logic, 4 other logic. ``clkbuf_leaf_270_core_clk``, ``clkbuf_9_1_0_core_clk``, ``rebuffer7700``, ``load_slew5268``, ``u_histogram/g_bank[6].u_bank/capture_valid$_DFF_PN0_``, ...
     - 1 (2 on the segment)
     - 31.6 um, 2/2/2/2/2 cuts, 42 ohm, 29.04 uA
     - 28.4 um, 2/2/2/2/2 cuts, 42 ohm, 29.73 uA
     - 23.4 / 0.0
     - 3.782 / 1.249 / 0.002 (east)
   * - 7
     - 1433.5, 1251.2
     - 5.021
     - 0.315
     - 3 clock buffer, 5 register, 14 other logic. ``clkbuf_leaf_207_core_clk``, ``clkbuf_11_6__f_core_clk``, ``clkbuf_leaf_205_core_clk``, ``_34797_``, ``_26848_``, ...
     - 2 (3 on the segment)
     - 48.2 um, 2/2/2/2/2 cuts, 42 ohm, 24.82 uA
     - 11.8 um, 2/2/2/2/2 cuts, 42 ohm, 25.40 uA
     - 6.8 / 7.0
     - 3.942 / 1.067 / 0.012 (east)
   * - 8
     - 1411.7, 1251.2
     - 5.021
     - 0.311
     - 3 clock buffer, 5 register, 14 other logic. ``clkbuf_leaf_205_core_clk``, ``clkbuf_leaf_207_core_clk``, ``clkbuf_11_6__f_core_clk``, ``u_time_order/g_half[0].u_node/u_output_buffer/tail_data[13]$_DFFE_PN0P_``, ``fanout11929``, ...
     - 1 (3 on the segment)
     - 26.3 um, 2/2/2/2/2 cuts, 42 ohm, 24.82 uA
     - 33.7 um, 2/2/2/2/2 cuts, 42 ohm, 25.40 uA
     - 21.3 / 7.0
     - 3.949 / 1.042 / 0.030 (west)
   * - 9
     - 1283.8, 1228.2
     - 5.016
     - 0.280
     - 1 clock buffer, 38 other logic. ``clkbuf_11_34__f_core_clk``, ``_24490_``, ``_24494_``, ``_24458_``, ``_24427_``, ...
     - 1 (1 on the segment)
     - 18.5 um, 2/2/2/2/2 cuts, 42 ohm, 22.44 uA
     - 41.5 um, 2/2/2/2/2 cuts, 42 ohm, 23.84 uA
     - 13.5 / 21.3
     - 3.948 / 0.942 / 0.126 (west)
   * - 10
     - 1351.9, 1228.5
     - 4.987
     - 0.284
     - 2 clock buffer, 4 register, 14 other logic. ``clkbuf_leaf_379_core_clk``, ``clkbuf_11_35__f_core_clk``, ``u_time_order/g_half[0].u_node/out_horizon[27]$_DFF_PN0_``, ``rebuffer7664``, ``load_slew5064``, ...
     - 2 (2 on the segment)
     - 26.6 um, 2/2/2/2/2 cuts, 42 ohm, 23.84 uA
     - 33.4 um, 2/2/2/2/2 cuts, 42 ohm, 23.73 uA
     - 21.6 / 21.3
     - 3.951 / 1.001 / 0.035 (west)

Of 731 rail segments with a clock buffer, 137 hold two or more.
The most crowded holds 4 at y = 1326.78 um between x = 3665.4 and 3725.4 um (60.0 um), worst drop 3.009 mV: ``clkbuf_0_jtag_tck``, ``clkbuf_leaf_10_jtag_tck``, ``clkbuf_leaf_3_jtag_tck``, ``clkbuf_leaf_7_jtag_tck``.
The hottest holds 2 at y = 1228.50 um between x = 1145.4 and 1205.4 um, worst drop 5.259 mV: ``clkbuf_11_33__f_core_clk``, ``clkbuf_2_0__f_core_clk``.
