.. release 1.2 sign-off build: evr_partition VSS from build/evr_partition/final.def, build/signoff/evr_partition/ir/VSS.voltage.csv, build/signoff/evr_partition/ir/VSS.current.csv; made by scripts/ir_hotspots.py report --def build/evr_partition/final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef build/evr_partition/evr_partition.lef --run 'release 1.2 sign-off build' --ir build/signoff/evr_partition/ir --rail VSS --level evr_partition --memory-margin 25 --csv runs/ir/hotspots/release_1.2/evr_partition_VSS.csv --segments-csv runs/ir/hotspots/release_1.2/evr_partition_VSS_segments.csv --rst runs/ir/hotspots/release_1.2/evr_partition_VSS.rst

evr_partition, VSS
~~~~~~~~~~~~~~~~~~

Spots are local maxima of the drop within 20 um. Excess is over the median within 60 um. The cells are those on the spot's rail segment, clock buffers first and then by distance from the spot, and clock buffers are counted within 15 um. Stack cuts are given for Via1/Via2/Via3/Via4/TopVia1, with the stack's resistance and its Via1 current. Through the nearer stack the drop is split into the drop at the top of the stack (grid), across its cuts (current times resistance) and along the rail to the spot. The foot of the stack is read as the least drop within 5 um of it on the rail.

