Floorplan for the 7 mm2 allotment
=================================

Runs 16 to 21 took the die from 9.92 mm2 to 6.96 mm2, and runs 22 to 26 closed
sign-off on it. Run 15 (commit
``d11ddf7``) is the start: a die of 4,192.32 x 2,366.28 um with partitions of
980.6 x 1,326.8 um (1.301 mm2), 102 um margins north and south and 75 um east
and west around a 30 um ring, and a 250 um band between the partitions and
the memory rows. Each run built the changed level with ``make final views``,
the partition in under a minute and the top in about three on 4 threads.
Figures are the flow's, setup at the slow corner and hold at the fast corner,
and overflow is the trial global route's at placement unless the global route
is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Die (um)
     - Overflow
     - Setup (ns)
     - Hold (ns)
     - Outcome
   * - 16
     - partition at 63% of its synthesized area, 900 um wide; top with 15/23 um
       margins, 4.8 um ring, 57 um south band, rows in the channels
     - 3,750.72 x 1,859.76
     - 78,662
     - -1.544
     - --
     - top stopped at placement
   * - 17
     - edge links on the partitions' side edges, channels blocked
     - 3,750.72 x 1,859.76
     - 60,664
     - -2.712
     - --
     - top stopped at placement
   * - 18
     - partition at 66%
     - partition 900 x 1,175.58
     - 22 (global route)
     - +0.102
     - +0.034
     - partition routed clean
   * - 19
     - partition at 70%; top with 150 um south band, 100 um update band, hit
       buffers fenced
     - 3,750.72 x 1,855.98
     - 2,136
     - -0.187
     - --
     - global route stopped: diodes legalized far away
   * - 20
     - diodes only beside partition inputs without antenna figures; taps kept
       clear of each other; time-order enable rule (D25) in the RTL
     - 3,750.72 x 1,855.98
     - 734 (global route)
     - -0.107
     - +0.087
     - routed clean; one memory read path misses
   * - 21
     - each memory clock held 0.3 ns ahead of its read registers
     - 3,750.72 x 1,855.98
     - 734 (global route)
     - +0.108
     - +0.094
     - routed clean at both levels

Run 16 sized the partition at 63% of its synthesized area and 900 um wide, a
quarter of a die about twice as wide as tall. It routed with no violation.
The top's trial route overflowed by 78,662 tracks, worst over the band above
the partitions and in columns across them. Two causes showed in the congestion
report. The 304 edge-link wires of each boundary ran side by side along the
partitions' north edges, from the ``hi`` pins at one partition's east end to
the ``lo`` pins at the next one's west end, so they alone needed more
horizontal tracks than a 57 um band has. And cells placed in the channels and
the port buffer rows, among them repair buffers legalized 1.2 mm from their
nets (``load_slew4849`` at y = 26 um on a net whose driver stood at
y = 1,289 um), pulled wires across the partitions, which only TopMetal1
crosses.

Run 17 moved the link pins to the partitions' west and east edges, above the
SRAM strips, each ``hi`` pin level with the ``lo`` pin that it meets, and
blocked the channels to cells. The links then cross each channel straight.
The overflow fell only to 60,664 tracks, now from the time-order buses
between the merge levels (``u_time_order/g_pair[].u_node`` outputs in 6,723
congested edges), and the worst path ran between those levels at -2.712 ns.
A 57 um band cannot hold them.

Runs 18 and 19 made the partition denser to give the band room. At 66% and at
70% of its synthesized area the partition routed with no violation and about
20 tracks of global overflow, at 68.5% and 75.1% placed utilization. At 70%
the partition is 0.997 mm2, 143 um lower than at 63%, and the top's south
band became 143.64 um and its update band 101.53 um. A fence now keeps every
cell but the hit port buffers out of the rows under the partitions. The trial
route overflowed by 2,136 tracks and placement met -0.187 ns. Global routing
then stopped: the flow put a diode beside each of the 3,251 partition inputs
and gates driven by partition outputs, legalizing moved them up to 1,362 um,
and 1,451 nets had to cross an edge with 367 tracks.

Run 20 gave diodes only to partition inputs that the partition's abstract
gives no antenna figure (``scan_mode``), since ``repair_antennas`` reads the
figures of all others. The global route then passed with 734 tracks over the
adjusted capacity, all with free tracks, and both levels routed with no
violation. Two supply taps on the south edge had shorted on TopMetal2, where
the pad of one net had moved onto the stub of the other while looking for room
for its bridge; the outer net's stubs now go in first and the pads keep clear
of them. The top then missed setup by 0.107 ns on the read data of histogram
bank 3: its memory clock arrived 0.25 ns after the registers that capture the
read data, whose clock the repairs had moved earlier after the tree was built.

Run 21 holds each memory clock pin at least 0.3 ns ahead of the registers that
its read data reaches, as well as within 0.1 ns of the median register. Both
levels routed with no violation, the partition at +0.063 ns setup and
+0.072 ns hold, the top at +0.108 ns and +0.094 ns. The same layouts came out
of 4 and 8 threads.

Cell area
---------

