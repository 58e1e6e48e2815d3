Spare cells and the metal-only ECO
==================================

Release 1.3 puts spare cells into the base layers of both levels, takes the
top's revision numbers from metal-programmable tie cells, and then makes
revision 2 of the top (a failed flag for each BIST group, and the new
revision numbers) by a change of metal alone on the supply ECO's database.
The spare plan is in the Plan, section Spare cells and revisions. Runs 39 to
48 below are on the full layouts; the slacks are the flow's own reports of the
final database (``6_final.rpt``, slow corner setup and fast corner hold), and
sign-off's figures of the release follow at the end.

Base layers
-----------

The spare stage (``flow/spares.tcl``, after placement) first took each kind
of gate to its own farthest-point sites, one kind with N spares on the first
N sites (run 39, 217 gates at the top). Revision 2 then had to gather its
logic from sites several hundred microns apart, because only the first
sites held every kind, and a TAP net of the patch ran 2.1 mm. Each site now
holds the same kit (two inverters, two NOR2 and two multiplexers, three strong
buffers at the top and five in the partition, one each of the other kinds),
at 100 sites at the top and 20 in the partition (runs 41 and 47).

Two faults of the base were found on the way. Placement's tie repair had
replaced the used tie cell of each metal-programmable bit by one at the load
and removed the pair, so the floorplan now keeps both cells and their net.
The tie nets of the spares first had the names of their tie cells, and the
gate simulation's netlist reader stopped on the clash, while sign-off's
parasitics check could not pair 76 of them; they are now named ``_low``.

Revision 2
----------

