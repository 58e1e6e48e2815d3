Supply ECO for the power virus
==============================

The static IR drop of both rails was measured at both levels on the routed
build of commit ``ef4b30f`` (``make BUILD=... THREADS=4 final views
merge-path``), with the power of the bench run ``workload``. The top failed
its share of the budget on both rails, by far on ``VSS``, and so did the drop
through both levels at the partition instances. An ECO on the routed
databases of both levels adds straps, vias and cuts, reroutes the signal nets
that the new shapes block, and brings every rail within the limits. The
routed netlists, the ports, the pins and the outlines stay as they were.

You rebuild the ECO from a routed build with ``make eco`` (after ``make final
views``). It reads ``6_final.odb`` of each level and writes the ECO'd
database, DEF, GDS and, for the partition, the LEF and the three Liberty
views into ``evr_partition_eco`` and ``evr_top_eco`` beside the level folders.
The top's ECO takes the ECO'd partition's views and layout. Sign-off of the
ECO results uses ``signoff/evr_partition_eco.toml`` and
``signoff/evr_top_eco.toml``.

Hot spots
---------

The figures are the sign-off drops at the workload's power.

=======================  =====  =========  ===========================  ==================================================
Place (um)               Rail   Level      Instance                     Cause
=======================  =====  =========  ===========================  ==================================================
Partition centres        VSS    top        all four, 53.3 mV at         Missing via stacks: the ``VSS`` straps of the
(465 to 3285, 591)                         ``u_partition3``             second and third channels stop 9 um above the south
                                                                        ring line, and the ``VSS`` straps over the
                                                                        partitions end at the first partition pin, short of
                                                                        the east and west ring lines, which have gaps along
                                                                        the partitions and the outer memories
Partition centres        VDD    top        all four, 18.1 mV at         Distance to the taps: the strap of the first channel
                                           ``u_partition0``             stops above the ring line, and the south taps reach
                                                                        the partitions only along the 4.8 um ring line
South taps               VSS    top        none                         30 TopVia2 cuts a tap (about 0.3 ohm) between the
                                                                        pad, its bridge and the ring line
Column gap, (1486, 1384) both   top        none                         Clustered clock buffers (``clkbuf_10_4_0_core_clk``,
                                                                        ``clkbuf_leaf_63_core_clk``) on rails with one
                                                                        two-cut stack in the 60 um gap
East strip, (672, 313)   VDD    partition  every instance, 0.827 mV     Blocked layers beside the SRAM strip: the rows stop
                                                                        at the halo, so the rails end 20 um past their last
                                                                        stack, with the next strap over the halo
Between the strips,      VSS    partition  every instance, 0.771 mV     The memory read registers and their clock buffers
(567, 318)                                                              draw their current through two-cut stacks
=======================  =====  =========  ===========================  ==================================================

Fixes
-----

At the top, the ECO joins the three channel straps that stop above the south
ring line to it, closes the gaps in the inner east and west ring lines and
carries 33 ``VSS`` straps on to them. Under the partitions, 61 ``VDD``
TopMetal2 fingers join the grid's ``VDD`` stubs to the first ``VDD`` strap,
and 60 ``VSS`` TopMetal2 plates between them join the ``VSS`` stubs to the
south ends of the partitions' pins. Wide TopMetal2 keeps 5 um from the other
net (TM2.bR). The ten ``VSS`` tap bridges are widened to their pads and, at
the south, carried up under the plates. In the south band and the column gap
the rail stacks get a column of cuts on either side.

In the partition, 84 rail ends beside the strips are extended to the strap
over the halo and get a stack there, and 32 stacks in the two hot rows of the
maps are widened to three columns.

The nets on every path within 50 ps of the worst slack, in each mode and at
both corners, keep their wires, and so do the port nets and, at the top, the
nets into the partitions. A group of new shapes that would block one of them
is left out (128 rail ends and 93 stacks in the partition, 785 stacks at the
top). The port nets keep the partition's abstract as it was, so the top's
database still matches it, and ``make eco`` stops if the two abstracts
differ. Clock buffers were not moved, because the tree's timing would change
with them, and the widened stacks serve the same current.