============================  ==================  ==================
Figure                        Run 15              Run 21
============================  ==================  ==================
Die                           9.920 mm2           6.961 mm2
Partition outline             1.301 mm2           0.997 mm2
Partition cells, routed       539,820 um2         525,000 um2
Top cells, routed             665,903 um2         652,645 um2
Top antenna diodes            3,245               4
Partition utilization         55.9% (63% placed)  about 79% (75% placed)
============================  ==================  ==================

Sign-off on the new outline
---------------------------

Runs 22, 25 and 26 rebuilt both levels from clean checkouts and ran the whole
sign-off of each level with ``--record``, then the project's checks. Runs 23
and 24 were judged in the flow and by ``signoff run --only power,ir`` and
``make clock-insertion``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Top sign-off
     - Own checks
   * - 22
     - ``51f29ab``
     - a diode beside each partition input on a net that spans the die
       (548 diodes)
     - partition PASS; top fails ir only: VDD 18.2 mV (1.51%), VSS 53.5 mV
       (4.46%) at the partition centres, against 1.0%
     - skew 0.736 ns (miss), IR per instance 67.9 mV (miss)
   * - 23
     - ``e7ddada``
     - partition supply pins fed from the south ring, memory straps joined to
       the north ring, tap bridges onto straps
     - ir: VDD 5.85 mV, VSS 7.43 mV (pass)
     - --
   * - 24
     - ``8874d20``
     - tree skew bounded at 0.35 ns, memories 0.25 ns (top) and 0.1 ns
       (partition) ahead of their read registers
     - --
     - skew 0.655 ns
   * - 25
     - ``8874d20``
     - clean checkout of run 24
     - fails electrical (one repeater drives 338 fF, limit 300) and ir (VSS
       12.3 mV on the first row over the partitions)
     - --
   * - 26
     - ``680d614``
     - repair of slew and capacitance on the routed wires; rows two rows clear
       of the partitions
     - SIGNOFF PASS at both levels
     - all pass

In run 22 the top's drop showed two faults of the new grid. The first
TopMetal2 strap over the partitions carries ``VDD``, and the partitions block
TopMetal1, so ``VSS`` reached them only through the channel straps, and the
current of a south tap ran along 4.8 um of ring line to the nearest channel.
The inner net's taps also passed their current through two arrays of 12 and 18
cuts under a 12 um bridge, about 0.3 ohm a tap, and ``VSS`` stood at 30 mV
right beside the north taps. Run 23 took the partition's TopMetal1 straps,
which are its supply pins, to its south edge, and the top joins 115 of them to
their ring lines with stubs under the port buffer rows. The memories' own
TopMetal1 straps stopped short of the north ring, which then met the grid only
in the column gaps and over the east block, and 139 of them are now joined to
it. Each inner-net tap bridges onto a strap of its own net, 24 um wide, with
36 cuts at the pad and none at the line. The top's drop at the workload fell
to 5.85 mV (VDD) and 7.43 mV (VSS).

The skew through both levels was 0.736 ns in run 22, from the partitions'
memories at 1.795 ns (early) to the time order's root registers at 2.531 ns
(late). The memories led their read registers by 0.3 ns, and the repairs after
the tree moved registers by up to 0.27 ns. With no skew on purpose in the tree
the skew fell to 0.495 ns, but the top missed setup by 0.046 ns after routing.
Run 24 bounds the tree's skew at 0.35 ns and leads the partition's memories by
0.1 ns, and the skew came to 0.655 ns with the top at +0.155 ns in the flow.

Run 25 failed two more items. A repeater placed for a millimetre of wire
(``max_length3159``, ``sg13g2_buf_1``) drove 338 fF once its net was routed
round the memory rows, and the route repair only repaired timing. It now also
runs ``repair_design`` on the extracted wires when a pin is over its slew or
capacitance limit. And the first row over each partition dropped 12.3 mV on
``VSS``, 5.5 mV more than the next row: the grid had given the rails beside
the partitions no via up to the straps (PDN-0257), because the rows started
one row above a partition, where the straps end. The rows now stop two rows
from the partitions, which raised the die by 3.78 um to 1,859.76 um.

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_length3159/X 338.1 fF (at most 300)
   fail drop/VSS: 1.0279 % (at most 1), 12.3 mV at _35681_ (520.32, 1149.41)
   [WARNING PDN-0257] Rails beside macro u_partition0 have no via up over two pitches of the straps

Run 26 passed:

.. code-block:: text

   SIGNOFF PASS evr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS evr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

================================  ===============  ===============
Figure (sign-off)                 Partition        Top
================================  ===============  ===============
Die                               0.997 mm2        6.975 mm2
Setup, worst                      +0.116 ns        +0.224 ns
Hold, worst                       +0.061 ns        +0.059 ns
Cell area                         522,070 um2      643,357 um2
Power at the workload             34.6 mW          192.0 mW
================================  ===============  ===============

The project's checks of run 26 all passed: flat setup +0.008 ns and hold
+0.044 ns through both levels, the merge path at +1.154 ns setup and +0.362 ns
hold, insertion 2.148 ns and skew 0.586 ns at the slow corner, the partition
clock pins within 0.081 ns, utilization 0.784 and 0.413 of the free cores,
39.84 um channels, TopMetal2 spacing, IR through both levels at 1.25 times the
workload power at most 7.20 mV (``VDD`` at ``u_partition3``), and scan shift,
reset from an unknown state and BIST from the TAP on the final netlists.
