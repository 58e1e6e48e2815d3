.. release 1.1 sign-off build: evr_partition VSS from build/evr_partition/final.def, build/signoff/evr_partition/ir/VSS.voltage.csv, build/signoff/evr_partition/ir/VSS.current.csv; made by scripts/ir_hotspots.py report --def build/evr_partition/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.1 sign-off build' --ir build/signoff/evr_partition/ir --rail VSS --level evr_partition --memory-margin 25 --csv runs/ir/hotspots/evr_partition_VSS.csv --segments-csv runs/ir/hotspots/evr_partition_VSS_segments.csv --rst runs/ir/hotspots/evr_partition_VSS.rst

evr_partition, VSS
~~~~~~~~~~~~~~~~~~

Spots are local maxima of the drop within 20 um. Excess is over the median within 60 um. The cells are those on the spot's rail segment, clock buffers first and then by distance from the spot, and clock buffers are counted within 15 um. Stack cuts are given for Via1/Via2/Via3/Via4/TopVia1, with the stack's resistance and its Via1 current. Through the nearer stack the drop is split into the drop at the top of the stack (grid), across its cuts (current times resistance) and along the rail to the spot. The foot of the stack is read as the least drop within 5 um of it on the rail.

A stack of two columns measures 42 ohm, and 100% of the rail stacks have two columns. The Via1 current of a stack is 3.74 uA at the median, 7.29 uA at the 90th percentile and 20.36 uA at most.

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
     - 663.8, 710.6
     - 0.856
     - 0.611
     - 2 clock buffer, 1 register, 1 other logic. ``clkbuf_0__00175_``, ``clkbuf_leaf_4_core_clk``, ``u_hit_buffer1/u_sram/read_data_reg[5]$_DFF_P_``, ``_33792_``
     - 4 (2 on the segment)
     - 18.7 um, 2/2/2/2/2 cuts, 42 ohm, 19.76 uA
     - 11.3 um, 2/2/2/2/2 cuts, 42 ohm, 20.36 uA
     - 9.3 / none
     - 0.001 / 0.855 / 0.000 (east)
   * - 2
     - 219.6, 332.6
     - 0.714
     - 0.458
     - 1 memory-adjacent logic. ``u_hit_buffer0/u_sram/u_macro_1211``
     - 0 (0 on the segment)
     - rail end
     - 5.6 um, 2/2/2/2/2 cuts, 42 ohm, 17.00 uA
     - 3.6 / none
     - 0.000 / 0.714 / 0.000 (east)
   * - 3
     - 276.5, 332.6
     - 0.714
     - 0.359
     - 1 clock buffer, 2 register, 6 other logic. ``clkbuf_0__00154_``, ``load_slew2686``, ``load_slew2694``, ``rebuffer10326``, ``remap7770``, ...
     - 0 (1 on the segment)
     - 21.3 um, 2/2/2/2/2 cuts, 42 ohm, 17.01 uA
     - 8.7 um, 2/2/2/2/2 cuts, 42 ohm, 16.22 uA
     - 6.7 / none
     - -0.013 / 0.681 / 0.046 (east)
   * - 4
     - 652.0, 53.2
     - 0.532
     - 0.178
     - 3 clock buffer, 2 register, 3 other logic. ``clkbuf_5_6_0_core_clk``, ``clkbuf_6_1__f_core_clk``, ``clkbuf_leaf_139_core_clk``, ``u_hit_buffer1/in_data[39]$_DFF_PN0_``, ``load_slew1412``, ...
     - 3 (3 on the segment)
     - 6.8 um, 2/2/2/2/2 cuts, 42 ohm, 11.88 uA
     - 23.2 um, 2/2/2/2/2 cuts, 42 ohm, 12.54 uA
     - 4.8 / none
     - -0.004 / 0.499 / 0.037 (west)
   * - 5
     - 635.7, 30.6
     - 0.520
     - 0.160
     - 1 clock buffer, 2 register, 10 other logic. ``clkbuf_leaf_134_core_clk``, ``_32624_``, ``input221``, ``input235``, ``scan_enable_buffer_0_70``, ...
     - 1 (1 on the segment)
     - 20.6 um, 2/2/2/2/2 cuts, 42 ohm, 12.34 uA
     - 9.4 um, 2/2/2/2/2 cuts, 42 ohm, 12.35 uA
     - 7.4 / none
     - 0.000 / 0.519 / 0.001 (east)
   * - 6
     - 495.4, 1066.0
     - 0.501
     - 0.321
     - 2 clock buffer, 1 register, 6 other logic. ``u_cassette1/u_horizon_gate/u_clock_gate``, ``clkbuf_leaf_2__00180_``, ``_24196_``, ``rebuffer6675``, ``u_cassette1/horizon[10]$_DFF_PN0_``, ...
     - 2 (2 on the segment)
     - 0.2 um, 2/2/2/2/2 cuts, 42 ohm, 11.92 uA
     - 29.8 um, 2/2/2/2/2 cuts, 42 ohm, 8.67 uA
     - 0.0 / none
     - 0.000 / 0.501 / 0.000 (west)
   * - 7
     - 662.2, 211.4
     - 0.492
     - 0.268
     - 4 register, 1 other logic. ``load_slew1408``, ``u_hit_buffer1/out_data0[34]$_DFF_PN0_``, ``u_hit_buffer1/out_data0[36]$_DFF_PN0_``, ``u_hit_buffer1/u_sram/read_data_reg[46]$_DFF_P_``, ``u_hit_buffer1/u_sram/read_data_reg[47]$_DFF_P_``
     - 1 (0 on the segment)
     - 17.0 um, 2/2/2/2/2 cuts, 42 ohm, 11.67 uA
     - 13.0 um, 2/2/2/2/2 cuts, 42 ohm, 11.64 uA
     - 11.0 / none
     - 0.000 / 0.489 / 0.003 (east)
   * - 8
     - 621.1, 211.4
     - 0.491
     - 0.251
     - 2 clock buffer, 2 register. ``clkbuf_6_0__f_core_clk``, ``clkbuf_5_5_0_core_clk``, ``u_cassette1/g_entry[3].u_entry/own_q[20]$_DFF_PN0_``, ``u_cassette1/g_entry[4].u_entry/own_q[20]$_DFF_PN0_``
     - 5 (2 on the segment)
     - 5.9 um, 2/2/2/2/2 cuts, 42 ohm, 11.67 uA
     - 24.1 um, 2/2/2/2/2 cuts, 42 ohm, 11.67 uA
     - 3.9 / none
     - -0.000 / 0.490 / 0.001 (west)
   * - 9
     - 238.0, 22.3
     - 0.491
     - 0.197
     - 1 clock buffer, 2 register, 8 other logic. ``clkbuf_leaf_43_core_clk``, ``scan_enable_buffer_0_8``, ``input199``, ``input177``, ``input189``, ...
     - 1 (1 on the segment)
     - 12.8 um, 2/2/2/2/2 cuts, 42 ohm, 11.61 uA
     - 17.2 um, 2/2/2/2/2 cuts, 42 ohm, 11.65 uA
     - 10.8 / none
     - 0.000 / 0.488 / 0.003 (west)
   * - 10
     - 258.0, 22.9
     - 0.491
     - 0.198
     - 2 register, 4 other logic. ``input185``, ``input209``, ``input186``, ``u_hit_buffer0/in_data[23]$_DFF_PN0_``, ``u_hit_buffer0/u_sram/read_data_reg[0]$_DFF_P_``, ...
     - 0 (0 on the segment)
     - 2.8 um, 2/2/2/2/2 cuts, 42 ohm, 11.65 uA
     - 27.2 um, 2/2/2/2/2 cuts, 42 ohm, 11.55 uA
     - 0.8 / none
     - 0.001 / 0.489 / 0.001 (west)

Of 589 rail segments with a clock buffer, 109 hold two or more.
The most crowded holds 6 at y = 347.76 um between x = 555.2 and 585.2 um (30.0 um), worst drop 0.361 mV: ``clkbuf_0__00161_``, ``clkbuf_2_2__f__00163_``, ``clkbuf_2_2__f__00164_``, ``clkbuf_3_2_0_core_clk``, ``clkbuf_6_2__f_core_clk``, ``u_cassette1/g_entry[4].u_entry/u_data_gate/u_clock_gate``.
The hottest holds 2 at y = 710.64 um between x = 645.2 and 675.2 um, worst drop 0.856 mV: ``clkbuf_0__00175_``, ``clkbuf_leaf_4_core_clk``.
