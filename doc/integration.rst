Integration
===========

The block that you integrate is ``evr_top``, a hard macro of 3,750.72 x
1,863.54 um (6.990 mm2) in IHP SG13G2. It holds four placements of the
hardened partition ``evr_partition`` in a row along the south edge, eight
histogram memories in two rows above them, and the control logic in an east
block. It takes one 1.2 V supply and three clocks. The ports and registers are
specified in the Interface document, and the structure behind them in the
Plan.

The figures taken from the layout come from the release 1.7 sign-off runs of
a clean clone of commit ``a58829e`` with 4 threads, whose layouts equal those
of the development build of commit ``a701829`` (``runs/release.rst``), and
whose top after the power ECO (``evr_top_eco``) and revision 2
(``evr_top_rev2``) are what ``make handoff`` collects. Both revisions pass
sign-off: integrate the one whose ``ID`` and BIST flags your system needs
(section Revisions). Section Sources of the figures names the source of each
figure.

Outline
-------

Every coordinate below is in the block's own frame, with the origin at the
south-west corner of the die and the block placed R0, as the LEF and DEF give
it.

=================================  ==========================================
Region                             Place (um)
=================================  ==========================================
Die                                0 to 3,750.72 in x, 0 to 1,863.54 in y
``u_partition0`` to                900.00 x 1,111.32 each, from y = 41.58, at
``u_partition3``                   x = 15.36, 955.20, 1,895.04 and 2,834.88
Histogram memories                 Four columns from x = 15.36, rows at
                                   y = 1,296.54 and 1,617.84
Control logic                      East block, east of x = 2,937
Supply ring and taps               Margins of 15.36 (east, west) and 22.68
                                   (north, south)
=================================  ==========================================

The west edge has no pins. The hit ports enter at the south edge under the
partitions, the clock and core reset at the north edge near the die centre,
and every other port at the east edge.

Pins
----

The block has 759 signal pins and 20 supply taps, counted in the final DEF of
the top. Each signal pin is a rectangle at the die edge, 0.20 x 0.72 um on
Metal2 or Metal4 at the south and north edges, and 0.72 x 0.20 um on Metal3 at
the east edge. The LEF gives the place of each one.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Layer
     - Span along the edge (um)
   * - ``hit0_*`` (cassette 0)
     - 66
     - South
     - Metal2 (34), Metal4 (32)
     - x = 235.20 to 445.44
   * - ``hit1_*``
     - 66
     - South
     - Metal2 (41), Metal4 (25)
     - x = 465.60 to 696.00
   * - ``hit2_*``
     - 66
     - South
     - Metal2 (34), Metal4 (32)
     - x = 1,175.04 to 1,385.28
   * - ``hit3_*``
     - 66
     - South
     - Metal2 (41), Metal4 (25)
     - x = 1,405.44 to 1,635.84
   * - ``hit4_*``
     - 66
     - South
     - Metal2 (34), Metal4 (32)
     - x = 2,114.88 to 2,325.12
   * - ``hit5_*``
     - 66
     - South
     - Metal2 (41), Metal4 (25)
     - x = 2,345.28 to 2,575.68
   * - ``hit6_*``
     - 66
     - South
     - Metal2 (34), Metal4 (32)
     - x = 3,054.72 to 3,264.96
   * - ``hit7_*``
     - 66
     - South
     - Metal2 (41), Metal4 (25)
     - x = 3,285.12 to 3,515.52
   * - ``event_*``
     - 66
     - East
     - Metal3
     - y = 1,470.84 to 1,788.36
   * - ``s_axi_*`` (AXI4-Lite)
     - 114
     - East
     - Metal3
     - y = 1,240.68 to 1,858.08
   * - ``jtag_*``
     - 5
     - East
     - Metal3
     - y = 1,356.60 to 1,369.20
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 42
     - East
     - Metal3
     - y = 1,153.32 to 1,861.44
   * - ``core_clk``, ``rst_n``
     - 2
     - North
     - Metal2, Metal4
     - x = 2,246.40
   * - ``axi_clk``, ``axi_rst_n``
     - 2
     - East
     - Metal3
     - y = 1,476.72 and 1,456.56
   * - ``VDD``, ``VSS``
     - 20
     - North, south
     - TopMetal2
     - Section Supply

The east groups are interleaved between y = 1,153.32 and 1,861.44 um. Each
input is timed with an ``sg13g2_buf_4`` driving it and each output with a load
of 20 fF, so your drivers must be at least that strong and your loads no
larger.

Supply
------

``VDD`` and ``VSS`` enter at five taps each on the north edge and five on the
south edge. Each tap is a 30 x 6 um TopMetal2 pad flush with the edge, from
y = 0 to 6.00 um on the south edge and from y = 1,857.54 to 1,863.54 um on the
north edge. Inside the die the taps join the supply ring, which is on
TopMetal2 along the north and south sides. A ``VSS`` tap reaches its ring
line through a TopMetal1 bridge under the ``VDD`` line. The memories' ``VDDARRAY!`` is
tied to ``VDD``.

