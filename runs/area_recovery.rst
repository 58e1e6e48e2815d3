Area recovery after RTL freeze
==============================

The specification asks that the synthesized cells and memories fill at most
62% of the core at RTL freeze. At freeze they filled 66.4% of it (plan,
section Floorplan). Three attempts were made to recover the area, each built
on the one before and each judged first at synthesis and then at the clock
tree and the global route, with scan flops, clock gates, derates and
uncertainty in. None reaches 62%. Release 1.1 carries all three.

Area in this record is the cell area that synthesis reports (``make
counts``), memories included. The top's logic is its total less its eight
memories and the four partitions. By that count the netlists of run 26 held
4.480 mm2 at freeze, and their floorplan DEFs 4.481 mm2 with the tie cells.
The plan states the freeze with the top's logic at 0.487 mm2 (4.484 mm2),
from an earlier build. The top's synthesis reads the partition's timing
views, so its area moves by a few thousand um2 with every partition layout.

=====================  =========  =========  =========  =====  ===========
Build                  Partition  Top logic  All, mm2   Core   Utilization
                       um2        um2                   mm2
=====================  =========  =========  =========  =====  ===========
Freeze, run 26         698,244    482,164    4.480      6.750  66.4%
Attempt 1, run 28      690,737    481,138    4.450      6.750  65.9%
Attempt 2, run 29      663,264    469,281    4.328      6.764  64.0%
Attempt 3, run 30      648,795    468,096    4.268      6.764  63.1%
Release 1.1, run 32    648,795    466,341    4.267      6.764  63.1%
=====================  =========  =========  =========  =====  ===========

All is four partitions, the top's logic and its memories (1,205,201 um2).
From attempt 2 on, the partition is one row taller (below), so the core
grows to 3,720.0 x 1,818.18 um.

=====================  ==============  ===============  ==============  ===========
Build                  Estimate (ns)   Clock tree (ns)  Global route    Overflow
                       partition, top  partition, top   partition, top  partition, top
=====================  ==============  ===============  ==============  ===========
Freeze, run 26         -0.395, -2.146  -0.017, -0.029   +0.135, +0.256  29, 493
Attempt 1, run 28      -0.615, -2.208  +0.109, +0.171   +0.174, +0.201  63, 2,219
Attempt 2, run 29      -0.657, -2.420  +0.117, -0.217   +0.194, +0.092  1,002, 1,152
Attempt 3, run 30      -0.604, -2.452  +0.060, -0.363   +0.168, +0.025  27, 1,402
Attempt 3, run 31      -0.604, -2.452  +0.107, +0.272   +0.142, +0.222  19, 1,641
Release 1.1, run 32    -0.604, -2.640  +0.097, +0.204   +0.126, +0.165  11, 1,792
=====================  ==============  ===============  ==============  ===========

The estimate is synthesis's worst setup slack with ideal clocks and estimated
wires, which the flow's placement repairs. The other columns are the flow's
worst setup slack at the slow corner and the global route's overflow in
tracks over the adjusted capacity. Every layout of the table routed with no
violation.

Attempt 1: synthesis effort
---------------------------

Synthesis runs at high effort (``tools/``), which also builds at the default
effort and keeps the better netlist. An area goal gave the same netlist as
the default, and the highest effort saved only 0.1% more than
high. Registers were
left as written, since merging equal registers saved 11 of 4,009 in the
partition.

The partition lost 1.1% of its cell area and the top 0.2% of its logic,
0.031 mm2 over the die. The estimate got worse, but after the tree and the
global route the partition had more slack than before, and the top a little
less. The top's overflow rose to 2,219 tracks, all over adjusted capacity.

Attempt 2: registers that the function does not need
----------------------------------------------------

``make counts`` by unit and the register list showed the area in the six
store entries of each cassette (1,026 of its 1,719 registers), the record and
offer registers, the hit buffers and, at the top, the histogram banks, the
time order's output buffers and the mapper. Each removal below keeps what is
seen at every port and register. A trace of every partition output in the
twelve bench runs equals the frozen RTL's, cycle for cycle.

- Hit buffer: bits 63:40 of a hit word (amplitude and reserved, unused by the
  interface) are no longer stored (24 registers a buffer).
