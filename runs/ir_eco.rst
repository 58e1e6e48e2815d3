Supply ECO for the power virus
==============================

Release 1.1
-----------

The ECO was applied again, by its script (``make eco``), to the routed top
of release 1.1 in the ``make signoff SIGNOFF_OPTIONS=--record`` run of commit
``da9187a`` (run 32). Its goals in ``signoff/evr_top_eco.toml`` come from the
sign-off of that start: every setup and hold figure in each mode and corner,
the clock skew of the level's tree, and the worse rail's peak of 6.146 mV,
which the ECO must lower. The maps in ``runs/ir/before`` and
``runs/ir/after`` are from that run.

=================================  =================  =================
Figure (sign-off, virus power)     Before the ECO     After the ECO
=================================  =================  =================
Top, ``VDD`` peak                  5.68 mV            5.57 mV
Top, ``VSS`` peak                  6.15 mV            5.66 mV
Through both levels at 1.25 x      6.16 mV            5.68 mV
Setup and hold, every mode         start figures      unchanged
=================================  =================  =================

The peaks moved with the new layout. Both now lie in the first column gap
of the lower memory row (about x = 715 um, y = 1,442 um), and the
south band is the broad warm area of both maps. On this layout the ECO adds
11 ``VDD`` fingers with 55 cuts and 9 ``VSS`` plates with 207 cuts under the
partitions, against 49 and 47 in release 1.0, and 140 columns of cuts in the
hot rows (112 before). The other fingers are left out, since kept port and
critical wires run beside their stubs on the layers that the guard covers.
The worse rail still falls by 0.48 mV. The ECO's first attempt on run 31, a
layout whose partition memories led the clock, lowered the ``VSS`` peak but
left the ``VDD`` peak in the south band unchanged, which the goal would have
failed.

The rest of this record describes the ECO's design on the layout of release
1.0.

Release 1.0
-----------

The static IR drop of both rails was measured at both levels with the power
of the bench run ``workload``, on the layouts that ``make signoff
SIGNOFF_OPTIONS=--record`` built from a clean checkout of commit ``3bf02de``.
The figures below come from that run, and they equal those of the ECO's
trial runs on the build of commit ``680d614``. Both levels meet their shares
of the budget before the ECO, and the drop through both levels is at most
7.2 mV of the 24 mV limit. The ECO lowers the top's peaks without moving the
timing of the level. It adds cuts on the routed database and never changes a
cell, a port, a pin or the outline.

You rebuild the ECO from a routed build with ``make eco`` (after ``make final
views``), and ``make signoff`` does so. The targets come from
``eco/eco.mk``, which the Makefile includes. They read the top's
``6_final.odb`` and write the ECO'd database, DEF and GDS into
``evr_top_eco`` beside the level folders, on the partition as the flow built
it. Sign-off of the ECO result uses ``signoff/evr_top_eco.toml``. An ECO of
the partition was tried and left out, because it could not lower the
partition's peaks without moving its timing (section Sign-off of the ECO
results), so the partition's grid and views stay as the flow built them.

Hot spots
~~~~~~~~~

The drops are sign-off's, at the workload's power. The top's hot spots lie
outside the partitions, so they are on no partition instance. Every
partition instance has the partition's own hot spots.

=======================  =====  =========  ===============================  ==============================================
Place (um)               Rail   Level      Peak                             Cause
=======================  =====  =========  ===============================  ==============================================
Third column gap of the  VDD    top        6.19 mV at                       Clustered clock buffers. The trunk buffer
lower memory row,                          ``clkbuf_1_0_0_core_clk``        stands at the foot of the 60 um gap, whose
(2236, 1288)                                                                rails each have one two-cut stack
Third column gap,        VSS    top        6.73 mV at ``_25959_``           The histogram's logic in the same gap, on the
(2236, 1437)                                                                same narrow stacks
First and second column  VSS    top        6.31 and 6.29 mV                 As in the third gap, with a leaf clock buffer
gaps, (742, 1391) and                                                       and the histogram's transport registers
(1466, 1407)
South band, y 1206 to    both   top        5.7 mV (VDD), 6.0 mV (VSS)       Distance to the taps. The band between the
1274                                                                        partitions and the memories is fed only
                                                                            through the partitions' straps and the
                                                                            memory grid
Between the strips,      VDD    partition  0.769 mV at                      Clock buffer row on rails with two-cut stacks
(654, 472)                                 ``clkbuf_6_30__f_core_clk``
Between the strips,      VSS    partition  0.745 mV at ``_30646_``          Registers and clock buffers of one row on
(477, 318)                                                                  two-cut stacks
=======================  =====  =========  ===============================  ==============================================