The patch (``eco/evr_top_rev2.patch``) is written as gates of the spare
kinds in ``eco/evr_top_rev2_logic.tcl``, and ``eco/evr_top_rev2.tcl`` maps it.
Each row below is one run of ``make rev2`` on the base of its build: build A
had the first spare stage, B the kits with two strong buffers a site, and C
the kits of the release (three strong buffers at the top, five in the
partition). The start (the supply ECO's database) reads +0.256 / +0.110 ns in
B and +0.257 / +0.113 ns in C in the same report, and +0.251 / +0.108 ns in a
build between them with the partition's old kit.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Change
     - Setup (ns)
     - Hold (ns)
     - Cause of the worst path
   * - 40
     - A
     - Nearest free spare for each gate; ``STATUS`` joined at the read data
       register with an AOI and an inverter
     - -12.848
     - +0.080
     - X1 gates driving 1 to 2 mm of unbuffered wire (8.3 ns slew on the
       status decode)
   * - 41
     - A
     - Spares chosen by the weighted wire length of their nets; a strong
       spare buffer on every new net over 250 um
     - -4.782
     - +0.073
     - the read data register's old logic now drove a far AOI; the new
       synchronizers had no crossing bound
   * - 42
     - A
     - A multiplexer in the read data path, data nets weighted ten times
     - -0.928
     - +0.073
     - the nearest free multiplexers lay 170 to 260 um from the read data
       registers, whose paths had 0.8 to 1.7 ns of slack
   * - 43
     - B
     - The patch holds a read's group flags beside the read data and joins
       them at the AXI slave, where the path has 3 ns of slack; constraints
       of revision 2 bound the group synchronizers (with the patch on build
       A, the 51 strong buffers ran out)
     - -0.382
     - +0.072
     - new loads 1 mm from the BIST controller's state registers, nets over
       the fanout limit of 8, and the new synchronizers' stages joined
       directly
   * - 44
     - B
     - Base nets whose new loads lie over 50 um beyond their pins, or that
       would exceed 8 loads, are tapped through a spare buffer beside their
       driver; a spare buffer between the stages of each new synchronizer
     - +0.083
     - +0.110
     - base wires that the router moved to make way (136 nets changed wires
       with their pins unchanged) and new wires beside a scan input
   * - 45
     - B
     - Every changed net at two times the spacing (three left two antenna
       violations)
     - +0.053
     - +0.110
     - the same
   * - 46
     - B/C
     - Every other net held as fixed metal during the route
     - --
     - --
     - three pins of the patch had no access point (DRT-0073)
   * - 47
     - B/C
     - Nets of cells within 15 um of a changed cell may move, the rest held;
       nets that only gain pins keep their wires
     - +0.135
     - +0.108
     - coupling of new wires beside a partition input path
   * - 48
     - B/C
     - New and stripped nets routed at three times the spacing (four: -0.032)
     - +0.207
     - +0.108
     - the same input path
   * - 49
     - B/C
     - Only the loads that lead to the AXI slave move to the joined read
       data; run 48 had moved the read data registers' own hold path too,
       which sign-off's equivalence check found in five registers
     - +0.187
     - +0.108
     - the same input path
   * - 50
     - C
     - The same scripts on build C: a spare flip-flop's output had no access
       (DRT-0073); held nets whose wire box covered a changed cell (1,651)
       were let move
     - +0.066
     - +0.113
     - a read data register's input path, beside rerouted nets
   * - 51
     - C
     - Only held nets whose metal passes over a changed pin (538) may move
       besides those within 15 um (1 um left 1,093 router violations)
     - +0.143
     - +0.113
     - a time-order node's output buffer, beside rerouted nets

   * - 52
     - C
     - A base net at the fanout limit hands a load to its tap buffer (the
       TAP's state register had 9 loads); held nets on setup paths within
       0.5 ns of the start's worst slack stay held near changed pins and
       weigh ten times in the choice of spares
     - +0.151
     - +0.113
     - a read data register's input path, whose address register now drives
       a tap buffer about 100 um away

Run 52 is revision 2 of the release. Its slack is lower than the start's
because the router reroutes the nets around each changed pin, new wires
couple to their neighbours, and the base nets that feed the patch carry one
more load. No held net moved, but each run shifted which base paths lie
beside new metal, so the loss moved from path to path. Sign-off read
+0.144 ns of setup on it against the start's +0.264 ns, and the same hold
(+0.113 ns). The revision's goals therefore allow the slack of each mode and
corner to fall by at most 0.15 ns from the start, and never below zero. The
20 spare flip-flops that it uses join the timed sinks, which raised
sign-off's skew of the level's tree from 1.539 to 1.580 ns (the AXI divider
register included), and its spares now switch, which raised the worse rail's
peak from 3.951 to 3.958 mV. The goals allow 0.05 ns and 0.02 mV over the
start for these.

Clock balance of build C
------------------------

On build C the partitions' clock pins spread by 0.134 ns (slow, late
arrivals, the top's ``6_final.rpt``) against the limit of 0.1 ns, and the
skew through both levels read 0.705 ns on the flow's extraction (0.687 ns on
sign-off's) against 0.7 ns. The earliest sinks are the registers of
``u_partition3``, whose pin arrives first, and the latest the cassette
counters of ``u_regs``. Three changes of the clock tree stage were tried and
taken back:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition pins (ns)
     - Skew through both levels (ns)
     - Result
   * - 53
     - Buffers in front of the early partition clock pins after the tree,
       towards the latest pin, as the memory pins get
     - 0.157
     - --
     - the placement estimate picked the wrong pins: ``u_partition1`` came
       out latest once routed
   * - 54
     - Spare flip-flops hung on the nearest leaf after the tree, so that the
       tree is built without them
     - 0.083
     - 1.263
     - leaves that feed clock gates clock the partitions' spares 0.5 ns early
   * - 55
     - The same, on leaves that clock registers alone
     - 0.093
     - 2.529
     - where no such leaf had room under the fanout limit, spares fell back to
       the clock's root

Both misses of build C stood in the first declaration of release 1.3
(commit ``099719d``).

Clock balance after routing (build D)
-------------------------------------

The stage reports of build C show where the pins part: their late arrivals
spread by 0.082 ns after the tree, 0.073 ns at global route and 0.134 ns once
routed, when ``u_partition3``'s pin came 0.111 ns earlier against about
0.070 ns for the others. The fix therefore works on the routed wires. Each
partition clock pin hangs alone on a leaf buffer of the tree (``buf_8``), and
resizing that buffer keeps both of its nets and their extraction, so the
timer reads each size directly: on build C's routed top, ``u_partition3``'s
pin came to 1.069, 1.115 and 1.251 ns with ``buf_4``, ``buf_2`` and
``buf_1`` (0.997 ns with ``buf_8``), while a buffer inserted before the pin
came to 1.205 ns or later. Build D is build C with a stage after detailed
routing (``flow/clock_balance.tcl``) that picks the size of each of the four
leaves that lowers the worse corner's spread and routes the changed buffers
again; the repair after routing follows it. Runs 57 to 59 are revision 2 on
build D's supply ECO. Figures are from the flow's extraction (``6_final.rpt``
and the flat check's flow reading).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition pins, slow / fast (ns)
     - Skew through both levels (ns)
     - Setup, slow (ns)
     - Result
   * - 56
     - Build D: leaf of ``u_partition3`` from ``buf_8`` to ``buf_2``, of
       ``u_partition2`` to ``buf_16``
     - 0.033 / 0.042
     - 0.633 (supply ECO)
     - +0.269
     - both targets met on the base; hold +0.113 ns
   * - 57
     - Revision 2: clock nets stay held near changed cells, unless they pass
       over a changed pin
     - 0.037 / 0.042
     - 0.637
     - +0.134
     - 58 clock nets passed over a changed pin on some layer and 26 were
       rerouted (72 in run 52); the worst path runs through a tap buffer
       142 um from the AXI slave's address register
   * - 58
     - The critical nets found by their database names (the timer's names
       of hierarchical nets had never matched, so no such net counted as
       critical), and taps given out to critical nets first, least slack
       first
     - 0.045 / 0.042
     - 0.653
     - +0.181
     - the level's latest register 0.043 ns later than the start
   * - 59
     - A clock net passes over a changed pin only with its Metal1 and Metal2
       wires and the vias between them
     - 0.033 / 0.042
     - 0.636
     - +0.182
     - 17 clock nets freed, 9 rerouted, all leaves; the latest register
       0.018 ns later than the start, from the new wires' coupling

Sign-off of the release (build D)
---------------------------------

A clean clone of commit ``d71f9c7`` built both levels, the supply ECO and
revision 2 (build D, run 59 for revision 2); their four final DEFs equal, byte
for byte, those of the build that gave the ECO goals. Commit ``9aef287``,
which renews only those goals, was then checked out in the clone, and
``make signoff SIGNOFF_OPTIONS=--record`` gave SIGNOFF PASS on all four
configurations and passed every project check, in 70 minutes. Sign-off's
``frozen`` check of revision 2 against the supply ECO's DEF:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
         base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   figures: cells_added=0 cells_removed=4 cells_resized=0 cells_moved=0 nets_rerouted=1545

The four cells counted as removed are again the four revision bits' former
tie drivers. ``equiv`` proved all 5,540 registers (next state, clock and
reset), 116 outputs and 4,480 macro inputs equal to the patched RTL as
synthesized.

==============================  ==========  ==========  ============  ============
Figure                          partition   top         supply ECO    revision 2
==============================  ==========  ==========  ============  ============
Setup, worst (ns)               +0.193      +0.275      +0.275        +0.236
Hold, worst (ns)                +0.080      +0.113      +0.113        +0.113
Power at the workload (mW)      27.9        165.1       165.1         165.1
IR, worse rail (mV)             0.510       4.84        3.952         3.954
Clock skew of the level (ns)    0.148       1.539       1.539         1.545
Spares after routing            355         1,560       1,560         1,560
==============================  ==========  ==========  ============  ============

The project's checks of the same target, each on the worse of the flow's and
sign-off's extraction:

====================================  ============  ============  ============
Figure                                top           supply ECO    revision 2
====================================  ============  ============  ============
Skew through both levels, slow (ns)   0.652         0.652         0.659
Insertion through both levels (ns)    2.906         2.906         2.926
Flat setup / hold (ns)                +0.247 /      +0.247 /      +0.173 /
                                      +0.054        +0.054        +0.054
Merge path setup / hold (ns)          +1.400 /      +1.400 /      +1.399 /
                                      +0.312        +0.312        +0.314
IR through both levels (mV)           5.86          4.46          4.46
Current density, worst at 125 C       0.921         0.708         0.708
====================================  ============  ============  ============

The partitions' clock pins spread by 0.033 ns (slow) and 0.042 ns (fast) on
the base and on revision 2 (the top's ``6_final.rpt``). The final-netlist
BIST check of revision 2 showed each group's flag alone for a held bit in one
memory of each group (00001110, 00010110, 00100110, 01000110 and 10000110),
and ``MBIST_STATUS`` 00000010 after the passing test.

Sign-off of the first release run (build C)
-------------------------------------------

``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout of commit
``02ad09c`` (build C, run 52 for revision 2) gave SIGNOFF PASS on all four
configurations, and release 1.3 was first declared on it at ``099719d``. Sign-off's ``frozen`` check of revision 2 against the supply
ECO's DEF:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
         base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   figures: cells_added=0 cells_removed=4 cells_resized=0 cells_moved=0 nets_rerouted=1648

The four cells counted as removed match the four revision bits whose tie
cells changed: each former driver now drives no net, while ``base_layers``
finds every cell in its place. Its ``equiv`` check proved all 5,540
registers, 116 outputs and 4,480 macro inputs equal to the patched RTL as
synthesized, and its ``crossings`` check took the five new synchronizers.

==============================  ==========  ==========  ============  ============
Figure                          partition   top         supply ECO    revision 2
==============================  ==========  ==========  ============  ============
Setup, worst (ns)               +0.193      +0.264      +0.264        +0.144
Hold, worst (ns)                +0.080      +0.113      +0.113        +0.113
Power at the workload (mW)      27.9        165.1       165.1         165.1
IR, worse rail (mV)             0.510       4.84        3.95          3.96
Clock skew of the level (ns)    0.148       1.539       1.539         1.580
Spares after routing            355         1,560       1,560         1,560
==============================  ==========  ==========  ============  ============

The project's checks in the same target passed but for the skew through both
levels (0.705 ns after the supply ECO, 0.747 ns on revision 2, against
0.7 ns). Two of revision 2's own checks first read the base's constraints
(flat timing, 5 ns short at the new synchronizers, which those constraints
do not bound) and no macro views (current density, 10,383 rows at macro pins
matched no shape); after commit ``a25ebbf`` both passed on the same build,
with flat setup +0.151 ns and hold +0.054 ns, and a worst current-density
ratio of 0.708 at 125 C. The final-netlist BIST check of revision 2 showed
each group's flag alone for a held bit in one memory of each group
(00001110, 00010110, 00100110, 01000110 and 10000110).

Revision 2 on the 131.6 MHz base
--------------------------------

Release 1.4 lays a new base at 7.6 ns, so revision 2 was made again by
``eco/evr_top_rev2.tcl`` on the new supply ECO's database, with no change to
its patch (``runs/speed_grade.rst``). Two things differ from release 1.3.

The spare flip-flops of ``core_clk`` are scan flops on the chains. The script
now wires only their data, reset and outputs: the net from a used spare's
output to the next scan input keeps its wire and takes the new signal's name,
so the new loads join it and the chain stays as stitched. A synchronizer's
first stage may not take a spare on a chain, and revision 2's synchronizer
stages use the spares of ``jtag_tck``, which no chain runs on.

On the new base every leaf of the TAP's reset tree carried eight loads, so the
first run stopped with no reset net for the synchronizer stages. The search
now also takes the nets above those leaves, and where all are full, a spare
buffer on the nearest leaf takes over its load nearest the new cells. One such
buffer was used.

=================================  ==============  ==============
Figure                             Release 1.3     Release 1.4
=================================  ==============  ==============
Spares used                        202             197
Nets rerouted                      1,545           1,519
Cells added, resized, moved        0               0
Frozen layers, pins, outline       0 changes       0 changes
Registers proved equal             5,540 of 5,540  5,540 of 5,540
Setup at sign-off (ns)             +0.236          +0.162
Setup of the start (ns)            +0.275          +0.167
Flat setup (ns)                    +0.173          +0.055
Skew through both levels (ns)      0.659           0.684
=================================  ==============  ==============

Revision 2's scan-shift check passed with the base's chain reports, since
the ECO keeps every chain, and its final-netlist BIST check passed.