.. code-block:: text

   [flow] evr_partition: 1616 new supply shapes; wires taken off 208 signal nets
   [flow] evr_partition: detailed_route after the supply ECO left 0 violations
   [flow] evr_top: 61 VDD fingers with 306 cuts, 60 VSS plates with 1034 cuts
   [flow] evr_top: 53 via stacks in the hot rows widened to three columns, 785 left narrow beside kept wires
   [flow] evr_top: 1184 new supply shapes; wires taken off 193 signal nets
   [flow] evr_top: detailed_route after the supply ECO left 0 violations

Both final databases have no checker violation and no antenna violation after
fill.

Results
-------

Drop through both levels at each partition instance, at 1.25 times the
workload's power, from the project's ``ir-instances`` check. The limit is
24 mV per rail.

==============  =====  =========  =========  ========  ========  ===========  ===========
Instance        Rail   Top before Top after  Own       Own       Sum before   Sum after
                       (mV)       (mV)       before    after     (mV)         (mV)
==============  =====  =========  =========  ========  ========  ===========  ===========
u_partition0    VDD    18.079     6.374      0.827     0.769     23.632       8.929
u_partition1    VDD    17.749     6.358      0.827     0.769     23.220       8.909
u_partition2    VDD    17.332     6.344      0.827     0.769     22.699       8.891
u_partition3    VDD    17.157     6.332      0.827     0.769     22.480       8.876
u_partition0    VSS    52.576     9.309      0.771     0.645     66.684       12.442
u_partition1    VSS    52.677     9.240      0.771     0.645     66.810       12.356
u_partition2    VSS    53.018     9.155      0.771     0.645     67.236       12.250
u_partition3    VSS    53.341     9.115      0.771     0.645     67.640       12.200
==============  =====  =========  =========  ========  ========  ===========  ===========

The top and partition columns are at the workload's power, as sign-off gives
them. Sign-off's peaks of each rail, against 1.0% (12 mV) at the top and
0.6% (7.2 mV) in the partition:

=========  =====  =========================================  =========================================
Level      Rail   Before                                     After
=========  =====  =========================================  =========================================
Top        VDD    18.1 mV (1.51%), ``u_partition0``          8.58 mV (0.72%), ``clkbuf_10_4_0_core_clk``
Top        VSS    53.3 mV (4.45%), ``u_partition3``          11.4 mV (0.95%), ``clkbuf_10_4_0_core_clk``
Partition  VDD    0.827 mV, (672.4, 313.2)                   0.769 mV, (674.9, 411.9)
Partition  VSS    0.771 mV, (567.4, 317.9)                   0.645 mV, (414.0, 649.9)
=========  =====  =========================================  =========================================

.. code-block:: text

   before  fail drop/VSS: 4.4451 % (at most 1), 53.3 mV at u_partition3 (3285.06, 591.46)
   after   pass drop/VSS: 0.95208 % (at most 1), 11.4 mV at clkbuf_10_4_0_core_clk (1486.32, 1383.87)
   after   pass drop/VDD: 0.71508 % (at most 1), 8.58 mV at clkbuf_10_4_0_core_clk (1486.32, 1386.75)

The maps before and after, at 1.25 times the workload's power, are in
``runs/ir/before`` and ``runs/ir/after``. Each map has its own colour scale.
At the top the highest drop is now the clock buffer cluster in the column gap
of the lower memory row, with the south band beside it.

Worst slack in each mode and corner, from sign-off (ns, before and after).
The ``mbist`` mode gives the functional figures at both levels.

