Runs
====

Each row is one layout run at full size. Figures are at the slow corner
(1.08 V, 125 C) with 5% derates and 0.235 ns setup uncertainty, with ideal
clocks before the clock tree. WNS is the worst setup slack where positive
slack is shown with its sign. Overflow is the trial global route's overflow in
tracks, summed over its congested edges. Area is the die, or the core where
noted.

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
   * - 1
     - partition
     - SLOTS 4, first RTL
     - placement
     - -3.918
     - -2,188
     - -0.657
     - 5,558
     - --
     - 953 x 1,289 um
   * - 2
     - top
     - eight mappers
     - placement
     - -5.101
     - -1,919
     - -0.555
     - 20,195
     - --
     - 4,083 x 2,495 um
   * - 3
     - partition
     - SLOTS 4, restructured RTL
     - placement
     - +0.210
     - 0
     - -0.675
     - 6,534
     - --
     - 1.236 mm2 core
   * - 4
     - partition
     - SLOTS 2
     - placement
     - +0.348
     - 0
     - -0.675
     - 4,126
     - --
     - 981 x 1,327 um
   * - 5
     - top
     - SLOTS 2, one mapper
     - placement
     - -0.384
     - -4.276
     - -0.559
     - 96,215
     - --
     - 4,192 x 2,204 um
   * - 6
     - partition
     - SLOTS 2, congestion fixes
     - placement
     - +0.222
     - 0
     - -0.665
     - 117
     - --
     - 981 x 1,327 um
   * - 7
     - top
     - SLOTS 2, congestion fixes
     - placement
     - -0.121
     - -0.192
     - -0.658
     - 290
     - --
     - 4,192 x 2,332 um
   * - 8
     - partition
     - SLOTS 2, clock tree and routing
     - final
     - +0.166
     - 0
     - +0.096 (fast)
     - 46
     - 0
     - 981 x 1,327 um
   * - 9
     - top
     - routed partition views, clock tree
     - final
     - +0.158
     - 0
     - +0.040 (fast)
     - 265
     - 0
     - 4,192 x 2,332 um
   * - 10
     - partition
     - memory clocks delayed to the registers
     - final
     - +0.136
     - 0
     - +0.056 (fast)
     - 45
     - 0
     - 981 x 1,327 um
   * - 10
     - top
     - memory clocks delayed to the registers
     - final
     - +0.044
     - 0
     - +0.015 (fast)
     - 192
     - 0
     - 4,192 x 2,332 um
   * - 11
     - top
     - memory clock lead of 0.25 ns, rejected
     - final
     - -0.407
     - -1.901
     - +0.019 (fast)
     - 188
     - 0
     - 4,192 x 2,332 um
   * - 12
     - top
     - hit port buffers under the partitions, wires repeated
     - final
     - +0.097
     - 0
     - +0.096 (fast)
     - --
     - 0
     - 4,192 x 2,366 um
   * - 13
     - top
     - top setup margin 0.3 ns
     - final
     - +0.103
     - 0
     - +0.088 (fast)
     - --
     - 0
     - 4,192 x 2,366 um
   * - 14
     - top
     - corners on max and min RC wires
     - final
     - -0.001
     - -0.001
     - +0.071 (fast)
     - --
     - 0
     - 4,192 x 2,366 um
   * - 15
     - top
     - every memory clock pin balanced
     - final
     - +0.007
     - 0
     - +0.086 (fast)
     - 291
     - 0
     - 4,192 x 2,366 um
   * - 16
     - both
     - partition at 63%, top margins 15/23 um, 57 um south band
     - placement
     - -1.544
     - -474.5
     - -0.619
     - 78,662
     - --
     - 3,751 x 1,860 um
   * - 17
     - top
     - edge links on the partitions' side edges
     - placement
     - -2.712
     - -280.9
     - -0.627
     - 60,664
     - --
     - 3,751 x 1,860 um
   * - 18
     - partition
     - partition at 66% of synthesized area
     - final
     - +0.102
     - 0
     - +0.034 (fast)
     - 22
     - 0
     - 900 x 1,176 um
   * - 19
     - both
     - partition at 70%, 150 um south band, fenced port rows
     - placement
     - -0.187
     - -0.864
     - -0.658
     - 2,136
     - --
     - 3,751 x 1,856 um
   * - 20
     - both
     - diodes only where the view lacks figures, D25 RTL
     - final
     - -0.107
     - -0.161
     - +0.087 (fast)
     - 734
     - 0
     - 3,751 x 1,856 um
   * - 21
     - both
     - memory clocks ahead of their read registers
     - final
     - +0.108
     - 0
     - +0.094 (fast)
     - 734
     - 0
     - 3,751 x 1,856 um
   * - 22
     - both
     - diodes on partition inputs of die-wide nets
     - sign-off
     - +0.158 / +0.157
     - 0
     - +0.101 / +0.105
     - 734
     - 0
     - 3,751 x 1,856 um
   * - 23
     - top
     - partition and north supply feeds, tap bridges
     - final
     - +0.105
     - 0
     - +0.084 (fast)
     - --
     - 0
     - 3,751 x 1,856 um
   * - 24
     - both
     - tree skew bound, memory leads 0.25 and 0.1 ns
     - final
     - +0.155
     - 0
     - +0.079 (fast)
     - --
     - 0
     - 3,751 x 1,856 um
   * - 25
     - both
     - clean checkout of run 24
     - sign-off
     - +0.116 / +0.059
     - 0
     - +0.061 / +0.102
     - --
     - 0
     - 3,751 x 1,856 um
   * - 26
     - both
     - route repair of slew and load, two-row keep-out
     - sign-off
     - +0.116 / +0.224
     - 0
     - +0.061 / +0.059
     - --
     - 0
     - 3,751 x 1,860 um
   * - 27
     - top
     - supply ECO on the routed top (``evr_top_eco``)
     - sign-off
     - +0.224
     - 0
     - +0.059
     - --
     - 0
     - 3,751 x 1,860 um

   * - 28
     - both
     - synthesis at high effort (area, attempt 1)
     - global route
     - +0.174 / +0.201
     - 0
     - +0.100 / +0.037 (fast)
     - 63 / 2,219
     - --
     - 3,751 x 1,860 um
   * - 29
     - both
     - registers the function does not need (area, attempt 2)
     - sign-off
     - +0.203 / +0.107
     - 0
     - +0.072 / +0.095
     - 1,002 / 1,152
     - 0
     - 3,751 x 1,864 um
   * - 30
     - both
     - clock gates in place of hold multiplexers (area, attempt 3)
     - detailed route
     - +0.140 / -0.077
     - -0.2 (top)
     - +0.040 / +0.084 (fast)
     - 27 / 1,402
     - 0
     - 3,751 x 1,864 um
   * - 31
     - both
     - memory read registers beside their pins
     - detailed route
     - +0.153 / +0.137
     - 0
     - +0.039 / +0.080 (fast)
     - 19 / 1,641
     - 0
     - 3,751 x 1,864 um
   * - 32
     - both
     - no memory clock lead in the partition (release 1.1)
     - sign-off
     - +0.248 / +0.209
     - 0
     - +0.063 / +0.079
     - 11 / 1,792
     - 0
     - 3,751 x 1,864 um
   * - 33
     - partition
     - clock buffers spread; rail stacks under every clock buffer and beside
       the memories widened, 2,251 of them (IR, attempt 1)
     - global route
     - +0.117
     - 0
     - +0.100 (fast)
     - 157
     - --
     - 900 x 1,111 um
   * - 34
     - both
     - the 632 partition and 2,520 top stacks of most current widened
       instead; the ECO's band reserved (IR, attempt 2)
     - sign-off (slack)
     - +0.238 / +0.074
     - 0
     - +0.082 / +0.072
     - 33 / --
     - 0
     - 3,751 x 1,864 um
   * - 35
     - top
     - routed wires keep 0.25 ns of setup (IR, attempt 2)
     - sign-off (slack)
     - +0.216
     - 0
     - +0.072
     - --
     - 0
     - 3,751 x 1,864 um
   * - 36
     - top
     - a buffer every 600 um (IR, attempt 3)
     - sign-off (slack)
     - +0.399
     - 0
     - +0.105
     - 1,496
     - 0
     - 3,751 x 1,864 um
   * - 37
     - top
     - routed wires keep 0.1 ns of hold (IR, attempt 3)
     - sign-off (slack)
     - +0.399
     - 0
     - +0.109
     - 1,496
     - 0
     - 3,751 x 1,864 um
   * - 38
     - both
     - a diode beside each of the partition's input ports, after sign-off's
       antenna check failed run 37's top (release 1.2)
     - sign-off (slack)
     - +0.272 / +0.297
     - 0
     - +0.058 / +0.109
     - 36 / 1,314
     - 0
     - 3,751 x 1,864 um

