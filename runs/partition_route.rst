Partition clock tree and routing
================================

Run 8 of the table took ``evr_partition`` from run 6's placement through the
clock tree, global route, detailed route and the final database, and wrote its
GDS with the flow's merge script from the kit's cell and SRAM layouts.

The tree builder keeps every clock net at eight loads or fewer, the limit of
the kit's Liberty, and used 702 buffers. Timing after each stage, with each
corner timed in a session of its own:

===================  ===========  ===========  ==========  ==========
Stage                Setup, slow  Hold, fast   Overflow    Router DRC
===================  ===========  ===========  ==========  ==========
Clock tree           +0.167 ns    +0.100 ns    --          --
Global route         +0.215 ns    +0.100 ns    46 tracks   --
Detailed route       +0.166 ns    +0.096 ns    --          0
===================  ===========  ===========  ==========  ==========

Insertion delay from the ``core_clk`` pin at the slow corner is 1.525 to
1.910 ns at the registers and 0.560 to 0.632 ns at the two SRAM clock pins.

Decisions
---------

A first tree bounded its skew with an option of the router's own, which the
layout scripts may not name, so that bound was taken out. Without it the first
routed run missed setup by 12 ps at the output ports, and a setup margin of
0.15 ns in the repair after the tree recovered it. A tree with
``sg13g2_buf_1`` among its buffers lost 0.13 ns of setup and was rejected.
Metal3 is derated by 0.4 in global route, because 0.5 left 69 tracks and 0.4
left 39. A placement padding in the northern 200 um made the overflow worse
(89 tracks) and was dropped.

The global router stopped with 46 tracks over its derated capacity on 38
edges and no edge over its real capacity, so detailed routing was started and
converged with no violation. The crowded edges lie along the north edge,
where the link wires run to the ``lo`` and ``hi`` pin groups at both ends.

Open
----

- The SRAMs are clocked about 1.3 ns before the registers, because the tree is
  not bounded. Their address paths have slack, but the spread is over the
  0.7 ns skew target, and the top must balance to these latencies.
- The partition's timing views for the top are still written from placement,
  without the tree's latency.
- The ``core_clk`` pin lies 138.6 um from the west edge rather than at the
  centre of the north edge.
- Power, IR drop and equivalence at the final stage were not run here.
