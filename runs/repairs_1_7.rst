Repairs of release 1.7
======================

Release 1.7 mends two faults of release 1.6 in one new layout of both levels,
with the supply ECO and revision 2 made again on it: a read that a core reset
answers, which returned the data of the read before, and a cassette enabled
again after a long disable (D36). The same layout closes the two misses
through both levels and revision 2's setup miss, which release 1.6 left open.

Repairs and their tests
-----------------------

Each test was run on release 1.6's RTL (commit ``7b0110a``) and failed, and
passes on the repaired RTL at ``SLOTS`` 2 and 10 and on revision 2.

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test, and its failure before the mend
   * - A read whose address the slave took just before ``rst_n`` was
       asserted, or that waited for a histogram clear, was answered by the
       core reset with the read data register as it stood, the data of the
       read before
     - While the core is in reset, a waiting read opens the response gate
       and loads the value of its own address, which in reset is the
       register's reset value and for a bin 0 (``rtl/evr_regs.v``). Revision
       2's group flag register loads in the same way
     - The second bench of the top, ``tb/reset_read_tb.sv``: 25 reads across
       a six-cycle ``rst_n``. Before: 16 errors, the first ``read of 0000
       across a core reset returned 00ffff00, neither 45565201 before nor
       45565201 after``.
   * - In the cycle in which a cassette takes its first word's time after an
       enable, its horizon showed the time of before the disable, valid, so
       a pair node could pass its sibling's record ahead of the joining
       cassette's earlier words
     - The cassette shows no time in that cycle, so neither its horizon nor
       the time for its neighbours is valid, and its first valid horizon is
       the joining time (``rtl/evr_cassette.v``)
     - Run ``rejoin`` of the top-level bench: 78 rounds, the front-ends moved
       on by over 2^31 ticks or restarted 3,000 ticks lower while disabled,
       the sibling's closing marker swept across the enable. Before: 24
       rounds with ``event order: start 81009baa after 81009bdc`` and no drop
       counted.

The interface again allows a front-end to restart its times across a disable
(section Hit word), and says what a read that the core reset answers returns
(section Resets). The locked bench's ``bist`` run now judges bit 2 of the
capture that first shows done, as its locked copy does.

The new layout
--------------

The new RTL needs a new layout of both levels. Its first top (build N2, the
flow of release 1.6 with the partition's scan budget below) met setup in the
flow, but its skew through both levels came to 0.973 ns after routing, where
the tree stage had planned about 0.65 ns. The routed trunk nets run longer
than the tree stage's estimates: ``clknet_2_1__f_core_clk`` spans 1,453 um
half perimeter, was routed at 2,136 um and carries 0.371 pF extracted against
0.190 pF estimated, so the branches behind it came up to 0.36 ns later than
planned. The clock balance after routing therefore gained three steps, each
judged on the extracted wires with the level's setup, total negative slack and
hold kept:

- The buffers above the latest register are sized in turn, and the size that
  lowers the skew through both levels most is kept. Five buffers took the
  planned skew from 0.973 to 0.662 ns.
- A capture gate of a memory's read registers whose read data has less than
  0.10 ns of slack takes a delay buffer, where its registers stay no later
  than the latest sink. Seven gates, at histogram memories 3, 5, 6 and 7,
  took their read slack from -0.014 to 0.031 ns up to 0.104 to 0.185 ns. In
  the trial after release 1.6 memory 7's read data had missed sign-off's
  setup by 0.004 ns.
- The earliest memories take delay buffers until the skew lies 0.06 ns
  within the limit, also where two memories share the earliest arrival.
  Histogram memories 4 and 0 took one each (0.662 to 0.639 ns planned).

A late gate still moves one level nearer the root, but each net takes one
moved gate at most: in build N2, 22 moves loaded the upper nets and delayed
their other branches once routed. A partition's inner sinks are now counted
with the derating of its clock pin, as the flat check counts them.

The partition's scan outputs have half the period plus 1.5 ns as their output
delay (the trial's step T1), so that no hold delay cell on a shared memory
input lies on a scan output.

The flat check on sign-off's extraction then missed setup by 0.213 ns at
``event_data[43]``, which crosses the die through a ``buf_4`` and an
``inv_2`` that each drive 0.24 to 0.41 pF at 0.8 ns of slew. Sign-off timed
that path 0.54 ns later than the flow, which met it by 0.3 ns, outside the
slow-net rounds' margin of 0.25 ns. The rounds now take every endpoint within
0.6 ns (the 200 worst of a group before) and put each buffer beside its
driver: in one build a buffer that the tool placed among the loads left a
``nor4_1`` driving 0.067 pF at 1.8 ns of slew, and setup fell by 0.5 ns. The
rounds buffered 22 and 33 nets.

Revision 2 finds its critical nets on the supply ECO's extracted wires and
against the least slack of all path groups; before, the first path group was
the asynchronous one at +2.37 ns, so no net counted as critical and the taps
went out in name order, which left ``read_data_waiting`` a tap 187 um from its
driver. A base net's signal is now tapped where the added branch is shortest,
on the net or on a buffered copy of it, and critical nets are held in the
reroute as clock nets are.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Release 1.6
     - Build N2
     - Release 1.7
   * - Setup through both levels, sign-off's extraction
     - -0.260 ns at ``scan_out[0]``
     - -0.213 ns at ``event_data[43]`` (flow +0.110 ns), with the balance and before the wider slow-net rounds
     - +0.089 ns, a hit buffer's read register in partition 1
   * - Skew through both levels
     - 0.754 ns
     - 1.030 ns, flow's extraction, first top
     - 0.655 ns (flow 0.631 ns)
   * - Top's setup, sign-off
     - +0.042 ns
     - --
     - +0.142 ns
   * - Revision 2's setup, sign-off
     - -0.169 ns
     - --
     - +0.142 ns
   * - Virus power of the supply ECO
     - 143.81 mW
     - --
     - 143.32 mW

Build N2's first top had release 1.6's clock balance. In the trial build after release 1.6 the scan output that
release 1.6 missed left partition 0 at 2.96 ns inside the partition (3.80 ns
before); in this release no scan output is among the worst paths through both
levels.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS evr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS evr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS evr_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS evr_top_rev2: 31 passed; not applicable: rebuilt, faults, record

The project's checks through both levels, on sign-off's extraction and the
flow's, the worse of the two:

.. code-block:: text

   ok   setup: func slow, worst +0.089 ns at u_partition1/u_hit_buffer1/u_sram/read_data_reg[48]$_DFF_P_/D, worse on signoff (flow +0.117)
   ok   hold: func fast, worst +0.033 ns at u_partition3/u_hit_buffer1/u_sram/u_macro/A_ADDR[3], worse on signoff (flow +0.047)
   ok   skew: slow, without the clock-making registers (20166): skew 0.655 ns, within 0.7 ns, worse on signoff (flow +0.631)

A first sign-off of the top failed ``drc``, ``lvs`` and ``levels`` with
every check of its own passing: the partition's GDS had been streamed again
after the partition's sign-off, with new time stamps and the same shapes, so
no run of its own had judged that file, and the top's DRC then looked inside
the partition's memories (8,192 ``metal1_pin_Offgrid`` markers in the kit's
memory cells). The partition's sign-off was run again on that file, and the
top's passed.
