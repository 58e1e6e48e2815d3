Top clock tree and routing
==========================

Runs 9 to 11 took ``evr_top`` from its placement through the clock tree,
global route, detailed route and the final database, on the routed partition.
The partition's LEF and its three timing views now come from its final
database, each corner in a session of its own and with the tree's latency in
them, so the top was synthesized and placed again against them. Its placement
then met setup (+0.039 ns) and its trial route overflowed by 225 tracks.

Figures are at the slow corner with hold at the fast one, as in the run table
of ``README.rst``. Overflow is the global route's, in tracks over the adjusted
capacity, and time is the wall time of the top's stages from its clock tree to
its GDS on 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Netlist and change
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Time
   * - 9
     - top
     - views from the routed partition
     - final
     - +0.158
     - 0
     - +0.040
     - 265
     - 0
     - 4,192 x 2,332 um
     - 4.3 min
   * - 10
     - both
     - memory clocks delayed, repair after routing
     - final
     - +0.044
     - 0
     - +0.015
     - 192
     - 0
     - 4,192 x 2,332 um
     - 2.3 min
   * - 11
     - top
     - memory lead of 0.25 ns, no repair after routing
     - final
     - -0.407
     - -1.901
     - +0.019
     - 188
     - 0
     - 4,192 x 2,332 um
     - 2.0 min

Partition timing at the top
---------------------------

The first tree at the top was built without the partition's timing views,
because the stages after placement read only the cell and memory libraries.
The partition pins then counted as plain sinks, the top's registers came out
at 1.9 to 2.0 ns and the partitions' registers about 1.7 ns behind them, and
no path into or out of a partition was timed. The late stages now read the
partition's view of each corner. The tree builder then takes the view's
clock-tree insertion (1.70 ns at the slow corner at a sharp edge) into
account, and places the four partition pins at 0.77 to 0.91 ns and the top's
registers at about 2.75 ns.

Two fixes followed at the clock tree:

- The AXI divider register is clocked from the trunk, ahead of the balancing
  buffers, and its output is also the scan input of the next register in its
  chain. Hold repair leaves a net that feeds a clock source alone, so that
  scan path missed hold by 0.62 ns. Such scan inputs now get a buffer of their
  own before hold repair.
- The tree builder clocked the memories over 1 ns ahead of the registers at
  both levels, which helps their read paths but breaks the skew limit through
  both levels. Each memory clock pin is now delayed by buffers to within a
  lead of the registers' median arrival (0.1 ns, ``memory_clock_lead``). Run
  9 is the top before this step, run 10 after it at both levels.

Run 11 gave the top's memories a lead of 0.25 ns, so that their read paths
would not bound the repair after the tree. It met setup by 0.198 ns at global
route and missed it by 0.407 ns after detailed routing, on the histogram's
read-wait registers, and was rejected.

Routing
-------

The first detailed route of the top converged to no routing violation and
then left 1,440 off-grid markers on the supply taps (1,344 of them TopVia2
cuts), because the tap centres were fifths of the die width. The taps and
channel straps are now placed on the manufacturing grid, and the route is
clean.

A diode is placed beside each partition input and beside each gate that a
partition output drives (2,679 in run 9), because the partition's abstract
gives antenna areas for only some of its pins. Nets from the die's ports are
left out, since no row lies between the die edge and the partitions.

A step that delayed partition clock pins by a buffer wherever the global
routes left them more than 0.08 ns apart was tried and dropped. The global
route estimated the longest branch 0.13 ns late, and after detailed routing
the delayed pin was the latest by 0.195 ns. Without the step the pins came
within 0.042 ns after detailed routing.

The global route of run 9 ended with 265 tracks over the adjusted capacity on
197 edges, the worst at 130% of it, and with none over the real tracks, since
the router would otherwise have stopped. Setup was +0.273 ns there and hold
-0.032 ns at the fast corner on the partitions' hit inputs, so detailed
routing was started.

Results
-------

Timing after each stage of the top in run 9, with both corners loaded:

===================  ===========  ===========  ==========  ==========
Stage                Setup, slow  Hold, fast   Overflow    Router DRC
===================  ===========  ===========  ==========  ==========
Clock tree           +0.180 ns    -0.012 ns    --          --
Global route         +0.273 ns    -0.032 ns    265 tracks  --
Detailed route       +0.158 ns    +0.050 ns    --          0
Final                +0.158 ns    +0.040 ns    --          0
===================  ===========  ===========  ==========  ==========