- Cluster entry: the held word offset is the block gap that the entry already
  computes, since the start and the engine time hold still until the word
  ends (6 an entry). The two wire-hit ages are computed once, for the entry
  that the engine reads next, in place of in all six (60 a cassette).
- Cassette: the time of flight comes from the engine and T0 times, which
  equal those at the take, with only its borrow and range test registered
  (32). The pending offer shares the source registers, since an offer merge
  and a fetched source never meet in one cycle (42).
- Histogram bank: the access stage keeps the one-bit write match that the
  transport stage computes, in place of a copy of the written address
  (10 a bank).
- Barrett dividers: the estimate is carried as its bin bits and an "above"
  flag, and the remainder as the result of its compare (84 at the top).

The partition fell from 4,009 to 3,601 registers in run 29 and the top from
5,676 to 5,520. Two of the cuts were taken back after the sign-off of run 29,
which left the partition at 3,621 registers and 664,858 um2. Store
indices of 3 bits held bit 3 of the link's offer and reply constant, which
sign-off saw at the top as 12 unconstrained inputs and unclocked crossings,
and which would not serve a store of more than eight entries. One infinite
flag for both links would have driven both side edges from one register.
Other candidates were left. A mux on the memories' read path would break
the +0.007 ns of D6. Single-entry merge nodes cost about 0.3 ns at the
partition ports, and removing the mapper's output buffer would change the
drop counts under back-pressure, which the registers show.

The partition's overflow rose to 1,002 tracks in the middle of its engine
band (x 400 to 650 um, y 500 to 750 um), on store-entry and age-select nets.
It routed with no violation, and its sign-off gave +0.203 ns of setup and
0.938 mV of drop.

Attempt 3: hold multiplexers
----------------------------

The kit has no flop with an enable, so each register that loads on a
condition carries one or two cells a bit to hold its value. The cassette's
wide registers of this kind (engine word, offer, record, last time, T0 and
horizon, about 290 bits) and the hit buffer's two output registers now load behind
clock gates, as the store entries already did, with their old load
conditions and ``scan_en`` as test enable. A cluster's time of flight is no
longer cleared by a pulse at its start. A zero flag is set instead, and the
read multiplexer returns zero for a flagged entry. The hit buffer's stored
count became the pointer difference and a full flag. The same port trace
equals that of attempt 2.

The partition lost another 2.4% (about 2,000 cells, mostly ``a22oi``,
``o21ai`` and inverters) and its overflow fell to 27 tracks. The routed top
of run 30 then missed setup by 0.077 ns into port B read registers of bank 3,
which only the BIST compare reads. The placer had put them up to 1.3 mm from
their memory pins, and repair could not mend a path with no logic on it:

.. code-block:: text

   u_histogram/g_bank[3].u_bank/u_sram/u_macro/B_DOUT[23]  6.99  9.24 ^
   rebuffer7957/Y (sg13g2_inv_8)                            0.11  9.36 v
   rebuffer7960/Y (sg13g2_inv_16)                           0.11  9.47 ^
   ...b_read_data_reg[23]$_DFF_P_/D (sg13g2_sdfrbpq_2)      0.02  9.50 ^
                                                                  -0.08  slack (VIOLATED)

Placement now puts each register that a memory output drives just outside
the memory, level with its pin, before legalization (128 in the partition,
512 at the top). Run 31 routed the top with +0.137 ns and the partition with
+0.153 ns. Its sign-off passed at both levels (with the pending record
figures aside), but the skew through both levels came to 0.723 ns against
0.7 ns, between the top's histogram registers (2.575 ns) and the hit buffers'
memory clocks (1.852 ns early), which the partition's tree held 0.1 ns ahead
of their read registers. With those registers beside the pins the lead is no
longer needed. At a lead of zero (run 32) the skew is 0.650 ns, and the
partition routes with +0.114 ns and the top with +0.089 ns in the flow.

By unit
-------

``make counts`` of run 26 (freeze) and run 32 (release 1.1). The top's units
hold their memories, and its total holds the four partitions as they are
timed from their views.

