Speed grade
===========

This record covers the search for a faster grade of the block than the 127.5 MHz of release 1.3,
with the same function, footprint and test access. The target was 140 MHz (7.143 ns). It was
missed, because the read access of the kit's memories and the skew target through both levels
cannot be met together at that period. The grade closed instead at 131.6 MHz (7.6 ns), and the
127.5 MHz grade is timed on the same layouts.

Every run below used 4 threads. Figures are at the slow corner unless stated. "Flat" figures
come from ``make flat-timing`` and ``make clock-insertion`` on the flow's extraction, and
"sign-off" figures from ``signoff run ... --only timing``.

Trial at 7.143 ns
-----------------

Run T0 synthesized and placed both levels at 7.143 ns from commit ``0746712``, with scan
flip-flops, clock gates, the 5% derates and the 235 ps setup uncertainty in. ``make path-groups``
grouped the failing endpoints by the units that they start and end in (reports in
``runs/speed_grade/trial_*.rpt``). Placement times the clocks as ideal, and the clock tree stage
(``4_cts``) with the built tree.

.. list-table::
   :header-rows: 1

   * - Group (cause)
     - Level
     - Endpoints
     - Worst at placement (ns)
     - Worst after the tree (ns)
   * - Memory access: hit buffer memory to its read register
     - partition
     - 128
     - -0.200
     - -0.371
   * - Memory access: histogram memory to its read register
     - top
     - 512
     - -0.341
     - -0.326
   * - Partition ports and their budgets: edge-link outputs
     - partition
     - 1 (36 after the tree)
     - -0.010
     - -0.150
   * - Partition ports and their budgets: event valid to ready through the top
     - top
     - 5
     - -0.112
     - met
   * - Logic depth inside a unit: register file counters, ToF and angle dividers
     - top
     - 10
     - -0.067
     - met
   * - Distance across the die: partition scan outputs to the top's scan ports
     - top
     - 2 (4 after the tree)
     - -0.030
     - -0.141
   * - The one-cycle merge, the histogram read-modify-write, the AXI slave, the TAP
     - both
     - 0
     - met
     - met

The release 1.3 layouts, timed at 7.143 ns after routing, showed the same picture with the
repairs of the slower clock (``runs/speed_grade/release13_*.rpt``): the hit buffer read -0.336 ns,
the histogram read -0.300 ns, and smaller groups at the edge-link inputs (-0.276 ns), the event
stream's ready input into the histogram's clear logic (-0.370 ns), the event valid to ready
loop through the top (-0.315 ns) and the AXI slave (-0.217 ns).

Every group but the memory reads is a path of logic or wire that the repairs met at placement or
after the tree at 7.143 ns, or that the port budgets set. The memory reads are different. Each
memory's read data goes straight into a register at its pins, with no logic between, so the path
is the access time itself:

.. list-table::
   :header-rows: 1

   * - Read path at the slow corner
     - Hit buffer (one port)
     - Histogram (two ports)
   * - Access, clock to read data, with the 5% derate
     - 6.78 ns
     - 6.95 ns
   * - Setup of the scan flip-flop that captures it
     - 0.32 ns
     - 0.34 ns
   * - Setup uncertainty
     - 0.235 ns
     - 0.235 ns
   * - Total, against 7.143 ns
     - 7.335 ns (0.19 ns over)
     - 7.52 ns (0.38 ns over)

The only way to meet such a path in one cycle is to clock the memory earlier than its read
registers. The skew target, 0.7 ns through both levels, is measured as the latest late arrival
less the earliest early arrival, so the derate of the clock path counts into it. With the memory
at the root of a branch and its read registers a delay d below it, the lead that setup gets is
0.95 d, and the skew of that pair is 0.1 c + 1.05 d, where c is the shared insertion delay
(about 2.2 ns nominal at the slow corner through both levels). The histogram needs 0.95 d of
0.38 ns plus margin, so the pair alone takes 0.67 ns of the 0.7 ns, before any other sink's
spread. The hit buffers' pair takes about 0.45 ns.

Attempts at 140 MHz
-------------------

Three attempts were made at 7.143 ns, each built to after routing, from commit ``0746712`` with
the setting changes named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition after routing
     - Top after routing
     - Flat skew
   * - A1
     - Memories clocked early: the tree's memory pins held at a lead of 0.35 ns (partition) and
       0.55 ns (top) on their read registers (``memory_clock_lead``, ``memory_read_lead``)
     - -0.058 ns
     - -0.430 ns
     - 0.851 ns (0.632 ns on late arrivals)
   * - A2
     - A1 with the tree's skew bound at 0.15 ns instead of 0.35 ns, to narrow the spread of the
       other sinks and make room for the memories' lead
     - spread of the registers after the tree 0.342 ns (0.324 ns with the bound at 0.35 ns)
     - -0.568 ns at global route
     - not routed
   * - A3
     - Read registers moved to the late edge of the registers' arrivals (the 95th percentile) by
       delay buffers on their leaves (21 in the partition, 106 at the top), memories to a lead of
       0.30 ns and 0.45 ns below them
     - -0.085 ns
     - -0.474 ns
     - 0.948 ns (0.729 ns on late arrivals)

