Plan
====

Salalah-EVR is built in IHP SG13G2 as two levels, in two speed grades from one
layout: 131.6 MHz and 127.5 MHz. A hardened partition serves two cassettes and
is placed four times in a row along the south edge of the die. The top level
fills the strip above the partitions. It joins the partitions at the cassette
boundaries, maps each cluster to its bins, orders the eight streams onto the
event port, counts the events in the histogram, and holds the configuration
and test logic. What you see at the ports and registers is specified in the
Interface document. The partition's ports and the record, offer and reply
formats are specified in Partition ports and internal formats.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
     - Memories
   * - Partition
     - ``evr_partition``
     - ``u_partition0`` to ``u_partition3``, all R0
     - Two hit buffers (``evr_hit_buffer``), two cassettes (``evr_cassette``)
       with their cluster stores and edge links, one BIST engine
       (``evr_mbist_engine``)
     - 2 x ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind ``evr_sram_sp512x64``,
       784.48 x 191.34 um, 0.150 mm2
   * - Top
     - ``evr_top``
     - one
     - Boundary wiring, time order (``evr_time_order`` of
       ``evr_merge_node``), one mapper (``evr_mapper`` with
       ``evr_barrett_divider``), event output (``evr_event_out``), histogram
       (``evr_histogram`` of ``evr_histogram_bank``), ``evr_axi_slave``,
       ``evr_regs``, ``evr_tap``, ``evr_bist_ctrl`` and one BIST engine
     - 8 x ``RM_IHPSG13_2P_512x32_c2_bm_bist`` behind ``evr_sram_tp512x32``,
       685.49 x 219.77 um, 0.151 mm2

Cassette c (0 to 7) is served by ``u_partition(c/2)`` as its local cassette
c mod 2. Clock gates, synchronizers and the clock divider and mux are used
through ``evr_clock_gate``, ``evr_sync``, ``evr_reset_sync``,
``evr_clock_div2`` (instance ``u_axi_clock_div``) and ``evr_clock_mux``
(instance ``u_axi_clock_mux``).

Clocks and modes
----------------

============  ==================================================  =========  =========  ===================
Clock         Source                                              131.6 MHz  127.5 MHz  Modes
============  ==================================================  =========  =========  ===================
``core_clk``  Port ``core_clk``                                   7.6 ns     7.843 ns   All, 40 ns in
                                                                                        ``shift``
``axi_clk``   ``core_clk`` divided by two in ``u_axi_clock_div``  15.2 ns    15.686 ns  ``func``, ``mbist``
              and forwarded through ``u_axi_clock_mux``
``jtag_tck``  Port ``jtag_tck``, asynchronous to the others       50 ns      50 ns      All
============  ==================================================  =========  =========  ===================

The layouts are built and signed off at 7.6 ns. The constraints take
``CORE_CLOCK_PERIOD`` from the environment, and the 127.5 MHz grade is timed on
the same layouts with it at 7.843 ns (``make grade-timing``). The 140 MHz grade
that was asked for is missed (``runs/speed_grade.rst``): at 7.143 ns the
memories' read access and the skew target through both levels cannot be met
together.

=========  ===========================  ===================================
Mode       Use                          Settings
=========  ===========================  ===================================
``func``   Normal operation             ``scan_en`` and ``scan_mode`` low
``shift``  Scan shift at 25 MHz         ``scan_en`` and ``scan_mode`` high
``mbist``  Memory BIST at speed         Clocks as in ``func``
=========  ===========================  ===================================

In ``shift`` the clock mux feeds the AXI domain from ``core_clk``, so all
scanned registers shift on one clock. Uncertainty is 235 ps for setup and
50 ps for hold on each clock in each mode, with 5% derates on cells and nets.
Crossings between ``jtag_tck`` and ``core_clk`` pass through ``evr_sync``. The
AXI domain is synchronous to the core domain, so the paths between them are
timed.

Data flow
---------

Each cassette has a pipeline of its own inside the partition.

