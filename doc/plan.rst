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
   cluster records, each tagged with its cassette, by (start, cassette). A
   cassette that is enabled joins at the later of the root's output horizon
   and the latest start that a pair node took while one of that pair's records
   is still in the tree, each pair node's in a register, so that no record
   waiting in a buffer starts later than the joining time. A cassette whose
   enable takes effect at the next edge holds its pair node from the cycle
   before.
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
timing repair after routing. The routed trunk wires also run longer than the
tree builder's estimates (in release 1.7's first build one trunk net was routed
at 1.5 times its half perimeter with twice the estimated capacitance), so the
same stage then brings the top's sinks through both levels within the 0.7 ns
skew: it sizes the buffers above the latest registers, delays the capture
gates of memory read registers whose read data lacks 0.1 ns of slack, moves a
late clock gate one level nearer the root, and delays the earliest memories.
Each partition builds its tree from that pin,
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
That makes 64 gates a partition in release 1.4, and the gating below takes
it to 90, with 154 more at the top. Count the gate's delay in the 2.6 ns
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

Clock gating
~~~~~~~~~~~~

Every register group of eight bits or more that holds its value, or whose
value is used only behind a valid bit, loads behind a clock gate at both
levels, unless the table of ungated groups below gives a reason. The gate is
``sg13g2_slgcp_1``, used only through ``evr_clock_gate``, with ``scan_en`` on
its test enable. A gate takes the place of the group's hold multiplexers,
because every flop of the kit has a reset pin and none an enable. The register
power of both levels is almost all clock power. The register file's 186
registers outside its counters hardly ever change and still draw about 1.0 mW
(5.3 uW a register at 131.6 MHz), about what a register draws in every other
unit. A register that is clocked only when it loads therefore saves nearly all
of its power, at the virus workload and at idle alike.

Each group takes one of three kinds of gate.

=========  ==================================================================
Kind       Use
=========  ==================================================================
Hold       The enable is the group's own load condition, and the hold
           multiplexers go. The registers hold the same values as without
           the gate.
Coarse     The exact load condition is too late for a gate, so an earlier
           signal that covers it opens the gate, and the hold multiplexers
           stay. The registers hold the same values as without the gate.
Valid      The group's value is used only while a valid bit is set. The
           gate opens in every cycle whose loaded value can be used, and the
           multiplexers go. No output changes, but the registers may hold
           other values while their valid bit is low.
=========  ==================================================================