A1 met the hit buffer reads nearly, but the early memories became the earliest sinks through
both levels and took the skew to 0.851 ns. A2 showed that the tree does not get narrower when its
bound is: the clock gates' branches set the spread. A3 put the read registers at the late edge,
so that the memories need not move, and the latest sinks then moved out by as much. The top's
histogram memories were clocked by the tree at 2.0 to 2.16 ns, which no delay buffer can bring
forward, and none of the three attempts gave them the 0.6 ns of late lead that 140 MHz needs.

A two-cycle read would remove the limit, but a memory that is read in two cycles cannot be read
again in the next cycle. The histogram must take one update per cycle (982 in 1,000 cycles in the
workload, against a bar of 950), and consecutive updates can fall into one bank, since the bins
are spread over the eight banks by their low three bits and back-to-back updates to one bin are
part of the specification. A bank that stalls every second update would change the function. 140 MHz is therefore not met. The best figure at 7.143 ns is the
trial's, -0.371 ns in the partition and -0.326 ns at the top after the tree, limited by the memory
reads against the skew target.

Grade search
------------

The clock trees of release 1.3, which give the histogram memories a lead of 0.25 ns on their read
registers and hold the hit buffers' memories at the partition's median arrival, were built at
longer periods from the trial's commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Period
     - Partition after routing
     - Top after routing
     - Flat setup
     - Flat skew
   * - G1
     - 7.4 ns
     - -0.021 ns
     - -0.127 ns (histogram read)
     - -0.127 ns
     - 0.629 ns
   * - G2
     - 7.5 ns
     - +0.052 ns
     - +0.037 ns
     - +0.034 ns (at ``event_data[36]``)
     - 0.598 ns

In G2 the earliest sinks through both levels are the histogram memories (1.775 ns early) and the
latest their read registers (2.373 ns late), so the skew target and the memory reads bind at the
same pair. Sign-off's timing on G2 passed at both levels: setup +0.055 ns and hold +0.074 ns in
the partition, setup +0.062 ns and hold +0.117 ns at the top, in every mode and corner. The merge
path across partitions kept +1.33 ns of setup. G2's placement, though, held a leaf net of the
scan-enable tree with 15 loads, which ``make check-floorplan`` found: the setup repair had moved
loads between the tree's nets. The placement stage now holds the scan-enable tree through its
repairs, and the runs below are built with that.

Closure at 7.5 ns
-----------------

Each run below is the whole flow at 7.5 ns with one change to the clock tree stage, judged after
routing on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition
     - Top
     - Flat skew
   * - R1
     - The scan-enable tree held through the placement repairs
     - -0.008 ns (hit buffer read)
     - +0.013 ns
     - not run
   * - R2
     - Read registers delayed to the latest register arrival of their level
     - +0.051 ns, hold +0.003 ns at a memory data input
     - +0.060 ns
     - 0.687 ns
   * - R3
     - R2, with the hit buffers' memories left where the tree put them and the histogram's memories
       delayed to a lead of 0.2 ns
     - +0.137 ns
     - +0.016 ns
     - 0.902 ns
   * - R4
     - R3, with the read registers delayed in the partition only
     - +0.137 ns
     - +0.028 ns
     - 0.769 ns
   * - R5
     - Read registers of each memory brought to the latest of them, memories as in R1
     - +0.036 ns
     - -0.139 ns (histogram read)
     - 0.748 ns

R1 lost the hit buffer reads to a tree in which some read registers were clocked 0.07 ns before
their memory. Delaying the read registers (R2) mended that, but the delayed memories of R2 left
the hold of their data inputs at 0.003 ns, and the memories left early (R3, R4) became the
earliest sinks through both levels. In R5 the read registers of each memory were brought within
0.06 ns of each other at the tree stage, and after routing they spread by 0.29 ns again. The clock
arrivals after routing move by up to 0.3 ns from the tree stage's estimates, so the lead that the
tree stage sets for a memory is not kept, and at 7.5 ns the reads and the skew target share about
0.1 ns between them. No setting held both over these builds.

Run R6 took R1's flow to 7.6 ns: the partition kept +0.128 ns, the top +0.063 ns, flat timing
+0.063 ns at a histogram read register, and the skew through both levels came to 0.597 ns. The
grade is therefore 7.6 ns, 131.6 MHz, with the AXI4-Lite clock at 15.2 ns (65.8 MHz). The 7.5 ns
grade met every check of G2 but the scan-enable fanout, and is listed as missed by a margin that
the clock trees do not hold.