================  ===============  =============  =====================
Unit              Cells            Registers      Area (um2)
================  ===============  =============  =====================
u_cassette0       11,675 / 9,818   1,719 / 1,555  180,381 / 157,943
u_cassette1       11,639 / 9,848   1,719 / 1,555  179,997 / 158,353
u_hit_buffer0     654 / 495        247 / 214      165,651 / 163,103
u_hit_buffer1     656 / 496        247 / 214      165,775 / 163,236
u_mbist           298 / 273        28 / 28        3,996 / 3,719
Partition         24,977 / 20,984  4,009 / 3,615  698,244 / 648,794
u_histogram       6,356 / 5,976    1,913 / 1,841  1,342,800 / 1,335,400
u_mapper          7,653 / 7,154    785 / 701      102,178 / 95,122
u_time_order      6,099 / 6,050    1,402 / 1,402  110,193 / 110,142
u_regs            5,036 / 5,278    1,274 / 1,274  102,102 / 101,107
u_event_out       515 / 503        130 / 130      9,461 / 9,392
u_axi_slave       357 / 354        95 / 95        6,833 / 6,924
Top logic                          5,676 / 5,520  482,164 / 466,341
================  ===============  =============  =====================

Over the die the registers fall from 21,712 to 19,980.

By class
--------

``make area-accounting`` on the stage DEFs of run 26 and run 32, in mm2 at
the floorplan (the synthesized netlist with its ties) and after routing. The
classes are those of ``area_accounting.rst``.

============================  ===================  ===================
Class (mm2)                   Partition            Top
                              floorplan, final     floorplan, final
============================  ===================  ===================
Registers                     0.196 / 0.177        0.278 / 0.270
Clock gates                   0.001 / 0.002        0.000 / 0.000
Other logic, floorplan        0.200 / 0.170        0.204 / 0.196
Other logic, final            0.182 / 0.153        0.194 / 0.182
Scan swap and enable tree     0.065 / 0.058        0.086 / 0.085
Setup buffers, rebuilt logic  0.037 / 0.039        0.025 / 0.042
Other added cells             0.041 / 0.043        0.057 / 0.066
Standard cells, floorplan     0.398 / 0.349        0.482 / 0.467
Standard cells, final         0.522 / 0.472        0.640 / 0.647
============================  ===================  ===================

Each cell gives run 26, then run 32. The partition's routed cells fell by as
much as its synthesized ones (0.050 mm2). At the top, the routed cells grew
by 0.007 mm2 although the synthesized ones fell by 0.015 mm2, because setup
repair added 0.017 mm2 more. Which paths took it was not traced.

What limits it
--------------

Three attempts took 0.213 mm2 (4.8%) off the synthesized area, and the
design still needs about 0.074 mm2 less to reach 62% of this core. The
memories are 2.406 mm2 of the 4.267, so the logic would have to lose another
4%. What is left of it is mostly registers that the function holds (store
entries, the link, the time order's buffers, the histogram's forwarding
stages and the 32-bit counters that the register map specifies) and their
read multiplexers. Runs 28 and 30 were not signed off, and runs 29 and 31 only as far as
the text gives. Run 32 is the layout of release 1.1.

Setup repair at the top
-----------------------

The top repairs setup four times. Placement repairs with no margin, the clock
tree stage (``flow/cts.tcl``) and the global route with a margin of 0.15 ns,
and the route repair (``flow/route_repair.tcl``) with 0.1 ns, only when the
routed slack falls below that. Release 1.0 (run 26) and release 1.1 (run 32)
were compared on the stage DEFs of their builds.

Most of the extra area came after the global route. Release 1.1 reached the
global route 0.1 ns further from its target and placed 1,057 rebuilt logic
cells there, nearly all in the time-of-flight divider of ``u_mapper``. Release 1.0
needed no route repair. In release 1.1 the routed wires missed setup by
0.240 ns at three ends, the worst at ``u_partition0/scan_in[1]``, and the
repair to the 0.1 ns margin put 700 buffers on 466 nets. Of these, 222 buffers
sit on nets that partition outputs drive and 343 on nets of the top's
synthesized logic. They feed the merge nodes of ``u_time_order`` most of all.