====  =====  ===================================================================
Rail  Edge   Tap centres, x (um)
====  =====  ===================================================================
VDD   North  355.070, 1,105.215, 1,855.360, 2,605.505, 3,355.650
VDD   South  355.070, 1,105.215, 1,855.360, 2,605.505, 3,355.650
VSS   North  425.360, 1,170.800, 1,916.240, 2,661.680, 3,395.360
VSS   South  395.360, 1,175.360, 1,895.360, 2,675.360, 3,395.360
====  =====  ===================================================================

The power at the virus workload (the testbench run ``workload``, at the
typical corner) is 143.3 mW at 131.6 MHz on the base, 36.2 mW for the top's own
cells and memories and 26.8 mW for each partition, and 138.9 mW at 127.5 MHz
(25.9 mW a partition). With the block configured, every cassette enabled and
no traffic, it draws 23.8 mW at 131.6 MHz (3.6 mW a partition), because most
registers of both levels then stand behind closed clock gates
(``runs/power_recovery.rst``). At 1.25 times the virus power each rail carries
149 mA, or 14.9 mA a tap if the ten taps share it evenly. The share follows
your grid and the load near each tap, so some taps carry more. A 30 um
TopMetal2 tap is good for 480 mA at the kit's 16 mA/um, and for 240 mA at
125 C. Inside the block, no supply segment or cut carries more than 0.738 of
the kit's limit at 1.25 times the virus power, with the limits derated from the
kit's 105 C to the block's 125 C corner (``make current-density``).

TopMetal2 carries supply only. The block uses it for the ring, for horizontal
straps 24 um wide at a 75 um pitch across the whole die, and for the taps, and
routes its signals on Metal1 to TopMetal1. The LEF obstructs every layer from
Metal1 to TopMetal2 over the whole outline. Route nothing of your own over the
block, and reach its supply only at the taps.

The static IR limit is 2% (24 mV) per rail at 1.25 times the virus power,
which is 1.6% (19.2 mV) at the virus power itself. The block takes all of it,
shared between its levels.

=========================================  =====  =========  ==============
Share                                      %      mV         mV at 1.25 x
=========================================  =====  =========  ==============
Top, taps to partition pins                1.0    12.0       15.0
Partition, pins to cells                   0.6    7.2        9.0
Block, taps to cells                       1.6    19.2       24.0
=========================================  =====  =========  ==============

Sign-off analyses the block with each rail's ten taps as ideal sources at
1.2 V and 0 V. The drop of your grid up to the taps is therefore no part of
the block's 1.6%, and must fit a budget of the chip's own.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Notes
   * - ``core_clk``
     - Input, north edge
     - 131.6 MHz (7.6 ns) or 127.5 MHz (7.843 ns) by grade, 25 MHz (40 ns)
       in scan shift
     - Clocks the partitions, the memories and every core register
   * - ``axi_clk``
     - Output, east edge
     - Half the core clock: 65.8 MHz (15.2 ns) or 63.75 MHz (15.686 ns)
     - ``core_clk`` divided by two inside the block and forwarded. In scan
       mode it is ``core_clk`` itself. Clock your AXI master from this pin.
   * - ``jtag_tck``
     - Input, east edge
     - 20 MHz (50 ns)
     - Asynchronous to the others

The insertion delay from the ``core_clk`` pin to the registers and memories of
both levels is 1.89 to 2.55 ns at the slow corner and 0.83 to 1.15 ns at the
fast corner, against the specification's limit of 5.1 ns. The skew through
both levels is 0.655 ns at the slow corner, within the limit of 0.7 ns, and
0.324 ns at the fast corner. The AXI divider register, which makes
``axi_clk``, takes its clock at 0.87 ns (slow) and is left out of these
figures. The port budgets below count from the block's mean
clock arrival at its registers. Balance your tree so that
the front-end and link blocks, which drive the hit ports and take the event
port, clock their registers at that arrival. The Liberty views carry this
latency in their arcs, so your timing with them already counts it.

==========================  ========================  =====================
Ports                       Budget outside the block  Counted from
==========================  ========================  =====================
``hitC_*``                  3.1 ns each way           ``core_clk`` at the
                                                      registers
``event_*``                 3.5 ns each way           ``core_clk`` at the
                                                      registers
``s_axi_*``                 7.8 ns each way           ``axi_clk`` at its pin
``jtag_tms``, ``jtag_tdi``  20 ns each way            ``jtag_tck`` at the
and ``jtag_tdo``                                      TAP
``scan_in``, ``scan_out``   Half the period           ``core_clk`` at the
                                                      registers