A stack of two columns measures 42 ohm, and 89% of the rail stacks have two columns. The Via1 current of a stack is 3.43 uA at the median, 7.47 uA at the 90th percentile and 34.71 uA at most.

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
     - 246.2, 325.4
     - 0.496
     - 0.258
     - 3 register, 4 other logic. ``u_hit_buffer0/out_data0[10]$_DFF_PN0_``, ``u_hit_buffer0/out_data0[25]$_DFF_PN0_``, ``_31541_``, ``scan_enable_buffer_0_153``, ``hold10489``, ...
     - 5 (0 on the segment)
     - 21.0 um, 2/2/2/2/2 cuts, 42 ohm, 11.68 uA
     - 9.0 um, 2/2/2/2/2 cuts, 42 ohm, 11.81 uA
     - 7.0 / none
     - -0.001 / 0.496 / 0.001 (east)
   * - 2
     - 221.5, 385.4
     - 0.485
     - 0.249
     - 2 memory-adjacent logic, 1 other logic. ``hold10531``, ``hold10535``, ``hold11622``
     - 1 (0 on the segment)
     - rail end
     - 3.7 um, 2/2/2/2/2 cuts, 42 ohm, 11.46 uA
     - 1.7 / none
     - -0.000 / 0.481 / 0.004 (east)
   * - 3
     - 678.5, 75.6
     - 0.464
     - 0.128
     - 2 memory-adjacent logic, 1 other logic. ``u_hit_buffer1/u_sram/u_macro_1052``, ``u_hit_buffer1/u_sram/u_macro_1096``, ``load_slew1466``
     - 0 (0 on the segment)
     - 3.3 um, 2/2/2/2/2 cuts, 42 ohm, 11.01 uA
     - rail end
     - 1.3 / none
     - -0.000 / 0.462 / 0.002 (west)
   * - 4
     - 603.8, 75.6
     - 0.441
     - 0.133
     - 3 register, 1 other logic. ``_17821_``, ``u_hit_buffer1/read_ptr[1]$_DFF_PN0_``, ``u_hit_buffer1/in_valid$_DFF_PN0_``, ``u_cassette1/source_own[41]$_DFF_PN0_``
     - 0 (0 on the segment)
     - 18.7 um, 2/2/2/2/2 cuts, 42 ohm, 10.18 uA
     - 11.3 um, 2/2/2/2/2 cuts, 42 ohm, 10.50 uA
     - 9.3 / none
     - 0.000 / 0.441 / 0.000 (east)
   * - 5
     - 269.0, 226.8
     - 0.414
     - 0.202
     - 4 register, 1 other logic. ``u_hit_buffer0/read_landing$_DFF_PN0_``, ``u_hit_buffer0/out_data0[34]$_DFF_PN0_``, ``u_hit_buffer0/read_ptr[1]$_DFF_PN0_``, ``u_hit_buffer0/out_data1[10]$_DFF_PN0_``, ``_31562_``
     - 1 (0 on the segment)
     - 13.9 um, 2/2/2/2/2 cuts, 42 ohm, 9.72 uA
     - 16.1 um, 2/2/2/2/2 cuts, 42 ohm, 9.85 uA
     - 11.9 / none
     - 0.005 / 0.408 / 0.001 (west)
   * - 6
     - 624.0, 642.6
     - 0.413
     - 0.197
     - 1 register, 11 other logic. ``_22156_``, ``_22217_``, ``u_cassette1/apply_rest[1]$_DFFE_PN0P_``, ``_31726_``, ``_26775_``, ...
     - 2 (0 on the segment)
     - 8.8 um, 2/2/2/2/2 cuts, 42 ohm, 9.79 uA
     - 21.2 um, 2/2/2/2/2 cuts, 42 ohm, 9.65 uA
     - 6.8 / none
     - -0.000 / 0.411 / 0.002 (west)
   * - 7
     - 219.8, 226.8
     - 0.412
     - 0.179
     - 2 memory-adjacent logic, 1 other logic. ``u_hit_buffer0/u_sram/u_macro_1178``, ``scan_enable_buffer_0_70``, ``rebuffer3461``
     - 0 (0 on the segment)
     - rail end
     - 5.3 um, 2/2/2/2/2 cuts, 42 ohm, 9.78 uA
     - 3.3 / none
     - 0.000 / 0.411 / 0.001 (east)
   * - 8
     - 680.2, 642.6
     - 0.406
     - 0.173
     - 4 memory-adjacent logic. ``_32426_``, ``u_hit_buffer1/u_sram/u_macro_1242``, ``_32432_``, ``_32425_``
     - 0 (0 on the segment)
     - 5.0 um, 2/2/2/2/2 cuts, 42 ohm, 9.64 uA
     - rail end
     - 3.0 / none
     - 0.000 / 0.405 / 0.001 (west)
   * - 9
     - 444.0, 1066.0
     - 0.399
     - 0.203
     - 1 clock buffer, 1 register, 3 other logic. ``clkbuf_leaf_0__00180_``, ``rebuffer7217``, ``scan_enable_buffer_0_445``, ``u_cassette1/horizon[2]$_DFF_PN0_``, ``_18136_``
     - 1 (1 on the segment)
     - 8.8 um, 2/2/2/2/2 cuts, 42 ohm, 9.05 uA
     - 21.2 um, 2/2/2/2/2 cuts, 42 ohm, 9.21 uA
     - 6.8 / none
     - -0.000 / 0.380 / 0.019 (west)
   * - 10
     - 489.6, 1066.0
     - 0.393
     - 0.209
     - 2 clock buffer, 1 register, 1 other logic. ``clkbuf_0__00180_``, ``clkbuf_leaf_7__00153_``, ``remap7312``, ``u_cassette1/record_data[0]$_DFF_PN0_``
     - 2 (2 on the segment)
     - 24.4 um, 2/2/2/2/2 cuts, 42 ohm, 9.21 uA
     - 5.6 um, 6/6/6/6/2 cuts, 15 ohm, 25.54 uA
     - 3.6 / none
     - 0.001 / 0.392 / 0.000 (east)

Of 658 rail segments with a clock buffer, 59 hold two or more.
The most crowded holds 5 at y = 317.52 um between x = 375.2 and 405.2 um (30.0 um), worst drop 0.137 mV: ``clkbuf_0__00144_``, ``u_cassette0/g_entry[1].u_entry/u_data_gate/u_clock_gate``, ``u_cassette0/g_entry[2].u_entry/u_data_gate/u_clock_gate``, ``u_cassette0/g_entry[3].u_entry/u_data_gate/u_clock_gate``, ``u_cassette0/g_entry[4].u_entry/u_data_gate/u_clock_gate``.
The hottest holds 2 at y = 385.56 um between x = 225.2 and 255.2 um, worst drop 0.483 mV: ``clkbuf_leaf_0__00154_``, ``memory_clock_delay_18689``.