1. The hit buffer is a 512-word FIFO in one single-port SRAM with write
   priority. One access a cycle takes a hit each cycle in bursts and one
   every two cycles sustained. ``hitC_ready`` comes from a register.
2. The cluster engine takes one word every two cycles. This matches the
   buffer's one access a cycle and gives the store update two cycles.
3. The cluster store holds ``STORE`` = ``SLOTS`` + 4 entries in a circular
   order, allocated in start order, of which at most ``SLOTS`` are open. The
   close, touch, join and merge rules are those of the Interface document,
   section Clustering. Joining and expiry read only a cluster's own hits, and
   merges from the neighbour cassette go into separate foreign fields.
4. When a cluster closes, its first-converting wire is already known and its
   time of flight is formed from its start and the T0 that applies.
5. A closed cluster on a cassette edge offers itself to the neighbour over the
   edge link. The offer, reply, binding and release rules are those of the
   Interface document, section Cassette edges.
6. Released clusters leave in start order as 76-bit cluster records on
   ``evK_*``, next to a horizon with valid and infinite flags.

The top has these units.

1. The boundary wiring joins the ``hi`` ports of ``u_partition(p)`` to the
   ``lo`` ports of ``u_partition(p+1)`` at the three boundaries that cross
   partitions (cassettes 1 and 2, 3 and 4, 5 and 6). It holds no logic. The
   other four boundaries are wired inside the partitions, and the outer edges
   of cassettes 0 and 7 are tied off.
2. The time order is a tree of merge nodes (8 to 4 to 2 to 1), each with a
   two-entry output FIFO, so it sustains one record a cycle. It orders the
   cluster records, each tagged with its cassette, by (start, cassette).
3. One mapper after the time order turns each record into an event word. Each
   division multiplies by the precomputed reciprocal and corrects the quotient
   once, as in "Review of Modular Multiplication Algorithms over Prime Fields
   for Public-Key Cryptosystems" (Cryptography 2025), sections 3.1.1 and 4.2.
   The 24-bit multiply is pipelined over two stages. Mapping after ordering
   needs one mapper instead of eight, because only one record a cycle leaves
   the time order.
4. The event output is a two-entry skid buffer on ``event_*``.
5. The histogram has eight banks (bank = bin bits 2:0, address = bin bits
   11:3). Updates, clears and AXI reads of a bank pass through one pipeline:
   transport, read on port A, capture at the pins, add with forwarding, write
   on port B.
6. The AXI slave runs in the AXI domain and passes each access to the register
   file in the core domain.
7. The TAP runs on ``jtag_tck``. The BIST controller and the top's BIST engine
   run on ``core_clk``.

The event port and the histogram take one event a cycle. With all eight
cassettes at one hit every two cycles, the rate holds for events of four hits
or more on average. The workload run states its cluster size and prints its
figures over the cycles after all hit buffers have first filled.
``FIGURE cassette_hits_per_kcycle N`` is the lowest rate over the eight
cassettes of hits accepted per 1000 cycles, and it must be at least 500.
``FIGURE all_slots_open_percent N`` is the share of cycles in which every slot
of every cassette holds an open cluster, and it must be at least 95.
``FIGURE histogram_updates_per_kcycle N`` counts the binned events sent per
1000 cycles, and it must be at least 950.

Floorplan
---------

The die is a rectangle about twice as wide as tall, within the chip's 7 mm2
allotment. The four partitions stand in a row along the south edge, with
40 um channels between them, so the hits of each cassette enter directly below
the logic that takes them. The top uses the strip above. The outline follows
the synthesized netlists at RTL freeze, and every dimension below is derived
from them, from the memories and from the supply.

