Supply ECO for the power virus
==============================

Release 1.2
-----------

Release 1.2 clears the power virus's hot spots at both levels by the two
methods that the plan names, spread clock buffers and added vias and straps,
and designs the room for them into the flow. The figures below come from the
``make signoff`` runs of commits ``bd42600`` (goals not yet renewed) and
``f8ef98b`` (``SIGNOFF_OPTIONS=--record``), whose final DEFs of both levels
and of the ECO are the same. Runs 33 to 38 of ``runs/README.rst`` were the
attempts on the way.

Hot spots of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/ir_hotspots.py`` names the worst drop locations of a level and rail
from sign-off's voltages and currents and the final DEF. For each spot it
gives the cells on the spot's rail segment by kind, the clock buffers within
15 um, the two stacks that feed the segment (cuts, resistance, current) and
how the drop divides between the grid above the stack, the stack's cuts and
the rail. The ten worst spots of each level and rail of release 1.1 are in
``runs/ir/hotspots/*.rst``, each with the command that made it. A stack of two
columns from Metal1 to TopMetal1 measures 42 ohm, and every rail stack of
release 1.1 had two columns.

=========  =====  =========================  =========  ================================  =========================================
Level      Rail   Worst spot (um)            Drop (mV)  Supply path                       Cause
=========  =====  =========================  =========  ================================  =========================================
Top        VSS    715.7, 1444.0              6.146      one stack per net on the 44.6 um  the rail piece of the first memory column
                                                        rail piece, 65 uA (median 10)     gap draws through a single two-column
                                                                                          stack: 3.41 mV grid, 2.74 mV cuts
Top        VDD    711.8, 1440.2              5.676      the same piece, 58 uA             the same: 3.25 mV grid, 2.43 mV cuts
Top        VSS    1458.2, 1292.8 and         5.849,     one stack per net, 52 and 54 uA   the second gap, with a clock buffer on
           1479.1, 1421.3                    5.704                                        each piece
Top        both   south band, y 1194 to      5.3 to     64 stacks on a full-width rail,   distance to the taps (grid 4.0 to 4.1 mV),
                  1281                       5.4        22 to 33 uA                       1.0 to 1.4 mV in the cuts
Partition  VSS    663.8, 710.6               0.856      20 uA through a two-column stack  the memory read registers and two clock
                                                        (median 3.7)                      buffers beside the east memory's pins
Partition  VDD    648.2, 713.9               0.727      17 uA (median 4.0)                the same row, with
                                                                                          ``clkbuf_leaf_4_core_clk``
Partition  VDD    13.9, 1031.9               0.713      the rail's end, 16 um from its    ``clkbuf_0_core_clk`` and a leaf buffer
                                                        only stack                        on the end of a rail
=========  =====  =========================  =========  ================================  =========================================

The clock buffers did not cause the worst spots. At the top, the worst
pieces hold none or one, and in the partition two to four within 15 um. The
partition is fed over its TopMetal1 pins, so the grid above its stacks drops
nothing and the stacks' cuts make the whole drop. Rail segments with two or
more clock buffers numbered 100 and 109 of 600 in the partition (``VDD``,
``VSS``) and 137 and 144 of 730 at the top (``runs/ir/hotspots/*_segments.csv``).

Fixes
~~~~~

Both levels reinforce their rails in the clock tree stage
(``flow/supply_reinforce.tcl``, called from ``flow/cts.tcl``), before any
signal wire is drawn, so the router routes around the new shapes and the
partition keeps one database and one abstract for all four instances.

- Spread clock buffers. After the tree and the memory clock buffers, each
  clock buffer that shares a rail segment with a stronger one moves up to
  20 um to a segment of its own, and the placement is legalized with the
  buffers padded by two sites. The repairs then time the moved tree.
- Widened stacks. The router's own static analysis of both rails, with every
  net switching at 0.5 a cycle and each rail fed over its top layer, gives
  every stack's current. Stacks over 1.5 times their net's median get a
  column of cuts 1 um to either side, and those over 2 times a second column
  at 2 um, each joined to the TopVia1 landing by a Metal5 bar. Three columns
  take a stack to 14 ohm and five to 8.4 ohm. A first attempt widened every
  stack under a clock buffer and beside the memories, 2,251 in the partition,
  and the global route went 157 tracks over (run 33), so the current chooses
  the stacks.
- Reserved ECO band. At the top the global route keeps signal wires off
  Metal5 and TopMetal1 from the inner ring line to the first strap over the
  partitions (y = 22.68 to 62.18 um) until the final stage. The ECO's
  TopMetal2 fingers and plates keep their guard from kept wires on those
  layers, and in release 1.1 the wires there left out 38 of 49 fingers.
- The partition gets no strap of its own. Its straps are its supply pins and
  drop nothing, so an extra strap would only add stacks, which the widening
  adds with less blocked track. Straps are added at the top, where the grid
  part is most of the drop: the ECO's fingers and plates on TopMetal2.

.. code-block:: text

   [flow] evr_partition: 661 clock buffers: 190 moved, 0 without a free spot within 20.0 um; rail segments with two or more: 172 before, 63 after
   [flow] evr_partition: rail stacks widened: 512 by one column step, 120 by two
   [flow] evr_top: 935 clock buffers: 323 moved, 6 without a free spot within 20.0 um; rail segments with two or more: 318 before, 106 after
   [flow] evr_top: rail stacks widened: 1327 by one column step, 1262 by two
   [flow] evr_top: signal wires kept off Metal5 and TopMetal1 from (0.0, 22.68) to (3750.72, 62.18) um
   [flow] evr_top: 60 VDD fingers with 300 cuts, 59 VSS plates with 1865 cuts
   [flow] evr_top: 132 columns of cuts added beside the rail stacks in the hot rows, 3762 left out beside kept wires

The ECO now adds all 60 ``VDD`` fingers and 59 ``VSS`` plates that the grid
leaves room for (11 and 9 in release 1.1), widens six ``VSS`` tap bridges,
and adds columns at 1 and 2 um beside the stacks of its hot rows where the
flow has not. It joins no channel strap to the south ring and closes no ring
line, since kept wires run beside all of them. Its goals come from the whole
sign-off of the new start (``make eco-goals``).

Clock buffers within 15 um of the ten worst spots of release 1.1, counted on
the new layouts (``runs/ir/hotspots/release_1.2/*_clock_at_1.1_spots.rst``):

=========  =====  ===========  ==========
Level      Rail   Release 1.1  Release 1.2
=========  =====  ===========  ==========
Top        VDD    12           4
Top        VSS    9            6
Partition  VDD    18           15
Partition  VSS    17           18
=========  =====  ===========  ==========

Results
~~~~~~~

Sign-off's peak of each rail at the workload's power, the virus:

=====================  =====  =============================  =============================
Level                  Rail   Release 1.1                    Release 1.2
=====================  =====  =============================  =============================
Partition              VDD    0.727 mV                       0.503 mV
Partition              VSS    0.856 mV                       0.496 mV
Top before the ECO     VDD    5.68 mV                        4.85 mV
Top before the ECO     VSS    6.15 mV                        4.97 mV
Top after the ECO      VDD    5.57 mV                        4.03 mV
Top after the ECO      VSS    5.66 mV                        4.37 mV
=====================  =====  =============================  =============================

.. code-block:: text

   evr_partition  drop/VDD: 0.041917 % (at most 0.6), 0.503 mV at _17922_ (312.835, 373.915)
   evr_partition  drop/VSS: 0.041333 % (at most 0.6), 0.496 mV at u_hit_buffer0/out_data0[10]$_DFF_PN0_ (246.183, 325.382)
   evr_top        drop/VDD: 0.40433 % (at most 1), 4.85 mV at clkbuf_1_0_0_core_clk (1830.48, 1176.09)
   evr_top        drop/VSS: 0.41425 % (at most 1), 4.97 mV at input439 (3261.64, 30.027)
   evr_top_eco    drop/VDD: 0.33592 % (at most 1), 4.03 mV at clkbuf_1_0_0_core_clk (1830.48, 1176.09)
   evr_top_eco    drop/VSS: 0.36392 % (at most 1), 4.37 mV at input439 (3261.64, 30.027)

The worse rail falls at each level: 0.856 to 0.503 mV in the partition, and
6.15 to 4.97 mV at the top before the ECO, which takes it on to 4.37 mV. The
new spots carry no local excess of note (``runs/ir/hotspots/release_1.2``).
In the partition the worst stacks carry 12 uA on two columns, and the widened
ones up to 44 uA on ten. The top's ``VDD`` peak lies in the south band at the
trunk buffer ``clkbuf_1_0_0_core_clk``, 4.0 mV of it above the stacks, and the
``VSS`` peak at the hit ports' input buffers under ``u_partition3``, 3.9 mV
above the stacks. Both are distance to the taps. ``clkbuf_1_0_0_core_clk``
was not moved, because it is the strongest buffer on its segment.

Drop through both levels at each partition instance, at 1.25 times the
workload's power, from the project's ``ir-instances`` check. The limit is
24 mV per rail.

==============  =====  ============  ============  ===========  ============  ============
Instance        Rail   Top before    Top after     Own (mV)     Sum before    Sum after
                       ECO (mV)      ECO (mV)                   (mV)          (mV)
==============  =====  ============  ============  ===========  ============  ============
u_partition0    VDD    3.594         2.472         0.503        5.121         3.719
u_partition1    VDD    3.919         2.616         0.503        5.527         3.899
u_partition2    VDD    3.630         2.547         0.503        5.166         3.812
u_partition3    VDD    4.134         2.766         0.503        5.796         4.086
u_partition0    VSS    3.881         3.033         0.496        5.471         4.411
u_partition1    VSS    3.911         3.163         0.496        5.509         4.574
u_partition2    VSS    4.083         3.331         0.496        5.724         4.784
u_partition3    VSS    3.890         3.251         0.496        5.483         4.684
==============  =====  ============  ============  ===========  ============  ============

The worst instance goes from 6.16 mV before and 5.68 mV after the ECO in
release 1.1 to 5.80 and 4.78 mV. The maps of both levels and both rails are
in ``runs/ir/before`` (release 1.1) and ``runs/ir/after`` (release 1.2, the
top after the ECO), at 1.25 times the workload's power, each with its own
colour scale.

Current density
~~~~~~~~~~~~~~~

Sign-off writes each supply segment's and pin's current but does not judge
it. ``make current-density`` checks every segment and cut of both rails at
both levels and on the ECO'd top at 1.25 times the workload's power against
the limits of the SG13G2 Process Specification (section 2.15, Maximum
Current Densities), which agree with the technology LEF. The kit states them
for 11 years at 105 C and gives none at 125 C, so the check uses them as
stated. Nothing is over its limit. Worst ratio per layer (``VDD`` and ``VSS``
together):

===============================  ==============  ==========================  ==============  ==========================
Layer or cut                     Partition       Place (um)                  Top after ECO   Place (um)
===============================  ==============  ==========================  ==============  ==========================
Metal1                           0.095 (VSS)     362.0, 385.6                0.203 (VDD)     1490.3, 1606.5
Metal1 (cell pin)                0.129 (VDD)     328.4, 215.5                0.156 (VDD)     738.5, 1598.9
Metal1 (link to cell pin)        0.129 (VDD)     328.5, 216.1                0.156 (VDD)     738.7, 1599.3
Via1                             0.019 (VDD)     299.8, 374.2                0.064 (VSS)     1895.4, 30.2
Via2                             0.019 (VDD)     300.2, 374.2                0.064 (VSS)     1895.4, 30.2
Via3                             0.019 (VDD)     300.2, 374.2                0.064 (VSS)     1895.4, 30.2
Metal4 (macro pin)               0.007 (VDD)     90.2, 386.9                 0.030 (VSS)     2654.8, 1727.7
Via4                             0.019 (VDD)     300.2, 374.2                0.064 (VSS)     1895.4, 30.2
Metal5                           --              --                          0.075 (VSS)     2661.7, 1822.8
Metal5 (link to wire)            0.036 (VDD)     659.5, 729.5                0.105 (VDD)     1489.6, 1606.5
TopVia1                          0.018 (VDD)     659.5, 729.5                0.106 (VSS)     2661.7, 1822.8
TopMetal1                        0.000 (VDD)     180.2, 13.2                 0.158 (VSS)     3394.2, 20.7
TopMetal1 (link to macro pin)    --              --                          0.340 (VSS)     3390.1, 30.9
TopMetal1 (link to wire)         --              --                          0.377 (VSS)     3390.1, 30.9
TopMetal1 (macro pin)            --              --                          0.021 (VDD)     1824.4, 77.0
TopVia2                          --              --                          0.120 (VSS)     396.1, 0.9
TopMetal2                        --              --                          0.184 (VDD)     361.4, 10.0
TopMetal2 (link to wire)         --              --                          0.025 (VDD)     3365.4, 50.7
===============================  ==============  ==========================  ==============  ==========================

Timing
~~~~~~

The new layouts pass sign-off in every mode and corner at both levels and
after the ECO, whose slack figures equal the start's to the last digit. The
flat check now reads both the flow's and sign-off's extraction and judges the
worse. Against release 1.1 on the same two readings:

=========================================  =================  =================
Figure (flat through both levels)          Release 1.1        Release 1.2
=========================================  =================  =================
Setup, worst (slow)                        +0.134 ns          +0.121 ns
Hold, worst (fast)                         +0.048 ns          +0.043 ns
Merge path setup, worst direction          +1.403 ns          +1.405 ns
Merge path hold, worst direction           +0.415 ns          +0.358 ns
Insertion delay (slow; limit 5.1 ns)       2.758 ns           2.749 ns
Skew (slow; limit 0.7 ns)                  0.650 ns           0.682 ns
Partition clock pins (slow; limit 0.1)     0.031 ns           0.036 ns
=========================================  =================  =================

Every target holds, but the flat setup, hold and merge hold figures and the
skew are worse than in release 1.1, which this release set out to keep:

- Setup +0.121 ns at ``event_data[38]``, an output on the east edge whose
  budget the flat check counts from the mean clock arrival of both levels'
  registers. The top's own timing reads the same port +0.297 ns or better.
- Hold +0.043 ns at ``A_BIST_MEN`` of ``u_partition1``'s second hit buffer
  memory, inside the partition, whose own sign-off reads +0.058 ns.
- Merge hold +0.358 ns from ``u_partition3`` ``lo`` to ``u_partition2``
  ``hi``. In the partition's own timing the clock arrivals at the two link
  registers are those of release 1.1 within 2 ps, and the input path to the
  reply register is 0.047 ns shorter in the new placement (its input buffer
  drives 27 fF, against 50 fF).
- Skew 0.682 ns, 18 ps under the limit.

These come with the re-placement of both levels that the partition's input
diodes brought (run 38). The three attempts to keep release 1.1's figures
were the spreading and widened stacks with the reserved band (run 34, flat
setup +0.089 ns at a scan output of ``u_partition0``), the top's routed-wire
margins and a buffer every 600 um (runs 35 to 37, +0.273 ns of setup,
+0.067 ns of hold and 0.649 ns of skew, but the merge hold at +0.380 ns), and
the diodes (run 38), without which run 37's top failed sign-off's antenna
check at ``u_partition1/cfg_window[3]``. The release takes the layout of run
38, which passes sign-off and meets every target of the specification.
Release 1.1
-----------

The ECO was applied again, by its script (``make eco``), to the routed top
of release 1.1 in the ``make signoff SIGNOFF_OPTIONS=--record`` run of commit
``da9187a`` (run 32). Its goals in ``signoff/evr_top_eco.toml`` come from the
sign-off of that start: every setup and hold figure in each mode and corner,
the clock skew of the level's tree, and the worse rail's peak of 6.146 mV,
which the ECO must lower. The maps in ``runs/ir/before`` are from that run,
before the ECO. Its maps after the ECO gave way to release 1.2's in
``runs/ir/after``, and that checkout keeps them.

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

The maps of release 1.0 are kept in its checkout.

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