Where a Valid group can take a new value only when its inputs move (the
cassette's time and horizon, the memory capture registers), its values are
the same as without the gate. The tables below name these groups.

Enable timing
^^^^^^^^^^^^^

The tree reaches a gate before its registers, so an enable has less time than
a data path to the same registers. In the release 1.4 partition the tree
reaches its gates up to 0.76 ns before their last register. The control gate
of a store entry, for example, is clocked at 0.737 ns and its registers at
1.397 ns (slow corner), and the gate's setup on ``GATE`` is 0.24 to 0.30 ns
in the kit's slow Liberty. The tightest enable in release 1.4 is that control
gate's, from the offer compare, with 0.76 ns of slack.

You take each new enable from one of three sources, named in the tables.

- Register: a register output, or registers through one gate of logic.
- Logic: registers of the same unit through a few levels of logic.
- Port: a partition or chip input with its budget, with no more than a few
  gates after it. The budgets are 2.0 ns on the edge links, 3.1 ns on the
  hit ports, 3.5 ns on ``event_ready``, 3.8 ns on the partition's other
  inputs and 7.8 ns of the 15.2 ns AXI period. The release 1.4 hit buffer
  gates already take ``bist_run`` at 3.8 ns and keep 2.4 ns of slack.

An enable has about 0.7 ns less than a data path to the same registers (the
gate's lead less its smaller setup), and the first build after the change
needs room. An exact load condition whose data path reached its registers with
less than about 1.5 ns of slack in release 1.4 (final layouts, slow corner) is
therefore not used as an enable. The group then takes a Coarse gate on earlier
signals, or stays ungated. In release 1.4 this applies to the time order's
output buffers (0.87 ns, through the merge compare), the histogram's transport
address (0.89 ns, across the die from the event output), the event output's
port register (1.36 ns, through ``event_ready``), the configuration registers
(1.21 ns, through the address decode) and ``response_data`` (0.49 ns).

Partition
^^^^^^^^^

The cassette, hit buffer and engine rows hold for each instance
(``u_cassette0`` and ``u_cassette1``, ``u_hit_buffer0`` and
``u_hit_buffer1``). These gates come in addition to release 1.4's.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Bits
     - Enable
     - Source
     - Kind
   * - ``u_cassetteN/u_operand_gate``
     - ``target_recent_age``, ``target_candidate_age``, ``source_own``,
       ``source_recent_age``, ``source_candidate_age``
     - 81
     - ``plan_valid | apply_valid``
     - Register
     - Valid
   * - ``u_cassetteN/u_source_gate``
     - ``source_foreign``, ``source_shift``
     - 45
     - ``apply_valid | lo_offer_in_valid | hi_offer_in_valid``
     - Port (edge links)
     - Valid
   * - ``u_cassetteN/u_open_gate``
     - ``open_out``
     - 32
     - ``|((entry_lo_edge | entry_hi_edge) & (entry_open | entry_closed))``
     - Logic
     - Valid
   * - ``u_cassetteN/u_time_gate``
     - ``time_out``
     - 32
     - ``time_moved`` (new register)
     - Register
     - Valid, same values
   * - ``u_cassetteN/u_plan_gate``
     - ``apply_target``, ``apply_expire``, ``apply_allocate``, ``apply_hit``,
       ``apply_pulse``
     - 15
     - ``plan_valid``
     - Register
     - Valid
   * - ``u_cassetteN/u_walk_gate``
     - ``apply_source``, ``apply_rest``, ``source_any``, ``rest_empty``
     - 14
     - ``plan_valid | merge_cycle``
     - Logic
     - Valid
   * - ``u_hit_bufferN/u_input_gate``
     - ``in_data``
     - 40
     - ``hit_valid``
     - Port (hits)
     - Valid
   * - ``u_hit_bufferN/u_pointer_gate``
     - ``write_ptr``, ``read_ptr``, ``full``
     - 19
     - ``in_valid | read_slot | (flush & !flush_seen)`` (``flush_seen`` is a
       new register of ``flush``)
     - Port (``bist_run``)
     - Hold
   * - ``u_hit_bufferN/u_sram/g_capture[0:3].u_capture_gate``
     - ``read_data_reg``, 16 bits a gate
     - 64
     - ``capture | bist_enable`` (``capture`` is ``read_landing``)
     - Register
     - Valid, same values
   * - ``u_mbist/u_sequence_gate``
     - ``state``, ``element``, ``step``, ``drain_count``, ``bist_addr``,
       ``bist_enable``, ``bist_mem_enable``, ``bist_write``, ``bist_read``,
       ``write_value``, ``done``
     - 23
     - ``run | run_seen`` (``run_seen`` is a new register of ``run``)
     - Port (``bist_run``)
     - Hold
   * - ``u_join_gate``
     - ``join_time_q``
     - 32
     - ``join_valid & (|(cfg_enable & !enable_q) | (stop_q & !stop))``
     - Port
     - Valid

Notes on these groups:

- ``u_operand_gate``. The ages and the merge source are read only in cycles
  with ``apply_valid`` set, and each is loaded in the cycle before, when
  ``plan_valid`` or ``apply_valid`` is set. An offer merge uses no ages.
- ``u_source_gate``. The exact condition, ``offer_taken``, is the end of the
  merge path across partitions. The offer valids arrive as ports (cassette 0
  on ``lo``, cassette 1 on ``hi``) or from the other cassette, each straight
  from a link register.
- ``u_time_gate``. ``time_now`` depends only on ``last_time``,
  ``join_active``, ``plan_valid``, ``apply_valid`` and ``engine_time``, and
  the horizon also depends on ``store_empty``. The new register ``time_moved``
  takes ``word_take | plan_valid | apply_valid | fresh | free_now``, the
  conditions under which one of them can change at the next edge. While it
  is low, ``time_out`` already holds ``time_now``.
- ``u_horizon_gate`` of release 1.4 is open whenever the store is empty,
  because ``head_read`` is then always set. Its enable becomes
  ``store_empty ? time_moved : head_read``, which closes it at idle and keeps
  its values.
- ``u_plan_gate`` and ``u_walk_gate`` drop the ``!late`` term. A late word
  leaves ``apply_valid`` low, and every use of these registers is qualified
  by ``apply_valid``. ``merge_cycle`` is ``apply_valid & !pending_valid &
  source_any & apply_fetched``, four registers.
- ``u_pointer_gate``. With neither ``in_valid`` nor ``read_slot`` set the
  pointers add zero and ``full`` keeps its value, so the three registers share
  one gate without multiplexers. A flush (``clear | bist_run``, or a
  disabled cassette) must open it so that it clears them, and it opens the
  gate in its first cycle alone, because the pointers then stay at zero. A
  disabled cassette's gate is therefore closed.
- ``u_capture_gate``. The memory output changes only after a read, so the
  capture register loads in the cycle after a read that is not flushed
  (``read_landing``) and in every BIST cycle. Its value is used only while the
  capture is marked full. A read that a flush meets leaves the old word in the
  register, which is never used. The wrapper takes the new inputs ``capture``
  and ``scan_en``.
- ``u_join_gate``. A cassette reads ``join_time`` only at a fresh start,
  when it is enabled or a stop ends. ``join_valid`` stays set once any
  cassette has seen a word, so the gate opens only one cycle ahead of a fresh
  start, on a newly set enable bit or the end of a stop.

Release 1.4's 64 gates stay as they are: per cassette the word, offer,
record, last time, T0 and horizon gates and four gates in each of six store
entries, and per hit buffer the head and second output gates. Only the
horizon gate changes its enable.

Top
^^^

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Bits
     - Enable
     - Source
     - Kind
   * - ``u_histogram/g_bank[b].u_bank/u_clear_gate``
     - ``clear_addr``
     - 9
     - ``clear_start | clearing``
     - Register
     - Coarse
   * - ``g_bank[b].u_bank/u_access_gate``
     - ``access_addr``
     - 9
     - ``transport_valid``
     - Register
     - Valid
   * - ``g_bank[b].u_bank/u_capture_address_gate``
     - ``capture_addr``
     - 9
     - ``access_valid``
     - Register
     - Valid
   * - ``g_bank[b].u_bank/u_write_gate``
     - ``write_addr``, ``write_data``
     - 41
     - ``capture_valid``
     - Register
     - Valid
   * - ``g_bank[b].u_bank/u_written_gate``
     - ``written_data``
     - 32
     - ``write_valid``
     - Register
     - Valid
   * - ``g_bank[b].u_bank/u_older_gate``
     - ``older_data``
     - 32
     - ``written_valid`` (new register of ``write_valid``)
     - Register
     - Valid
   * - ``g_bank[b].u_bank/u_sram/g_port_a[0:1].u_capture_gate``
     - ``a_read_data_reg``, 16 bits a gate
     - 32
     - ``a_capture | bist_enable`` (``a_capture`` is a new bank register of
       ``port_a_enable``)
     - Register
     - Valid, same values
   * - ``g_bank[b].u_bank/u_sram/g_port_b[0:1].u_capture_gate``
     - ``b_read_data_reg``, 16 bits a gate
     - 32
     - ``bist_enable & bist_port_b``
     - Register
     - Valid
   * - ``u_histogram/u_read_data_gate``
     - ``read_data``
     - 32
     - ``read_capture``
     - Register
     - Hold
   * - ``u_histogram/u_read_request_gate``
     - ``read_bank``, ``read_addr``
     - 12
     - ``read_valid & !read_busy``
     - Logic
     - Valid
   * - ``u_histogram/u_mbist/u_sequence_gate``
     - As in the partition, with ``bist_port_b``
     - 24
     - ``run | run_seen``
     - Register
     - Hold
   * - ``u_node/u_output_buffer/u_head_gate`` in each of the seven merge nodes
     - ``head_data``
     - 79
     - ``tail_valid | push_offered`` (``left_valid | right_valid``)
     - Port at the four leaf nodes, else Register
     - Coarse
   * - ``u_node/u_output_buffer/u_tail_gate`` in each of the seven merge nodes
     - ``tail_data``
     - 79
     - ``push_offered & !tail_valid``
     - As above
     - Coarse
   * - ``u_mapper/u_side1_gate`` to ``u_side5_gate``
     - ``side_1`` to ``side_5``
     - 5 x 52
     - ``accept``, then ``!stall & stage_valid[k-2]``
     - Register
     - Hold
   * - ``u_mapper/u_angle_divider/u_stage1_gate`` to ``u_stage3_gate``
     - Stages 1 to 3
     - 31, 16, 26
     - ``!stall & in_valid``, ``!stall & valid[0]``, ``!stall & valid[1]``
     - Register
     - Hold
   * - ``u_mapper/u_tof_divider/u_stage1_gate`` to ``u_stage5_gate``
     - Stages 1 to 5
     - 83, 48, 68, 9, 8
     - ``!stall & in_valid``, then ``!stall & valid[k-2]``
     - Register
     - Hold
   * - ``u_mapper/u_output_buffer/u_head_gate``, ``u_tail_gate``
     - ``head_data``, ``tail_data``
     - 64, 64
     - As in the time order, ``push_offered`` is ``angle_valid``
     - Register
     - Coarse
   * - ``u_event_out/u_event_gate``
     - ``event_data``
     - 64
     - ``in_valid | spare_valid``
     - Register
     - Coarse
   * - ``u_event_out/u_spare_gate``
     - ``spare_event``
     - 64
     - ``in_valid & !spare_valid``
     - Register
     - Valid
   * - ``u_regs/u_request_gate``
     - ``cfg_enable``, ``cfg_window``, ``cfg_longest``, ``cfg_angle_div``,
       ``cfg_angle_mu``, ``cfg_tof_div``, ``cfg_tof_mu``, ``read_bin``
     - 106
     - ``(request_toggle ^ request_seen) & request_live``
     - Logic
     - Coarse
   * - ``u_regs/u_response_gate``
     - ``response_data``
     - 32
     - ``((request_toggle ^ request_seen) & request_live) | read_data_waiting``
     - Logic
     - Coarse
   * - ``u_regs/cassette_counter[i].u_count_gate``, 32 gates
     - ``total``
     - 32 each
     - ``count_pulse[i]``
     - Register
     - Hold
   * - ``u_regs/u_event_total_gate``
     - ``event_total``
     - 32
     - ``event_accepted``
     - Port (``event_ready``)
     - Hold
   * - ``u_regs/u_unbinned_total_gate``
     - ``unbinned_total``
     - 32
     - ``event_accepted & event_unbinned``
     - Port (``event_ready``)
     - Hold
   * - ``u_axi_slave/u_held_address_gate``
     - ``held_address``
     - 14
     - ``ar_fire & aw_fire``
     - Port (AXI)
     - Hold
   * - ``u_axi_slave/u_address_gate``
     - ``request_address``
     - 14
     - ``!rst_n | aw_fire | ar_fire | issue_held_read``
     - Port (AXI)
     - Hold
   * - ``u_axi_slave/u_data_gate``
     - ``request_data``
     - 25
     - ``!rst_n | w_fire``
     - Port (AXI)
     - Hold
   * - ``u_axi_slave/u_read_data_gate``
     - ``s_axi_rdata``
     - 32
     - ``waiting & !request_write``
     - Logic
     - Hold

Notes on these groups:

- Histogram banks. Each bank takes one update in eight at the virus
  workload, so its stage registers are idle in seven cycles of eight. A stage
  address or data register is used only while its stage is valid, and the
  forwarding compares are qualified by the valid bit of the stage that they
  read. ``older_data`` needs the new ``written_valid``, so that it loads only
  from a ``written_data`` that holds a write.
- ``u_clear_gate``. The clear address holds in a cycle with an update to the
  bank, and ``update_valid`` comes from ``event_ready``, so that hold stays a
  multiplexer and the gate opens on ``clear_start | clearing``.
- ``a_capture`` is ``port_a_enable`` of the previous cycle, the cycle in which
  the read lands. Port B never reads outside BIST, so its capture registers
  are closed in ``func``.
- ``u_read_request_gate``. With no read in flight (``!read_busy``) a load
  that the clear then refuses is never used, so the multiplexer goes.
- Time order. ``push`` and ``pop`` come from the merge compares, so the
  buffers take a Coarse gate on the child valids, which are registers. At the
  leaf nodes these are the cassettes' ``record_valid`` registers through the
  partition ports. ``evr_event_buffer`` takes a new input ``push_offered``
  for this, in the merge nodes and in the mapper.
- Mapper. The dividers are pipelines, not iterative units. Each stage loads
  on ``!stall & valid`` of the stage before, with ``stall`` from the output
  buffer's ``tail_valid``, so every stage gate is a Hold gate. Both dividers
  and the side registers of one stage share an enable.
- Event output. ``event_data`` must hold while a presented event waits for
  ``event_ready``, so its hold stays a multiplexer behind a gate on
  ``in_valid | spare_valid``. ``spare_event`` is read only while
  ``spare_valid`` is set, so it loads on every push and loses its
  multiplexer.
- Register file. The write decode of ``request_address`` reaches the
  configuration registers with 1.21 ns of slack and ``response_data`` with
  0.49 ns in release 1.4. One Coarse gate on the request strobe therefore
  covers the configuration and ``read_bin``, and the write selects stay. The
  strobe is set from a new request until the register file takes it, so both
  gates are closed at idle.
- Counters. The RTL has 32 cassette counters (accepted words, slot drops,
  store drops and late drops of each cassette) and the two event counters.
  Each gate opens on its increment, ``count_pulse`` being a register. The
  event counters' enable passes ``event_ready``, and their data path through
  it kept 2.39 ns of slack in release 1.4.
- AXI slave. The AXI inputs arrive 7.8 ns into a 15.2 ns period, which
  leaves over 5 ns for the gate. The request registers have a synchronous
  reset, so ``!rst_n`` opens their gates.

Ungated groups
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Reason
   * - Cassette ``engine_pick``, ``pending_target``, ``settled_seen``,
       ``written_seen``, ``reply_data``, ``head``, ``tail``, ``store_count``
       and flags
     - 74 a cassette
     - Under 8 bits each
   * - Hit buffer flags and counts
     - 11 a buffer
     - Under 8 bits
   * - Partition ``window_q``, ``longest_q``, ``enable_q`` and flags
     - 17
     - Under 8 bits each
   * - BIST engines' compare registers
     - 5 an engine
     - Under 8 bits
   * - Bank ``transport_addr``
     - 9 a bank
     - The enable comes about 3 mm from the event output, and the data path
       had 0.89 ns of slack at bank 7 in release 1.4
   * - Bank flags, ``clear_wait``, histogram read flags and ``read_wait``
     - 15 a bank, 8
     - Under 8 bits
   * - Merge node ``out_horizon`` and its flags
     - 34 a node
     - Loads in every cycle, at the virus workload and at idle alike. It is a
       running minimum with no valid bit, and a gate would need a change flag
       from every cassette's horizon
   * - Time order ``offered``, ``taken``
     - 16
     - Sample the port handshakes in every cycle
   * - Time order ``sent``, ``sent_cassette``, ``held``, buffer valid bits
     - 42
     - Under 8 bits each
   * - Mapper valid chains, angle divider stages 4 and 5, buffer valid bits
     - 25
     - Under 8 bits each
   * - Register file ``count_pulse``
     - 32
     - Samples the count pulses in every cycle
   * - Register file ``enable_in_effect``
     - 8
     - Follows the drained flags in every cycle
   * - Register file, AXI slave and BIST controller flags
     - 33
     - Under 8 bits each
   * - TAP, ``data_shift`` included
     - 52
     - Runs on ``jtag_tck`` (see Special cases)
   * - ``phase``, reset synchronizers, AXI clock divider
     - 10
     - ``phase`` toggles in every cycle, the reset synchronizers need the
       clock to release a reset, and the divider makes ``axi_clk``

No gate stands in front of an SRAM clock pin, functional or BIST.

Test enable
^^^^^^^^^^^

Every gate takes ``scan_en`` on ``test_enable``. In ``shift`` the gates are
open, so every chain shifts on every edge. In the capture cycle ``scan_en`` is
low and each gate follows its enable, which the shifted values set. The
enable logic is thereby tested through the registers behind the gate. The
latches are not on a chain. The new enable registers (``time_moved``,
``run_seen``, ``written_valid``, ``a_capture``) are ordinary scan flops. The
gates and the new enable registers add 31 loads a partition and 170 at the
top to the ``scan_en`` tree, which keeps its fanout limit.

Place in the tree
^^^^^^^^^^^^^^^^^

A gate is a branch point of the clock tree. It is placed beside its
registers, and the registers behind it form its leaf cluster. A leaf drives
eight pins at most, so a gate of more registers drives the leaf buffers of
its cluster and stands two levels above its registers. A group of more than
64 registers may take one more level below its gate, which lengthens the
gate's lead, and each such group has an enable of the Register or Logic
source with room for it, with one exception. The time order's leaf nodes take
their buffer gates' enables from the cassettes' ``record_valid`` through the
partition ports, which leave about 2.3 ns after the 3.8 ns budget, the
uncertainty, a lead of 1.0 ns and the gate's setup. Synthesis
keeps every gate as instantiated, as it keeps release 1.4's. The capture
gates are split by 16 bits, because a memory's output pins span 760 um
(512x64) and 680 um (512x32). Each one stands in line with its 16 pins.

Skew through both levels has the least room of the clock figures. It was
0.672 ns of 0.7 ns in release 1.4 (slow corner), between the histogram
memories (1.741 ns), which lead their read registers, and the register
file's counters (2.413 ns), the latest sinks. The partition's latest register
was at 2.357 ns. Insertion has room (2.413 ns of 5.1 ns). The gating keeps
both with these rules, and every sink stays within 0.7 ns of the earliest.

- No gate stands in front of an SRAM clock pin, so the earliest sinks do not
  move.
- The gate's delay is counted in the balance of its registers. In the
  partition this is the 2.6 ns above, and the gated clusters are balanced to
  the partition's latency. The partition's latest register must stay at or
  below its release 1.4 arrival (1.494 ns from its pin, slow), because it
  sets the late end of the skew through both levels.
- At the top, the registers are balanced to the partition pin latency plus
  the partition's latency. They clock at about 2.0 ns against 0.75 to 0.91 ns
  at the partition pins, so the top tree already adds delay for the balance.
  A gate takes the place of part of that delay. The counters, which set the
  late end, are gated, so the tree must take the gate's delay out of the
  balance above them.
- A capture gate sits on its registers' own leaf, below the point where the
  memory's clock pin branches off, so the read path's unshared tree grows by
  no more than the gate. The capture registers must not come earlier than in
  release 1.4, because the read paths are the tightest of both levels (0.1 to
  0.2 ns of slack, slow corner). In the partition the worst of them now
  clocks 0.12 ns ahead of its memory, so a later capture clock only helps.
- The AXI-domain gates stand on leaves after ``u_axi_clock_mux``. The divider,
  the mux and the forwarded ``axi_clk`` port stay ungated, and the AXI
  registers stay balanced to that port.
- Spare flip-flops hang only on ungated leaves, because a spare behind a gate
  would load only when that gate opens. With most registers behind gates,
  make sure that each spare site has an ungated leaf within reach, or it
  falls back to the clock's root.

Special cases
^^^^^^^^^^^^^

**AXI clock switch.** ``u_axi_clock_mux`` selects the divided clock in
``func`` and ``mbist`` and ``core_clk`` in scan mode, and switches only with
``scan_mode``, so no gate sees its clock change under it. The four AXI gates
are timed on ``axi_clk``. The enable of ``u_read_data_gate`` is
``waiting & !request_write``, from AXI-domain registers alone, and the
register keeps its hold on ``answered``. An enable from ``response_toggle``
of the core domain would reach the latch on an edge that ``axi_clk`` shares
with ``core_clk``, and the gate would then miss reads whose answer comes in
that cycle. The register file's side of the crossing (``response_data``,
the configuration, ``read_bin``) is gated on ``core_clk``. The request
registers change only when the slave issues a request, as before, so the core
still samples stable values.

**The slave's first edge.** After the core reset the AXI slave's registers
reset only on the first edge of ``axi_clk``, so before it the toggle is
unknown. Its live flag therefore resets at once, and the register file takes
the toggle, in its request gate and in a new request, only while the slave is
live. A request that the AXI reset meets is not taken, which the interface
allows for a transaction in progress. The gate of ``response_data`` also
opens for a read that either reset answers, so before that edge an unknown
toggle can load unknown read data, which no response carries.

**Resets across the domains.** The core and AXI clocks are timed together, but
a reset asserted in one domain changes its registers between the other's
edges. Each domain therefore sees the other's reset only through an
``evr_sync`` on its own clock and reset by its own reset: the slave takes the
core reset (``u_core_live_sync``) and the register file the slave's live flag
(``u_live_sync``). The core registers that the slave reads directly change only
at edges. ``stop`` clears synchronously, ``response_toggle`` follows the
request toggle at each edge while the core is in reset, and ``response_data``
has no reset. A read that the core reset answers loads ``response_data`` with
the value of its own register, which in reset is the reset value and for a bin
0. The request registers reset synchronously. ``event_valid`` and ``event_data`` also clear
synchronously, because the link block is not reset with the core.
``make reset-crossings`` lists every asynchronously reset register that reaches
logic or a port of another domain, and fails on any.

**Reset of one domain alone.** Every gated register of both domains resets
asynchronously, so it resets with its gate closed, except the SRAM capture
registers, which have no reset and are not read before their first capture,
``response_data``, which has none and is read only with a response, and
``event_data``, whose gate the reset opens for its synchronous clear.
The new enable registers reset low, so the gates start closed. Four groups
need the clock during a reset or a clear. The reset synchronizers stay
ungated. The AXI request registers reset synchronously, so ``!rst_n`` opens
their gates, and the divider runs through either reset alone. The BIST
engines clear their sequencers while ``run`` is low, so ``run_seen`` holds
their gate open for that cycle. The hit buffer pointers clear on ``flush``,
which opens their gate. A JTAG reset touches no gate.

**BIST at speed.** While ``bist_run`` is set these gates must open. The
engines' sequence gates open on ``run``, the capture gates on
``bist_enable``, port B's capture gates on ``bist_enable & bist_port_b``,
and the hit buffers' pointer gates on ``flush``. After the test the
histogram clear opens ``u_clear_gate`` on ``clear_start``, and the stage
gates follow their valid bits. Every other gate may stay closed, because the
BIST controller has drained the pipelines first. The ``mbist`` timing mode
times the capture paths with their gates open.

**Scan shift.** ``scan_en`` opens every gate whatever its enable, so the
chains shift through registers whose enables are low.

**The TAP.** ``jtag_tck`` gets no gate. The TAP is outside scan, its clock
runs at 20 MHz and stops when you do not use it, and its 52 registers draw
about 0.05 mW when it runs. ``data_shift[31:3]`` holds outside IDCODE
captures and shifts but stays ungated.

**Configuration registers.** They change only on a write, so one gate on the
request strobe closes them in every other cycle. A gate per register on its
write decode would also drop the write selects, but that decode is too late.

**Counters.** Each counter loads only on its increment, which opens its gate.
A cassette counter takes its increment from ``count_pulse``, one cycle after
the partition's pulse, as before.

**Time order.** The output buffers hold behind their head and tail gates
whenever no child offers a record. ``out_horizon`` stays ungated.

**Histogram banks.** The read-modify-write pipeline (transport, access,
capture, write and the two forwarding copies) loads each stage only behind
its valid bit. An update and a clear pass the same stage gates.

**Mapper and dividers.** Each stage of the two dividers and of the side
registers loads only when the stage before it is valid and the output
buffer has room.

**Event output.** ``spare_event`` loads on a push, and ``event_data`` is
clocked only while an event waits to be presented.

Memory accesses
^^^^^^^^^^^^^^^

The hit buffer's memory is enabled by ``(in_valid | read_slot) & ~bist_run``.
``in_valid`` is set once for each hit that is stored, and ``read_slot`` once
for each stored word, when the output has room. Each hit therefore takes exactly
one write and one read, as the function needs, and the memory is not enabled
in any other cycle. The extra activity lies beside the memory. ``in_data``
follows the hit port in every cycle, so the memory's data pins toggle
without hits, and the capture register loads in every cycle.
``u_input_gate`` and the capture gates remove both.

A histogram bank's port A is enabled by ``update_read | read_issue`` and its
port B by ``write_valid``. An update reads once, unless the write in the same
cycle is to its address and the value is forwarded instead, and writes
once. A clear step only writes. The memories are therefore enabled only when
the function needs them. The extra activity is again in the capture
registers, which load in every cycle on both ports, although port B never
reads outside BIST. The port A and port B capture gates remove it.

Counts and power
^^^^^^^^^^^^^^^^

The counts are synthesis's at the freeze of release 1.5 (``make counts``). A
register counts as gated when a clock gate drives its clock pin.

=======================  =========  =======  ========  =====
Unit                     Registers  Gated    Ungated   Gates
=======================  =========  =======  ========  =====
Each cassette            1,556      1,481    75        36
Each hit buffer          215        203      12        8
``u_mbist``              29         23       6         1
Partition level          49         32       17        1
Partition                3,620      3,423    197       90
``u_histogram``          1,858      1,636    222       83
``u_time_order``         1,402      1,106    296       14
``u_regs``               1,274      1,226    48        36
``u_mapper``             701        677      24        15
``u_event_out``          130        128      2         2
``u_axi_slave``          95         85       10        4
``u_tap``                52         0        52        0
``u_bist_ctrl``          15         0        15        0
Top level                10         0        10        0
Top                      5,537      4,858    679       154
=======================  =========  =======  ========  =====

Release 1.4 had 2,684 gated registers in the partition and none at the top.
The new enable registers are ``time_moved`` in each cassette, ``flush_seen``
in each hit buffer and ``run_seen`` in the partition, and ``written_valid`` and
``a_capture`` in each bank and ``run_seen`` at the top. The measured power
before and after, by component and unit, is in ``runs/power_recovery.rst``.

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
Metal5 straps over its SRAMs. The SRAMs are turned, so their Metal4 supply
pins run along the rows, and a 2 um Metal5 strap lies on each of the 128 pins
of the two regular halves of an SRAM, joined to it by cuts along its whole
length and to every TopMetal1 strap that crosses it. Over the logic the rails
join the TopMetal1 straps directly: Metal5 straps there would run parallel to
the rails and only block their via stacks. The top routes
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