=================  ===============================================  ============
Dimension          Derivation                                       Value (um)
=================  ===============================================  ============
Partition width    (die width less margins and channels) / 4        900.00
Partition height   The tallest in whole rows with the die in 7 mm2  1,111.32
Channels           Whole sites under 40 um, no rows                 39.84
Die margins,       Ring offset 2.0, two 4.8 um lines 2.5 apart,     15.36
east and west      1.3 to the edge
Die margins,       Tap pads 6.0 deep, 2.6 to the ring, ring 12.1,   22.68
north and south    offset 2.0
Die width          4 x 900 + 3 x 40 + 2 x 15.36                     3,750.72
Port buffer band   Three rows and two rows of keep-out              18.90
South band         Partitions' north pins and the first             143.64
                   time-order levels
Memory rows        Two rows of 219.77                               439.54
Update band        Bank pipelines in front of the memories' pins    101.53
Die height         2 x 22.68 + 18.90 + 1,111.32 + 143.64            1,863.54
                   + 439.54 + 101.53, whole rows
=================  ===============================================  ============

The die is 3,750.72 x 1,863.54 um, 6.990 mm2, at an aspect ratio of 2.01.
One more row of the partition would take it to 7.004 mm2. The partition is
900.00 x 1,111.32 um, 1.000 mm2, against its goal of 1.126 mm2 (62% of the
frozen synthesized area).

The specification asks that the synthesized cells and memories fill at most
62% of the core at RTL freeze. They do not, at the freeze or in release 1.1:

=====================  ====================  ===========  ===========
Part (mm2)             Derivation            Freeze       Release 1.1
=====================  ====================  ===========  ===========
Partitions             4 x (logic + 0.300)   2.792        2.595
Top logic                                    0.487        0.466
Top memories           8 x 0.151             1.205        1.205
Synthesized area       Sum                   4.484        4.267
Core                   Die less margins      6.750        6.764
Utilization            Area / core           66.4%        63.1%
Core needed at 62%     Area / 0.62           7.23         6.88
=====================  ====================  ===========  ===========

The cell counts match the estimates (about 127,000 at freeze), but the areas
do not. The eight two-port memories take 1.205 mm2 against about 0.96 mm2,
and at freeze the logic averaged 16.4 um2 a cell, half of it in about 21,700
reset flops of 49 um2 each. Release 1.1 recovered 4.8% of the area without
changing the function (``runs/area_recovery.rst``), and 62% would still need
0.074 mm2 less.

The partition takes the tallest outline in whole rows that keeps the die
within 7 mm2, one row more than at freeze, where it was sized at 70% of its
synthesized area. Its synthesized cells and memories fill 64.9% of it. Scan
flops, the clock tree and the repairs then bring its cells to about 70% of
the free core, and it routes with no violation and about 10 tracks of global
overflow. Its width is a quarter of the die's less the channels and margins.

The margins hold only the supply ring and the taps. Each rail draws about
0.2 A at 1.25 times the virus power, 20 mA a tap. A ring line carries a tap's
current only as far as the nearest TopMetal1 straps of its net, which stand
every 60 um, so a 4.8 um line stays far under the kit's 16 mA/um on
TopMetal2. At 4.8 um the lines are narrower than the 5 um above which the
kit's TM2.bR asks for 5 um of space, so 2.5 um separate them. Each tap of the
outer net is a TopMetal2 stub from the edge onto its ring line. Each tap of
the inner net is a TopMetal2 pad at the edge, clear of the outer net's stubs,
with a TopMetal1 bridge under the outer line.

The south band was set from the congestion of trial routes. With the edge
links on the partitions' north edges, their 304 wires at each boundary ran
side by side along that edge and needed a band of 250 um. The links now leave
from the partitions' west and east edges, above the SRAM strips, level with
their partners, so each crosses its channel straight on one track and the band
carries only the records, horizons and counters. A 57 um band then overflowed
by 60,000 tracks at the trial route, because the time-order buses between the
levels had no room. At 143.64 um the trial route overflows by 2,100 tracks and
the global route by 730 over its adjusted capacity, all with free tracks, and
both levels route with no violation.