==========================  ========================  =====================

In scan shift every port has 20 ns. ``jtag_tdo`` changes on the falling edge
of ``jtag_tck``.

Resets
------

Each reset is low active, asserted asynchronously and released through a
two-stage synchronizer in its own domain, so you can release it at any time
against the clocks. Only its wires to the register pins are timed, within one
core period. The resets may overlap in any order.

===============  ====================  ========================================
Reset            Minimum length        Clears
===============  ====================  ========================================
``rst_n``        4 ``core_clk``        Every core register and the BIST
                 cycles                controller. The histogram is cleared
                                       after release.
``axi_rst_n``    4 ``axi_clk`` cycles  The AXI slave
``jtag_trst_n``  2 ``jtag_tck``        The TAP, which goes to
                 cycles                Test-Logic-Reset
===============  ====================  ========================================

``axi_clk`` stops while ``rst_n`` and ``axi_rst_n`` are both asserted, and
starts again within four ``core_clk`` edges after either is released. The
other domains see each reset only through synchronizers on their own clocks,
so the AXI and event ports close at edges of their own clocks after the other
domain's reset is asserted. A transaction in progress at ``rst_n`` alone gets
its response. The cycles that each port takes to close, and the first
accesses after each release, are given in the Interface document, section
Resets.

Scan
----

The block has twenty scan chains, four in each partition and four in the top.
Every register is scanned except the TAP and the first stage of each
synchronizer. The chains hold the spare flip-flops of ``core_clk`` (15 in
each partition, 30 in the top), and keep them when a revision uses them.

===========================  ===========================================  ===========
Chains                       Ports                                        Registers
===========================  ===========================================  ===========
Four in ``u_partition(p)``   ``scan_in[4p+3:4p]``, ``scan_out[4p+3:4p]``  908 to
                                                                          910
Four in the top              ``scan_in[19:16]``, ``scan_out[19:16]``      1,414 to
                                                                          1,422
===========================  ===========================================  ===========

For the scan test, hold ``scan_mode`` high throughout and ``scan_en`` high
while you shift, and shift on ``core_clk`` at 25 MHz. Scan mode bypasses the
reset synchronizers and clocks the AXI domain from ``core_clk``, and the clock
gates are open while ``scan_en`` is high. The longest chain loads in 1,374
cycles (55.0 us). In normal operation, tie ``scan_en`` and ``scan_mode`` low.

Memory BIST
-----------

You run memory BIST through the TAP, whose 4-bit instruction register selects
these data registers.

==========  ================  ================================================
Code        Instruction       Data register
==========  ================  ================================================
0x8         ``MBIST_START``   1 bit. Update-DR with 1 starts the test.
0x9         ``MBIST_STATUS``  3 bits captured: 0 running, 1 done, 2 failed
==========  ================  ================================================

1. Load ``MBIST_START`` and shift a 1 through the data register.
2. Load ``MBIST_STATUS`` and scan its data register until bit 1 (done) is
   set.
3. The test passed if bit 2 is 0 in the capture that shows bit 1, and failed
   if it is 1.

The start closes every hit port and the AXI port. The block then processes
the words in its hit buffers and sends the remaining events, so the link block
must go on taking events. March C- then runs at speed on all sixteen
memories, and after it the hit buffers are emptied, the histogram is cleared
and the ports open again. The test takes at least 10,240 cycles. Draining the
buffers and pipelines comes on top, at least two cycles for each buffered
word. In the testbench's ``bist`` run, the done status came 10,881 to 11,696
cycles (83 to 89 us at 131.6 MHz) after the start, and on the final netlist
11,132 cycles after it, to within one poll.

Revisions
---------

Two revisions of the top share one set of base layers. The base revision
(``evr_top``, the top after the supply ECO) reads ``ID`` 0x4556_5201 and
``IDCODE`` 0x1E7A_0001. Revision 2 (``evr_top_rev2``) is made from it by a
change of metal alone: it gives each BIST group its own failed flag in
``STATUS`` and ``MBIST_STATUS`` and reads ``ID`` 0x4556_5202 and ``IDCODE``
0x2E7A_0001 (the Interface document, section Revisions). Every cell, fill
cell and place, the pins, their order and the outline are the base's, and
only wires and vias on Metal1 and above differ. Both revisions contain the
same partition, whose views serve both.

The two abstracts have the same pins, taps and obstructions. They differ
only in the antenna areas that the LEF gives for a few pins whose nets
revision 2 routes anew (``make handoff`` counts the lines), so check antennas
with the view of the revision that you build. Both carry spare cells
(``spare_*``) in the base layers for later metal fixes, with their inputs
tied low and their outputs open. The spare flip-flops of ``core_clk`` are the
exception. They are scan flops on the chains, with their reset tied high.
Leave every spare in place.

Views
-----