RTL freeze of the grade
-----------------------

The grade changes no RTL: each failing group at 7.143 ns was either met by the repairs or was the
memories' read access, which no restructuring inside the specification's latencies removes.
``make counts`` at 7.6 ns (commit ``a5c419b``) gives:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
   * - Partition, cassettes (two)
     - 19,766
     - 3,110
     - 317,081
   * - Partition, hit buffers with their memories (two)
     - 998
     - 428
     - 326,429
   * - Partition, total
     - 21,092
     - 3,615
     - 649,668
   * - Top, histogram with its memories
     - 5,975
     - 1,841
     - 1,335,587
   * - Top, mapper
     - 7,198
     - 701
     - 95,384
   * - Top, time order
     - 6,070
     - 1,402
     - 110,049
   * - Top, registers
     - 5,311
     - 1,274
     - 101,395
   * - Top, total without the partitions
     - 25,772
     - 5,520
     - 1,664,892

Both levels stay within the cell ceilings of the limits. The synthesized cells and memories take
4 x 649,668 + 459,691 + 1,205,201 um2 = 4.264 mm2, 63.0% of the core of 6.764 mm2, against the
specification's 62% (63.1% in release 1.3). The miss stays listed in ``signoff/pending`` with the
new figure.

Sign-off at 131.6 MHz
---------------------

The release run (``runs/release.rst``) built the layouts of this grade from a
clean checkout, with final DEFs equal byte for byte to those of run R6 with
the spare scan flops, and signed off all four configurations. Beside release
1.3 at 127.5 MHz:

=====================================  ===================  ===================
Figure                                 Release 1.3,         Release 1.4,
                                       127.5 MHz            131.6 MHz
=====================================  ===================  ===================
Setup, partition / top (ns)            +0.193 / +0.275      +0.175 / +0.167
Setup, supply ECO / revision 2 (ns)    +0.275 / +0.236      +0.167 / +0.162
Hold, partition / top (ns)             +0.080 / +0.113      +0.049 / +0.112
Flat setup / hold (ns)                 +0.247 / +0.054      +0.092 / +0.048
Flat setup on revision 2 (ns)          +0.173               +0.055
Merge path setup / hold (ns)           +1.400 / +0.312      +1.417 / +0.301
Insertion through both levels (ns)     2.906                2.413
Skew through both levels (ns)          0.652 (0.659 rev. 2) 0.672 (0.684 rev. 2)
Partition clock pins (ns)              0.033                0.067
IR through both levels, after the      4.46                 5.20
supply ECO (mV)
Current density, after the supply ECO  0.708                0.832
Power, partition / top (mW)            27.9 / 165.1         28.6 / 169.0
Spares after routing                   355 / 1,560          355 / 1,560
=====================================  ===================  ===================

Every figure meets its target. The lower slacks come from the period, which
is 0.243 ns shorter: the flat setup is set by the output ``scan_out[0]``, whose
budget in the functional mode is half the period. The partition's hold is set
at a data input of a hit buffer memory at the fast corner. The skew rose
because the histogram memories lead their read registers further at this
period, and the drop and the current density rose with the power, which is
2.4% higher at the faster clock. The trees built anew for this base came out with
0.49 ns less insertion delay, and the partition clock pins spread by 0.067 ns,
where the balance stage after routing took it down from 0.074 ns by one leaf
size (``u_partition2``'s leaf from ``buf_8`` to ``buf_16``) and found no other size that lowered it.

The 127.5 MHz grade on the same layouts
---------------------------------------

``make grade-timing`` ran sign-off's timing group (corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions) on the release layouts with
``CORE_CLOCK_PERIOD=7.843`` and a design file of that period, each configuration
in its own folder. All eight checks passed for each. Worst slack in ns, setup
then hold:

==============  ================  ================  ================
Configuration   slow              typical           fast
==============  ================  ================  ================
evr_partition   +0.175 / +0.261   +0.584 / +0.146   +0.809 / +0.049
evr_top         +0.410 / +0.317   +1.691 / +0.192   +2.330 / +0.112
evr_top_eco     +0.410 / +0.317   +1.691 / +0.192   +2.330 / +0.112
evr_top_rev2    +0.405 / +0.321   +1.676 / +0.194   +2.345 / +0.112
==============  ================  ================  ================

These are the functional mode's; the BIST mode gave the same figures, and the
scan shift mode at 25 MHz kept at least +4.19 ns of setup and the hold above.
The partition's setup is the same at both periods, because its worst path ends
at a port with a budget in absolute time.