Inside the partition, the two hit-buffer SRAMs stand as vertical strips along
the west and east edges, from the south edge up, with their pins facing the
centre. Cassette 0 uses the west strip and cassette 1 the east strip. Each
cluster store sits beside the north end of its strip, and the engines, the
link and the output registers sit in the northern band. The boundary between
the two cassettes lies in the middle of that band. The ``lo`` link pins lie on
the west edge and the ``hi`` pins on the east edge, in the 255 um under the
north-west and north-east corners, so the link registers of neighbouring
partitions face each other across a channel. Over the strips only Metal5 is
free for routing, because the macros block Metal1 to Metal4.

The top strip holds, from south to north, the south band with the first
levels of the time order, then two rows of four histogram SRAMs. The lower
row is flipped so that both rows face the update band between them, and the
upper row stands against the north edge of the core. The four columns are
685.49 um wide with 60 um gaps, which hold the clock trunk and cells of the
time order. That leaves an east block 798 um wide for the last time-order
level, the mapper, the event output, the AXI slave, the register file, the TAP
and the BIST controller, beside the east-edge ports. Three rows under each
partition hold the buffers of its hit ports, each straight below the pin that
it feeds, fenced so that no other cell is placed there.

==================================  =====  =============================================
Ports                               Edge   Placement
==================================  =====  =============================================
``hit0_*`` to ``hit7_*``            South  Below the partition half that serves the
                                           cassette, cassette 0 at the west
``event_*``, ``s_axi_*``,           East   Beside the east block
``axi_clk``, ``axi_rst_n``,
``jtag_*``, ``scan_*``
``core_clk``, ``rst_n``             North  In the column gap nearest the die centre,
                                           about x = 2,220 um
Partition ``hit0_*``, ``hit1_*``    South  Under the west and east halves
Partition ``lo_*``                  West   From 10 um under the north edge down
Partition ``hi_*``                  East   Level with the ``lo`` pin that each meets
Partition records and horizons      North  Cassette 0 at 0.1 to 0.5 of the width,
                                           cassette 1 at 0.5 to 0.9
Other partition ports               North  Anywhere on that edge
==================================  =====  =============================================

Sizing
------

You set ``SLOTS`` once in ``rtl/evr_params.vh`` (planned 8, accepted 2 to 10)
and never override it at instantiation. The store depth follows as ``SLOTS``
+ 4. The first synthesis (``runs/first_synthesis.rst``) gave these partition
sizes, so ``SLOTS`` is 2, the value nearest the planned 26,000 cells.

=========  =======  =======  ==========  ===============
``SLOTS``  STORE    Cells    Registers   Cell area (mm2)
=========  =======  =======  ==========  ===============
2          6        24,977   4,009       0.398
4          8        30,901   4,757       0.486
=========  =======  =======  ==========  ===============

At ``SLOTS`` = 2 each cassette engine took 11,700 cells and 1,719 registers
at freeze, most of them in its six store entries, and 9,800 cells and 1,555
registers in release 1.1. The top synthesizes to about 26,500 cells and
0.466 mm2 of logic with one mapper after the time order. Scan flops, the
clock tree and the repairs add about a third to the cell area of each level
(``runs/area_accounting.rst``, ``runs/area_recovery.rst``), so the routed
partition holds about 0.47 mm2 of cells and the top about 0.65 mm2. With the
ten memories, the cells of the whole die cover about 4.9 mm2 of its
6.99 mm2.

Clock plan
----------

``core_clk`` enters at the north edge in the column gap nearest the die
centre. The trunk runs south through that gap to the south band, and a
balanced tree there splits it to the four partition clock pins at the centres
of the partitions' north edges (x = 465, 1,405, 2,345 and 3,285 um). The four
pins are balanced within 0.1 ns. The tree builder balances them on placement
estimates, and the routed wires move them apart (0.134 ns in the first build of
release 1.3, with the spare cells placed). Each pin hangs alone on a leaf buffer
of the tree, so after detailed routing the flow sizes those four leaf buffers
on the extracted wires of both corners (``flow/clock_balance.tcl``) until the
late arrivals lie within 0.05 ns, and the router wires them again ahead of the
timing repair after routing. Each partition builds its tree from that pin,
and its timing views give the latency to the top. The registers and SRAMs of
the top are balanced to the pin latency plus that partition latency. Insertion
is held to 5.1 ns so that it matches the front-end and link blocks.