Hold is negative at every placement because the clocks are still ideal and
hold is repaired after the clock tree. Runs 8 to 15, 18, 20 and 21 give hold at the fast
corner and the router's DRC count, and runs 12 to 15 and 19 to 21 rebuilt both
levels, of which the table gives the top. Their overflow is the global route's,
in tracks over the derated capacity; no edge went over its real tracks.

Records
-------

- ``first_synthesis.rst``: cell and register counts, the single mapper and the
  choice of ``SLOTS``.
- ``partition_placement.rst``: runs 1, 3, 4 and 6.
- ``top_placement.rst``: runs 2, 5 and 7.
- ``partition_route.rst``: run 8.
- ``partition_signoff.rst``: the whole sign-off of run 8, SIGNOFF PASS.
- ``top_route.rst``: runs 9 to 11.
- ``top_signoff.rst``: the whole sign-offs of the top.
- ``top_closure.rst``: runs 12 to 15, the fixes after the first sign-off.
- ``floorplan_allotment.rst``: runs 16 to 26, the outline for the 7 mm2
  allotment and its sign-off. Sign-off rows give the partition's figure and
  the top's, separated by a slash.
- ``area_accounting.rst``: cell area by stage and class, before and after
  the new outline.
- ``ir_eco.rst``: run 27, the power ECO with the IR maps before and after it.
- ``release.rst``: the release bars of both levels and the ECO.
- ``area_recovery.rst``: runs 28 to 32, the three attempts to reach 62%
  utilization at RTL freeze, by unit and by class.