Run 10 added the memory clock step at both levels and a repair on the
extracted wires after detailed routing. The partition kept setup and hold
(+0.136 ns slow, +0.056 ns fast) with its two memories now 1.64 to 1.84 ns
behind its clock pin. The top's global route ended with 192 tracks over the
adjusted capacity on 149 edges and none over the real tracks. After detailed
routing, ``scan_out[1]`` missed setup by 0.026 ns, because the partition's
clock-to-output on that port had grown by 0.5 ns with its new tree and the
port wire runs across the die. The repair on the extracted wires sized up one
cell and routed the changed nets again without a violation.

===================  ===========  ===========  ==========  ==========
Stage of run 10      Setup, slow  Hold, fast   Overflow    Router DRC
===================  ===========  ===========  ==========  ==========
Clock tree           +0.013 ns    -0.021 ns    --          --
Global route         +0.074 ns    -0.019 ns    192 tracks  --
Detailed route       -0.026 ns    +0.017 ns    --          0
After the repair     +0.044 ns    +0.017 ns    --          0
Final                +0.044 ns    +0.015 ns    --          0
===================  ===========  ===========  ==========  ==========

The fast hold of the final row is from the session with the fast corner
alone. Clock insertion delay from the ``core_clk`` port at the slow corner,
early to late arrival, after detailed routing:

==================================  ===============  ===============
Sinks                               Run 9 (ns)       Run 10 (ns)
==================================  ===============  ===============
Partition clock pins                0.682 to 0.809   0.700 to 0.872
Late spread of the four pins        0.042            0.087
Top registers, without the divider  2.349 to 2.859   2.351 to 2.828
AXI divider register                1.438 to 1.613   1.722 to 1.925
Top memories                        1.657 to 2.242   2.292 to 2.702
Partition registers, both levels    2.207 to 2.719   2.223 to 2.774
Partition memories, both levels     1.242 to 1.441   2.343 to 2.708
All but the divider                 1.242 to 2.859   2.223 to 2.828
Skew, all but the divider           1.617            0.605
==================================  ===============  ===============

The partition's sinks count as the arrival at its pin plus the insertion
delay in the partition's own final report (registers 1.523 to 1.902 ns,
memories 1.643 to 1.836 ns in run 10). The largest insertion delay through
both levels is 2.83 ns, under the 5.1 ns limit.

Flow in CI
----------

``make ci`` now routes both levels in detail, the partition first, since the
top is synthesized and its tree balanced against the partition's final views.
The equivalence check reads the routed netlists (``5_2_detail_route``), which
the equivalence checker proved equal to the RTL at both levels, and it still refutes the
one-gate fault at each. From an empty build folder the whole target took
9 min 56 s on 4 threads, of which the function checks took about 7 minutes.
With the final databases and both GDS files it took 10 min 30 s.

Open
----

- Hold at the hit ports is decided by tens of picoseconds of tree balance.
  The hit ports are wired straight to the partition pins without buffers, and
  their minimum budgets of 0 ns count from the top's mean register arrival,
  while the partitions' own registers lie up to 0.5 ns either side of it. In
  run 9, hold at the fast corner was -0.032 ns on the hit inputs at global
  route. In run 10 the final hold of +0.015 ns is on ``hit3_ready``.
- The global route reports only the overflow over the adjusted capacity. An
  edge at 200% of it in run 10 is taken to be within the real tracks, since
  the router stops where an edge runs short of them, and detailed routing was
  clean. No edge was checked against its real tracks.
- The AXI divider register is clocked 0.6 ns ahead of the other registers in
  run 10 (1.1 ns in run 9), as the clock plan places it on the trunk, so the
  skew through both levels is 1.106 ns with it and 0.605 ns without it.
- The top's GDS holds every standard cell's shapes twice, once from the kit's
  layout and once from the partition's, because the merge reads both. The
  shapes coincide.
- The insertion delay inside the partitions is taken from the partition's own
  final report, with the slew of its own clock port. Flat timing through both
  levels was not run.
- Sign-off of the top's final layout, IR drop and the stricter antenna deck
  were not run here.