==========================================================  =========  =====
Segment                                                     Insertion  Skew
                                                            (ns)       (ns)
==========================================================  =========  =====
Trunk, ``core_clk`` port to the partition pins (estimate)   2.3        0.1
Partition tree, pin to registers and SRAMs (estimate)       2.6        0.3
Top sinks against the partitions' total                                0.3
Total through both levels (limit 5.1 and 0.7)               4.9        0.7
==========================================================  =========  =====

Clock gates sit inside the partition tree, so that each store entry is
clocked only in cycles where it changes. The cassettes' wide load-enabled
registers (the engine word, offer, record, last time, T0 and horizon) and the
hit buffers' output registers load behind gates too, in place of hold
multiplexers, since every flop of the kit has a reset pin and none an enable.
That makes 64 gates a partition. Count the gate's delay in the 2.6 ns
when you build the partition tree. The divider register takes its clock
from the trunk ahead of the balancing buffers, so the AXI-domain registers
also land within 5.1 ns. Skew through both levels is therefore counted over
every register and memory clock pin, the memories' BIST clock pins included,
with the divider register left out. Its clock pin is the source of
``axi_clk``, as a tree builder takes such a pin, and its paths to the core's
registers are timed like any other. The AXI port budget counts from the forwarded
``axi_clk`` port, so the AXI registers and that port are balanced to each
other. Spreading clock buffers to clear IR hot spots must keep the 5.1 ns
limit.

Timing budgets
--------------

The read data of each SRAM goes into a register at its pins with no logic
before it. The figures below come from the kit's slow Liberty (1.08 V, 125 C)
at a 0.19 ns clock slew and a light load.

=====================================================  ==========  ==========
Item (ns)                                              512x64 1P   512x32 2P
=====================================================  ==========  ==========
Clock to read data                                     6.48        6.62
With the 5% derate                                     6.80        6.95
Capture register setup (estimate)                      0.30        0.30
Clock derate on the unshared tree (estimate)           0.05        0.05
Total                                                  7.15        7.30
Margin at 131.6 MHz (7.365 ns less setup uncertainty)  0.22        0.07
Margin at 140 MHz (6.908 ns less setup uncertainty)    -0.24       -0.39
=====================================================  ==========  ==========

The SRAM clock pins can be clocked early within the skew limit, because their
address and write paths have slack. At 131.6 MHz the histogram memories lead
their read registers by 0.25 ns or more, and are the earliest sinks through
both levels. The lead that 140 MHz needs would
take the skew past 0.7 ns, since the 5% clock derate on about 2.2 ns of shared
tree counts into it (``runs/speed_grade.rst``).

The one-cycle merge across partitions runs from a link register in one
partition, through the top's wiring, into the neighbour's store in the next
cycle. It is budgeted at 6.6 ns before derates.

==================================================================  =====
Segment                                                             ns
==================================================================  =====
Link register to partition pin                                      1.2
Top wiring between the ``hi`` and ``lo`` port groups                3.0
Partition pin to the neighbour's store register, setup included     2.4
Data derate, 5% of 6.6                                              0.33
Clock derate, 5% late and early on about 3 ns of unshared tree      0.30
Skew between neighbouring partitions' link registers                0.30
Total against 7.365 (7.6 less setup uncertainty)                    7.53
==================================================================  =====

The total is over the period at 131.6 MHz by the estimate, but flat timing
after routing gives the merge path +1.3 ns at 7.6 ns, because the top wiring
takes far less than its 3.0 ns.

The skew term is the 0.1 ns pin balance plus 0.2 ns of spread between the
west and east ends of the partition tree. The top's share now holds only wire
across the channel, so flat timing is expected to show most of the margin
there. The partition still keeps to 1.2 and 2.4 ns, so that its views hold at
all three crossing boundaries. When you time the partition alone, use these
port budgets.