``make handoff`` collects the views in ``build/handoff/``, one folder for each
level and revision, and lists every file in ``SHA256SUMS``. ``evr_top/``
holds the base revision and ``evr_top_rev2/`` revision 2, with the same file
names but for the revision's name (``evr_top_rev2.gds`` and so on); the
Liberty views of both name the cell ``evr_top``. The top's netlist and SPEF
treat each partition as a cell, whose own views are in ``evr_partition/``. The
top's GDS and Liberty already contain the partitions.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``evr_top.gds``
     - Final layout with the cells, memories and partitions merged in
   * - ``evr_top.lef``
     - Abstract, with the pins and taps as above
   * - ``evr_top_slow.lib``, ``evr_top_typ.lib``, ``evr_top_fast.lib``
     - Timing model at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and
       -40 C (the memories at -55 C)
   * - ``evr_top.v``
     - Netlist without supply connections
   * - ``evr_top.slow.spef``, ``evr_top.typ.spef``, ``evr_top.fast.spef``
     - Extracted wires of the top, with maximum RC at slow and minimum RC at
       fast
   * - ``evr_top.func.sdc``, ``evr_top.shift.sdc``, ``evr_top.mbist.sdc``
     - Constraints of each mode at the 131.6 MHz grade, resolved against the
       routed tree
   * - ``evr_top.func.127m5.sdc``, ``evr_top.mbist.127m5.sdc``
     - Constraints of the functional and BIST modes at the 127.5 MHz grade.
       Scan shift runs at 25 MHz in both grades, so ``evr_top.shift.sdc``
       serves both
   * - ``ir/before/*.png``, ``ir/after/*.png``
     - Static IR maps before and after the supply fixes
   * - ``evr_partition/``
     - The same views of the partition, without IR maps

Both grades come from the same layouts, so the GDS, LEF, netlist and SPEF
files serve both, for the base and for revision 2. The Liberty views serve both
too: they hold arcs and constraints against the clock pins, not the period.
The partition's slow and fast views of the release build, written again
with the constraints at 7.843 ns, came out the same to the byte as those at
7.6 ns. Pick the SDC files of your
grade. Parts binned at 127.5 MHz are timed with the ``*.127m5.sdc`` files and
``make grade-timing`` (``runs/speed_grade.rst``), and the 131.6 MHz parts with
the others, which sign-off uses.

These views rest on estimates.

.. list-table::
   :header-rows: 1

   * - View
     - Estimate
   * - Liberty of the top
     - Written from the top's layout, in which each partition is its own
       abstract and timing model. The model leaves out the top's exceptions
       that name ``-through`` or ``-to``, which bound the reset and
       synchronizer paths, so those arcs may be too tight. It holds no power
       figures.
   * - SPEF at slow and fast
     - The extraction rules give nominal wires. The slow and fast files scale
       their capacitance by 1.12 and 0.88 for maximum and minimum RC.
   * - Memories
     - Timing comes from the kit's Liberty of ``RM_IHPSG13_1P_512x64_c2_bm_bist``
       and ``RM_IHPSG13_2P_512x32_c2_bm_bist``, and simulation from the kit's
       behavioural models. Their layouts leave the bit-cell kit cells empty,
       as the kit ships them.
   * - Power and IR maps
     - The workload's activity comes from simulation without cell delays, so
       glitch power is left out. The top's analysis draws each partition's
       power, from its own sign-off run, through the partition's supply pins,
       and each partition is analysed on its own.
   * - GDS
     - No metal fill is drawn, so density is left to the chip's fill.

Sources of the figures
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Source
   * - Pins, taps and outline
     - Final DEF of the top after the power ECO
   * - Sign-off of each level and revision
     - ``signoff run`` of ``evr_partition``, ``evr_top``, ``evr_top_eco`` and
       ``evr_top_rev2`` (``runs/release.rst``, section Release 1.7)
   * - Power of the top and of the partition
     - Sign-off's power check on the final layout of each level, at the
       virus workload (131.6 MHz), ``make grade-power`` (127.5 MHz) and
       ``make idle-power`` (idle)
   * - Insertion delay and skew through both levels
     - ``make clock-insertion`` on the ECO'd top and the partition, as
       ``make signoff`` runs it (earliest and latest sinks in its report)
   * - IR at the taps
     - Sign-off's IR check of ``evr_top_eco`` (3.22 mV ``VDD``, 4.14 mV
       ``VSS`` at the workload's power), ``runs/ir_eco.rst``
   * - Scan chain lengths
     - ``scan_chains.rpt`` of both levels, and ``make scan-shift`` on the
       final netlists
   * - BIST duration
     - Testbench run ``bist`` and ``make bist-final``
   * - Budgets, clocks, resets and the IR shares
     - The Interface document, the Plan (sections Clocks and modes, Power
       plan) and the constraints