Fixes
~~~~~

At the top, 49 ``VDD`` TopMetal2 fingers join the grid's ``VDD`` stubs under
the partitions to the first ``VDD`` strap, 47 ``VSS`` TopMetal2 plates
between them join the ``VSS`` stubs to the south ends of the partitions'
pins, and eight of the ten ``VSS`` tap bridges are widened to their pads.
Wide TopMetal2 keeps 5 um from the other net, as the kit's TM2.bR asks. In
the south band 90 columns of cuts are added beside the rail stacks. No
clock buffer is moved, because moving one would change the tree's arrivals.

Both peaks of the top fall by 0.6 and 1.1 mV through the better feed from
the south. No shape could be added in the column gaps without coming beside
a clock or port net (see below), so the peaks fall less than the narrow
stacks there would allow.

Timing
~~~~~~

The first ECO lost 0.02 to 4.1 ps of slack. Run on this build unchanged, it
lost 0.57 ps of shift-mode setup in the partition. The cause is the way
sign-off times the ports. Their budgets count from the registers' mean clock
arrival, so a change to any clock wire moves the reference register and
every port path with it. The first ECO rerouted nine clock nets, and sign-off
took its input budget from another register, 0.5 ps later. Once the clock nets
were kept, the shift-mode input path ``lo_offer_in[23]`` to
``u_cassette0/pending_offset[4]``, which the flow's own constraints give far
more slack, lost 3.6 ps, because ``remap6605/Y`` on it gained 0.7 fF. With
every port path kept too, a rerouted net (``_04440_``) came back beside
``clknet_leaf_18_core_clk`` and added 1.05 fF, which cost the memories'
hold paths 0.25 ps.

The ECO therefore keeps the wires of four kinds of nets: every net on a path
within 50 ps of the worst slack in each mode and corner, every net on a path
from an input or to an output, every clock net, and the port nets (at the
top also the nets into the partitions). A group of new shapes that comes
within the clearance of one of them is left out. The ECO then runs in
passes. A pass reroutes the nets that its shapes block, and any rerouted net
that comes within 1 um of a kept wire joins the kept nets, so that the next
pass leaves out the shapes that blocked it. Both levels settled in two or
three passes:

.. code-block:: text

   [flow] evr_partition: 124 columns of cuts added beside the rail stacks in the hot rows, 282 left out beside kept wires
   [flow] evr_partition: 325 rerouted nets came beside kept wires; they are kept in the next pass
   [flow] evr_partition: 612 new supply shapes; wires taken off 3 signal nets
   [flow] evr_top: 8 rerouted nets came beside kept wires; they are kept in the next pass
   [flow] evr_top: 90 columns of cuts added beside the rail stacks in the hot rows, 3034 left out beside kept wires
   [flow] evr_top: 1007 new supply shapes; wires taken off 0 signal nets

At the top, sign-off's extraction still gave a partition input net
(``net8318``, 374 fF) 0.07 fF more from a stack at the clearance, and
0.04 fF from one 2.8 um away two layers down, which cost the scan input path
0.1 ps. New shapes at the top therefore keep 3 um from the kept wires, on
their layers and two either side. No sizing step is needed.

Results
~~~~~~~

Drop through both levels at each partition instance, at 1.25 times the
workload's power, from the project's ``ir-instances`` check. The limit is
24 mV per rail. The top and partition columns are at the workload's power,
as sign-off gives them.

==============  =====  ==========  ==========  ==========  ==========  ===========  ===========
Instance        Rail   Top before  Top after   Own before  Own after   Sum before   Sum after
                       (mV)        (mV)        (mV)        (mV)        (mV)         (mV)
==============  =====  ==========  ==========  ==========  ==========  ===========  ===========
u_partition0    VDD    4.366       3.234       0.769       0.769       6.419        5.004
u_partition1    VDD    4.748       3.319       0.769       0.769       6.896        5.110
u_partition2    VDD    4.391       3.175       0.769       0.769       6.450        4.930
u_partition3    VDD    4.987       3.420       0.769       0.769       7.195        5.236
u_partition0    VSS    4.688       3.538       0.745       0.745       6.791        5.354
u_partition1    VSS    4.711       3.395       0.745       0.745       6.820        5.175
u_partition2    VSS    4.913       3.367       0.745       0.745       7.072        5.140
u_partition3    VSS    4.664       3.230       0.745       0.745       6.761        4.969
==============  =====  ==========  ==========  ==========  ==========  ===========  ===========

Sign-off's peak of each rail, against 1.0% (12 mV) at the top and 0.6%
(7.2 mV) in the partition:

=========  =====  ============================================  ============================================
Level      Rail   Before                                        After
=========  =====  ============================================  ============================================
Top        VDD    6.19 mV (0.516%), ``clkbuf_1_0_0_core_clk``   5.58 mV (0.465%), ``clkbuf_1_0_0_core_clk``
Top        VSS    6.73 mV (0.561%), ``_25959_``                 5.62 mV (0.469%), ``_25959_``
Partition  VDD    0.769 mV, ``clkbuf_6_30__f_core_clk``         0.769 mV, the same
Partition  VSS    0.745 mV, ``_30646_``                         0.745 mV, the same
=========  =====  ============================================  ============================================

.. code-block:: text

   before  pass drop/VSS: 0.56117 % (at most 1), 6.73 mV at _25959_ (2236.21, 1436.65)
   after   pass drop/VSS: 0.46867 % (at most 1), 5.62 mV at _25959_ (2236.21, 1436.65)
   after   pass drop/VDD: 0.46492 % (at most 1), 5.58 mV at clkbuf_1_0_0_core_clk (2235.6, 1288.47)

The maps before and after, at 1.25 times the workload's power, are in
``runs/ir/before`` and ``runs/ir/after``. Each map has its own colour scale.

Worst slack in each mode and corner, from the whole sign-off runs (ns,
before and after). The ``mbist`` mode gives the functional figures at both
levels.

=========  ======  =======  =======================  =====================
Level      Mode    Corner   Setup                    Hold
=========  ======  =======  =======================  =====================
Partition  func    slow     0.115602 / 0.115602      0.258229 / 0.258372
Partition  func    typ      0.546170 / 0.546170      0.156377 / 0.156453
Partition  func    fast     0.782672 / 0.782672      0.061438 / 0.062098
Partition  shift   slow     14.424041 / 14.424041    0.258227 / 0.258371
Partition  shift   typ      16.537868 / 16.537872    0.156356 / 0.156432
Partition  shift   fast     17.716987 / 17.716987    0.061420 / 0.062079
Top        func    slow     0.223882 / 0.223882      0.186099 / 0.186099
Top        func    typ      1.712113 / 1.712113      0.117536 / 0.117536
Top        func    fast     2.358851 / 2.358851      0.059254 / 0.059254
Top        shift   slow     4.167877 / 4.167877      0.186098 / 0.186098
Top        shift   typ      4.392865 / 4.392865      0.117512 / 0.117512
Top        shift   fast     4.532311 / 4.532311      0.059277 / 0.059277
=========  ======  =======  =======================  =====================

Every figure at the top is the start's to the last digit. The partition's
rows come from the trial ECO of the partition, which the flow no longer
applies (below), and there every figure was equal or better. Sign-off gives the partition's
clock insertion delay as 1.245 ns and its skew as 0.155 ns, and the top's as
1.922 ns and 1.235 ns, the same before and after. Power moves by under
0.01 mW at each level. The flat check through both
levels gave the same insertion delay and skew before and after.

Sign-off of the ECO results
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ``make signoff`` run of commit ``3bf02de`` the top's ECO
configuration passed, with frozen (no port, pin, outline or logic changed)
and every goal: the worse rail's peak 1.11 mV lower, setup and hold in every
mode and corner no lower than at the start, and the clock figures no worse.

.. code-block:: text

   SIGNOFF PASS evr_top_eco: 31 passed; not applicable: rebuilt, faults, record

The same run's project checks on the ECO'd top passed: flat setup +0.008 ns
and hold +0.044 ns through both levels in every mode, the merge path,
insertion 2.148 ns and skew 0.586 ns at the slow corner, clock slew, and the
drop through both levels in the table above.

The partition's ECO, as first built, added 612 shapes, carried 46 rail ends
beside the memory strips to the strap over the halo and added cuts in the
hot rows. Its peaks did not move:

.. code-block:: text

   fail ir_drop_lowered_mv: -1.9651e-14 (at least 0.001)

Those peaks lie in rows of clock buffers whose stacks have kept wires within
the clearance on every side. Each extra column that would reach them rerouted
a net beside a clock leaf, and the earlier runs show that this costs up to
3.6 ps. The partition meets its share with 0.769 mV against 7.2 mV, so its
ECO was left out rather than lose slack.

Not checked
~~~~~~~~~~~

- The per-rail peaks are items of the IR check, not figures, so the goal on
  the lowered peak holds only the worse rail. The table above compares both.
- Current density in the new cuts and straps was not compared with the kit's
  limits.
- The scan, reset and BIST simulations were not run on the ECO'd netlist,
  whose cells and connections are those of the start (frozen logic: 0
  changes).
- The partition's hot spots stay as they were.