=========================  ==========  ===========  ==========================
Partition ports            Input (ns)  Output (ns)  Basis
=========================  ==========  ===========  ==========================
``hit0_*``, ``hit1_*``     3.1         3.1          The top's hit budget
``lo_*``, ``hi_*``         2.0         6.165        Arrive 2.0 ns after the
                                                    clock, leave 1.2 ns
                                                    inside 7.365 ns
Other ports                3.8         3.8          Half the period each way
=========================  ==========  ===========  ==========================

Power plan
----------

One 1.2 V supply feeds ``VDD`` and ``VSS``, with the SRAMs' ``VDDARRAY!`` on
``VDD``.

The partition routes signals on Metal1 to Metal5. Its grid has Metal1 rails
along the rows, vertical TopMetal1 straps that are also its supply pins, and
Metal5 straps across the Metal4 supply pins of its SRAMs. The top routes
signals up to TopMetal1. Its grid has Metal1 rails, TopMetal1 straps outside
the partitions, Metal5 straps across the histogram SRAMs, and horizontal
TopMetal2 straps over the whole die that join the partitions' TopMetal1 pins.
The ring is on TopMetal2 along the north and south sides and on TopMetal1
along the east and west sides.

The first TopMetal2 strap over the partitions carries one net only, and the
partitions block TopMetal1, so the other net once reached the partitions only
through the channels and dropped 53 mV at the workload. The partition's
TopMetal1 straps, which are its supply pins, therefore run to its south edge,
and the top joins each of them that has room to its own south ring line with
a TopMetal1 stub under the port buffer rows. Along the north edge the memory
row stands against the core, and the memories' own TopMetal1 straps are
joined up to their ring lines in the same way. A tap of the inner ring line's
net is a pad at the edge and a 24 um TopMetal1 bridge under the outer line,
onto a strap of its net that crosses its line, so that the current goes on
into the core without a second array of cuts. With these the top's own drop
at the workload fell from 18.2 mV (VDD) and 53.5 mV (VSS) to 5.9 mV and
7.4 mV.