.. code-block:: text

   release 1.0  5_1_global_route.log  [flow] evr_top: routed: setup -0.135 ns, hold 0.015 ns
   release 1.1  5_1_global_route.log  [flow] evr_top: routed: setup -0.233 ns, hold 0.012 ns
   release 1.0  5_2_route_repair.log  [flow] evr_top: routed: setup 0.214 ns, hold 0.046 ns, 0 pins over a slew or capacitance limit
                                      [flow] evr_top: no repair needed
   release 1.1  5_2_route_repair.log  [flow] evr_top: routed: setup -0.240 ns, hold 0.066 ns, 0 pins over a slew or capacitance limit

The first table is the change at each stage in the classes of
``area_accounting.rst`` (um2, release 1.0 / release 1.1). A cell resized
after it was placed books that change under resizing.

============  ===============  ===============  =============  ===============
Stage         Setup buffers    Rebuilt logic    Hold buffers   Resizing, net
============  ===============  ===============  =============  ===============
Placement     14,738 / 11,162  5,409 / 4,701    109 / 203      -2,196 / -3,005
Clock tree    875 / 4,511      1,941 / -16      5,837 / 6,365  -2,123 / -1,985
Global route  1,479 / 3,275    343 / 10,382     278 / 3,271    +1,481 / +1,772
Route repair  0 / 7,582        0 / 0            0 / 15         0 / +570
Final         17,092 / 26,530  7,693 / 15,067   6,223 / 9,854  -2,838 / -2,647
============  ===============  ===============  =============  ===============

Setup buffers and rebuilt logic together grew from 24,785 to 41,597 um2. At
the global route of release 1.1 the synthesized logic also lost 6,728 um2,
against 920 um2 in release 1.0, mostly the cones that the rebuilt logic
replaced. The only ``split`` cell is the one scan input of release 1.1 taken
off a clock source's net, which counts as a hold buffer.

The second table gives each unit's share of the setup buffers and rebuilt
logic left in the routed top (um2). Each cell was followed forward through
the top's unnamed logic to the first named instances it reaches (registers,
memories, partition pins and ports), and its area was shared among their
units by count. This count takes each cell at its final size, so the totals
differ a little from the first table. The stage columns give the change from
release 1.0 to release 1.1 in the cells that each stage placed.

======================  ======  ======  =======  =========  ======  =======  ======
Unit                    1.0     1.1     Change   Placement  Clock   Global   Route
                                                            tree    route    repair
======================  ======  ======  =======  =========  ======  =======  ======
u_mapper/u_tof_divider  2,743   14,465  +11,722  +114       -432    +12,030  +11
u_time_order            7,135   11,440  +4,312   +721       -943    -396     +4,929
u_histogram             6,522   7,770   +1,245   +572       -1,012  +72      +1,595
Partition inputs        886     1,574   +688     -82        +200    +57      +512
Top ports               452     692     +240     -24        -240    +33      +472
Other units             403     482     +79      +67        -20     +11      +22
u_mapper, other         707     401     -297     -197       -126    +16      0
u_regs                  5,500   4,520   -980     -1,001     -63     +57      +28
All                     24,366  41,370  +17,005  +183       -2,642  +11,881  +7,582
======================  ======  ======  =======  =========  ======  =======  ======

In ``u_time_order`` the route repair's share is spread over the four merge
nodes (``g_pair[0..3].u_node``, 815 to 1,399 um2 each) and the root
(481 um2). In ``u_histogram`` bank 4 (453 um2) and ``u_mbist`` (309 um2)
take the largest parts.

The class table was made by ``scripts/area_accounting.py`` with the LEF files
that ``make area-accounting`` passes, on each build's stage DEFs. The unit
table was made by a short script outside the repository that reads the
components and nets of the same DEFs and the cell sizes from the kit's LEF.
The unit table does not trace the cells that repair removed, nor paths inside
the partitions, which end at the partition pins. It does not explain why the
routed slack of release 1.1 fell from the global route's estimate to
-0.240 ns, nor why the divider started the global route 0.1 ns worse. The
layout settings of the two releases were not compared, and the partition's
own repair was not looked at.