=========  ======  =======  =================  =================
Level      Mode    Corner   Setup              Hold
=========  ======  =======  =================  =================
Partition  func    slow     0.1583 / 0.1542    0.2982 / 0.2973
Partition  func    typ      0.5737 / 0.5711    0.1903 / 0.1894
Partition  func    fast     0.8047 / 0.8033    0.1014 / 0.1013
Partition  shift   slow     14.3971 / 14.3973  0.2982 / 0.2973
Partition  shift   typ      16.5228 / 16.5228  0.1903 / 0.1894
Partition  shift   fast     17.7051 / 17.7050  0.1014 / 0.1013
Top        func    slow     0.1378 / 0.1388    0.2831 / 0.2831
Top        func    typ      1.6544 / 1.6540    0.1830 / 0.1830
Top        func    fast     2.3476 / 2.3474    0.1047 / 0.1045
Top        shift   slow     4.3042 / 4.3042    0.2831 / 0.2831
Top        shift   typ      4.4697 / 4.4697    0.1829 / 0.1829
Top        shift   fast     4.5725 / 4.5725    0.1047 / 0.1045
=========  ======  =======  =================  =================

The partition loses 4.1 ps of setup slack at the slow corner on the
``lo_time_out[9]`` output path, whose own wires were kept, beside rerouted
nets, and under 1 ps of hold. At the top every figure moves by under 1 ps.
Power moves by under 0.03 mW at each level.

The project's ``clock-insertion`` check on the flat netlists gives an
insertion delay of 2.568 ns at the slow corner and 1.026 ns (1.027 ns after)
at the fast corner, both before and after, within 5.1 ns. The skew at the
slow corner is 0.756 ns in both builds, over the 0.7 ns limit, so the miss
predates the ECO. At the fast corner it is 0.286 ns.

Sign-off of the ECO results
---------------------------

The whole sign-off of the partition's ECO configuration
(``signoff run signoff/evr_partition_eco.toml``) passed 28 checks, the
frozen check among them (no cell added, 184 nets rerouted), with DRC, LVS,
routing, antenna and IR. It fails on its goals and its record:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  ir           2 of 2 items passed
   FAIL  goals        7 of 23 items passed
           pass ir_drop_pct: 0.064083 (at most 0.6)
           pass ir_drop_lowered_mv: 0.058 (at least 0.001)
           fail setup_slack_func_slow_1p08V_125C_ns: 0.15421 (at least 0.15828)
           fail hold_slack_func_slow_1p08V_125C_ns: 0.29731 (at least 0.29824)
           fail hold_slack_func_fast_1p32V_m40C_ns: 0.10134 (at least 0.10136)
           pass clock_latency_ns: 1.5067 (at most 5.1)
           pass clock_skew_ns: 0.17495 (at most 0.7)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for evr_partition_eco: run once with --record, and commit it
   SIGNOFF FAIL evr_partition_eco (not signed off): 28 passed; failed: goals, record

Sixteen slack goals fail, by 0.02 to 4.1 ps, as the table above gives. The
goals hold the start's figures exactly, so any rerouted net near a worst path
can fail them. The record needs a row of its own in the sign-off figures,
written by a run with ``--record``.

The whole sign-off of the top's ECO configuration passed 25 checks, IR,
slack, frozen, routing, power, clocks, gatesim and mutants among them. Three
checks fail on the layout:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 2 nets break an antenna rule: net3320 on Metal4 at u_partition2/join_time[17]
           (ratio 219.68, at most 200.00), net6230 on Metal4 at u_partition2/cfg_longest[2] (ratio 222.78, at most 200.00)
   ERROR lvs          11 of 12 items passed
           error inside/evr_partition: nothing shows that this macro is clean: give its SPICE as netlist,
           or give its gds and sign that off first
   FAIL  drc          3 of 4 items passed
           fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid ...'
   PASS  ir           2 of 2 items passed
   PASS  frozen       4 of 4 items passed