Each rail enters at five TopMetal2 taps on the north edge and five on the
south edge, and these ten are the supply sources for sign-off. TopMetal2
carries power only. Where a TopMetal2 line is wider than 5 um and runs beside
another for over 50 um, the two must be 5 um apart (the kit's TM2.bR). This
holds in straps and rings, and you should measure it on the final layout.

The IR limit is 24 mV (2%) per rail at 1.25 times power-virus power. Static
drop scales with current, so the budget at the virus power itself is 1.6%. It
is shared between the levels because their drops add.

==============================  ===========  =====  ===============
Level                           Share        mV     mV at 1.25 x
==============================  ===========  =====  ===============
Top, taps to partition pins     1.0%         12.0   15.0
Partition, pins to cells        0.6%         7.2    9.0
Both                            1.6%         19.2   24.0
==============================  ===========  =====  ===============

The virus is the testbench run ``workload``, under 20,000 cycles, with each
cassette at full hit rate, all slots open and one histogram update per cycle.
Its activity gives the power for the IR analysis. Expect the hot spots in the
cluster stores beside the SRAM strips, where Metal1 to Metal4 are blocked, in
the instance with the longest path to a tap. Clear them with added straps and
vias and by spreading clock buffers. The four instances share one grid, so a
fix goes into the partition, and it must lose no timing. Keep IR maps from
before and after the fixes.

A cell draws its current along its Metal1 rail to the two nearest via stacks
of its net, and a stack of two cut columns from Metal1 to TopMetal1 measures
42 ohm (20 ohm a cut on Via1 to Via4, 4 ohm on TopVia1). In the partition,
whose supply pins are the TopMetal1 straps, these cuts make almost the whole
drop, and at the top the worst spots are rail pieces in the memory column
gaps with one stack per net (``runs/ir/hotspots``). Both levels therefore
reinforce their rails in the clock tree stage, before any signal wire is
drawn, so that the router routes around the new shapes:

- Each clock buffer moves up to 20 um to a rail segment, the stretch of a
  rail between two stacks of its net, that holds no other clock buffer.
- The router's own static analysis of the placed cells, with every net
  switching at 0.5 per cycle, gives each stack's current. A stack over 1.5
  times its net's median gets a column of cuts 1 um to either side, and one
  over 2 times a second column at 2 um, each joined by a Metal5 bar. Three
  columns cut a stack to 14 ohm and five to 8.4 ohm.

At the top, the routing layers under the supply ECO's TopMetal2 fingers and
plates (Metal5 and TopMetal1, from the inner ring line to the first strap over
the partitions) are kept free of signal wires until the final stage, so that
the ECO can add every finger and plate.

Spare cells and revisions
-------------------------

A fix after first silicon must be possible in metal alone, so both levels
carry spare cells in their base layers, and the top's revision numbers come
from cells that metal can change. The ``ID`` revision byte and the
``IDCODE`` version field come from ``evr_metal_constant``: each bit has an
``sg13g2_tiehi`` and an ``sg13g2_tielo`` cell side by side and takes its value
from one of them. A new revision moves a bit's wire to the other cell.
Synthesis and the flow keep both cells of every pair.

Revision 2 (``eco/``) gives each BIST group its own failed flag in
``STATUS`` and ``MBIST_STATUS`` and raises the revision. Its logic, mapped
on the spare kinds, is 112 cells at the top, and the partition needs none. A
metal-only change can add no repair buffer, so the ECO also takes spare
buffers for its long nets (51) and for base nets whose new loads lie far from
their pins (39). Revision 2 uses 202 spares in all:

================  =====  ==========  ==========  ==========
Kind              Kit    Top         Revision 2  Partition
================  =====  ==========  ==========  ==========
``inv_1``         2      200         17          40
``buf_2``         1      100         5           20
``buf_4``         3 (5)  300         90          100
``nand2_1``       1      100         11          20
``nand3_1``       1      100         6           20
``nor2_1``        2      200         25          40
``nor3_1``        1      100         6           20
``a21oi_1``       1      100         0           20
``o21ai_1``       1      100         0           20
``mux2_1``        2      200         22          40
``sdfrbp_1``      none   30          10          15
``dfrbp_1``       none   30          10          0
================  =====  ==========  ==========  ==========

The top has 100 sites and the partition 20, and the partition's kit has five
``buf_4``, so that the partition too can take a fix of this size. Flip-flops
are counted per clock port. The scan flops (``sdfrbp_1``) are those of
``core_clk``, and the plain ones (``dfrbp_1``) those of ``jtag_tck`` at the
top.

The rule is twice what revision 2 needs, plus an allowance for a fix of the
same size in any unit, for every kind, and a spare site within reach of every
register. Each site holds the same kit, because a fix needs several kinds in
one place, and the sites are as many as the reach demands: 100 at the top,
whose registers spread over the north strip and the east block, and 20 in the
partition. Kinds that revision 2 does not use stay in the kit for other
fixes. Spare flip-flops go to each clock port: 30 for ``core_clk`` and 30
for ``jtag_tck`` at the top (10 of each used by revision 2), 15 for
``core_clk`` in the partition.

The flow places the spares in a stage of its own after placement
(``flow/spares.tcl``). The sites are a farthest-point sequence over the
registers: the first is the register nearest their centroid, and each next
one is the register farthest from those chosen. Each spare gate has a
tie-low cell of its own on every input, and its output is open. Spares are
named ``spare_KIND_N`` (``spare_flop_PORT_N`` for flip-flops), their tie
cells ``spare_KIND_N_tie`` and the tie nets ``spare_KIND_N_low``, and a
flip-flop's tie-high cell and net ``spare_KIND_N_tie_high`` and
``spare_KIND_N_high``, so that scripts find them by name. Gates and tie cells
are kept from optimization from their stage on, and flip-flops from the
clock tree on, because the tree builder would stop at a kept sink.

A spare flip-flop hangs on its clock port's net before the tree is built, so
the tree clocks it and counts its load, and a fix only wires its data, reset
and outputs. The spare flip-flops of ``core_clk``, the scan clock, are scan
flops on the chains of their clock. The spare stage splices each one into the
chain ahead of the nearest chain register of the same clock, so that no chain
ends on a spare. Its scan enable goes to the nearest net of the ``scan_en``
tree that has room under the fanout limit of 8 within 60 um, or else to a
buffer of its own that also takes one load of the nearest leaf. Its data
input is tied low and its reset is held off by a tie-high cell, so in the
base it loads 0 and shifts like any chain register. The stage then writes
``scan_chains.rpt`` anew with the spares in their chains, since the scan
shift check measures every chain against it.

A fix wires only the data, reset and outputs of a spare scan flop and keeps
its scan input, scan enable and chain link, so its output still feeds the
next scan input beside its new loads. Scan then controls and observes the
fix's new registers like the base's. The fix's logic in front of them is
observed at capture, and the logic that they feed is controlled by the values
shifted into them. The chains and their lengths stay the base's.

The 30 spare flip-flops of ``jtag_tck`` stay plain, with every input but the
clock tied low, so they are held in reset and read 0. No chain runs on
``jtag_tck``, because the TAP is left out of scan and the scan test does not
clock it, and a spare on that clock cannot join a ``core_clk`` chain. A fix
that uses them adds registers that scan neither controls nor observes, and
their logic is covered by the bench and the BIST check on the final netlist.
Revision 2 uses them as the stages of its group flag synchronizers, which the
base leaves out of scan too.

A metal fix reroutes the nets that it changes and lets the router move the
nets of cells near its changed pins; every other wire stays as it is. Clock
nets stay too, unless their Metal1 or Metal2 wiring passes over a changed
pin, so that the tree keeps the balance that sign-off judged on the base.

Spares are counted after routing by ``make spares``, which also requires every
register to lie within 300 um (Manhattan) at the top, and 400 um in the
partition, of a free spare of each kind and of a free flip-flop of its own
clock port. A spare scan flop whose output feeds only the next scan input
counts as free.

Test plan
---------

All registers are scanned except the TAP and the first stage of each
synchronizer. Scan flops replace the plain ones after the floorplan, and the
chains are stitched by location after a first global placement. The spare
flip-flops of ``core_clk`` join the chains after placement (section Spare
cells and revisions).

============================  ===========================================  ======
Chains                        Ports                                        Length
============================  ===========================================  ======
Four in ``u_partition(p)``    ``scan_in[4p+3:4p]``, ``scan_out[4p+3:4p]``  ~1,200
Four in the top               ``scan_in[19:16]``, ``scan_out[19:16]``      ~1,500
============================  ===========================================  ======

The chain lengths are estimates, and the twenty chains are balanced within
each level. The longest sets a load of about 60 us at 25 MHz. ``scan_en``
gets a buffer tree. In scan mode the reset synchronizers are bypassed and the
AXI domain shifts on ``core_clk``. Each clock gate is an ``sg13g2_slgcp_1``
behind ``evr_clock_gate`` with its test enable tied to ``scan_en``, so the
gates are open during shift.

Memory BIST is started from the TAP (``MBIST_START``) and runs at speed in
``mbist`` mode. The start crosses into the core domain through ``evr_sync``.
The BIST controller then closes the hit ports and the AXI port, lets each
cassette drain and close its clusters, and waits until the mapper, the time
order, the event output and the histogram are empty. After one idle cycle it
runs one engine in each partition and one in the top. Each engine drives a
March C- test with solid backgrounds through the BIST ports of its SRAMs and
compares the read data in the registers at their pins. After the test each
SRAM stays idle for one cycle, the hit buffers and the histogram are cleared,
and the ports open again. You read the result in ``STATUS`` or with
``MBIST_STATUS``. The BIST run must also pass on the final netlist.