- ``partition_timing_gap.rst``: where the flow's and sign-off's timings of
  the routed partition part.
- ``ir_eco.rst``, section Release 1.2: runs 33 to 38, the power virus's hot
  spots, the clock buffer spreading, the widened stacks, the reserved ECO
  band and their timing.
- ``metal_eco.rst``: runs 39 to 59, the spare cells of release 1.3, revision 2
  of the top in metal alone, the clock balance of the first release build and
  its fix after routing (build D), and the sign-off of both release runs.
- ``speed_grade.rst``: the trial at 7.143 ns with its failing paths by cause,
  the three attempts at 140 MHz (A1 to A3), the grade search (G1, G2), the
  closure runs at 7.5 ns (R1 to R5) and the grade at 7.6 ns (R6), with the
  freeze of the grade. These runs carry letters, since they are not in the
  table above.
- ``extra_rules.rst``: the kit's extra DRC rules on the final GDS of the
  partition and of the top after the supply ECO.
- ``history.rst``: the releases with their commits and figures, and the
  reasoning behind release 1.4's figures that the README held before.
- ``repairs_1_7.rst``: the two repairs of release 1.7 with the test that failed
  before each, and the new layout's clock balance on the routed wires, slow-net
  rounds and revision 2 taps, which close setup and skew through both levels
  and revision 2's setup.
- ``repairs.rst``: the five repairs of release 1.6 with the test that failed
  before each, the partition grid trials G1 to G3, the builds B1 to B3 with the
  routed trials A to E that led to the buffering of slow nets after the routed
  repair, and revision 2's setup miss.
- ``power_recovery.rst``: where release 1.4's power went, the clock gating of
  release 1.5 with its builds P1 to P5 and X1 to X4, the downsizing trial, the
  power by component and unit before and after at the virus and at idle, the
  timing beside release 1.4's, and revision 2's setup miss.