None of the three comes from the ECO. The antenna check fails the same two
nets with the same ratios on the top before the ECO (``--only antenna`` on
``signoff/evr_top.toml``), and both nets keep their wires in the ECO. The LVS
item needs a signed-off run of the ECO'd partition, which fails on its goals.
The 2,048 Metal1 pin shapes off the 5 nm grid are the same number in the
top's GDS before and after the ECO.

The levels check fails because the partition's run that it found was a
partial one, and a whole run of the ECO'd partition would fail it too. The
goals fail on seven slack figures, by 0.2 to 0.4 ps, on the top's own clock
skew of 0.863 ns, which the start was not measured for (the flat check gives
the same skew before and after), and on the two workload
figures of the later bench, which this build's bench does not measure. The
record needs its own row, as in the partition:

.. code-block:: text

   FAIL  goals        16 of 26 items passed
           fail setup_slack_func_typ_1p20V_25C_ns: 1.654 (at least 1.6544)
           fail hold_slack_func_fast_1p32V_m40C_ns: 0.10447 (at least 0.10469)
           fail clock_skew_ns: 0.86349 (at most 0.7)
   SIGNOFF FAIL evr_top_eco (not signed off): 25 passed; failed: antenna, drc, lvs, levels, goals, record

On the grid of commit ``cb597c8``
---------------------------------

The flow of commit ``cb597c8`` feeds the partitions' pins from the south ring
through TopMetal1 stubs, joins the memory grid to the north ring and bridges
each inner-net tap onto a strap, and its bench runs the stronger power virus.
A build of that commit (same make command) still fails the top's ``VSS``
share, at the partitions' north edge. ``make eco`` ran on it with no change
to the scripts. It found the stubs in place of fingers and drew one ``VSS``
plate, and both levels routed with no violation:

.. code-block:: text

   [flow] evr_top: 0 VDD fingers with 0 cuts, 1 VSS plates with 2580 cuts
   [flow] evr_top: 570 new supply shapes; wires taken off 98 signal nets
   [flow] evr_top: detailed_route after the supply ECO left 0 violations
   before  fail drop/VSS: 1.0279 % (at most 1), 12.3 mV at _35681_ (520.32, 1149.41)
   after   pass drop/VSS: 0.86225 % (at most 1), 10.3 mV at _24231_ (586.19, 1149.37)

=========  =====  ===============  ===============
Level      Rail   Before (mV)      After (mV)
=========  =====  ===============  ===============
Top        VDD    7.94             7.92
Top        VSS    12.3             10.3
Partition  VDD    0.769            0.722
Partition  VSS    0.745            0.641
=========  =====  ===============  ===============

Through both levels at 1.25 times the power, the worst instance falls from
7.215 to 7.119 mV on ``VDD`` (``u_partition3``) and from 6.790 to 4.043 mV
on ``VSS``. The partition's shift-mode setup slack falls by 0.57 ps at the
slow corner and the top's hold slack by under 0.01 ps, and every other
figure is equal or better. The goals in both ECO configurations hold the
start figures of this build, so that they judge the ECO of the current
checkout. The whole sign-off runs above used those of commit ``ef4b30f``.

Not checked
-----------

- The per-rail peaks are items of the IR check, not figures, so the goal on
  the lowered peak holds only the worse rail. The table above compares both.
- Goals on ``clock_latency_ns`` and ``clock_skew_ns`` bound the level's own
  tree. Through both levels only the project's check measures them.
- Current density in the new cuts and straps was not compared with the kit's
  limits.
- The kit's DRC decks ran without the extra rules at the top, as its
  configuration sets. The project's TopMetal2 spacing check passes on the
  ECO'd top, and the densest 200 um window of TopMetal2 holds 67.0%
  (66.2% before) against the kit's 70%. No density deck was run.
- The lock check had nothing to compare in the copy of the repository where
  the runs were made.
- The project's scan, reset and BIST simulations and the flat timing check
  were not run on the ECO'd netlists, whose cells are those of the start.
