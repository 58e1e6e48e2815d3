Cell area by stage and class
============================

The die is over its area allotment (D24 in the design review), and a good part
of its cell area is added between synthesis and the routed layout. This record
splits that growth by stage and by the step that added each cell, for the
build of commit ``d11ddf7``. That build is run 15 of the table. Nothing that
the layout reads (RTL, constraints, synthesis script, ``flow/``) changed after
commit ``e7cab6a``, whose layout it is. ``make area-accounting`` read the
stage DEFs of both levels, with the kit's cell LEF, the memory LEFs and the
partition's abstract, and wrote ``area_accounting.txt`` into each level's
folder. Set ``AREA_DEFS`` to take the DEFs from another build's folders. The
copy of the build held no partition abstract, so the top's run read one
written from the partition's final DEF, of which only the size is used.

How cells are classed
---------------------

Instances are matched across stages by name. The cells of the first DEF
(``2_1_floorplan``, the synthesized netlist in the floorplan) are classed by
their master. Every cell that appears later is classed by the name that the
flow or its commands give it, and the script stops with an error on a name
that no rule covers, on a master that does not fit the name, and on a DEF
whose component section it cannot read. When an instance keeps its name and
changes master, the difference goes to the scan swap in ``2_2_scan_swap``, to
hold where the new master is a delay cell, and otherwise to resizing.

============================  ==============================================  =====================
Class                         Instances                                       Made by
============================  ==============================================  =====================
Registers, clock gates        flops, latches and clock gates of synthesis     synthesis
Other logic                   the rest of synthesis, its ties and buffers     synthesis
Scan swap and enable tree     master change to the scan twin;                 scan stages
                              ``scan_enable_buffer_L_N``
Port buffers                  ``inputN``, ``outputN``                         ``buffer_ports``
Repair buffers                ``fanoutN``, ``load_slewN``, ``max_capN``       ``repair_design``
Tie copies                    tie cell named after the synthesized            ``repair_design``,
                              instance that it feeds, plus ``_N``             ``repair_timing``
Repeaters                     ``max_lengthN``                                 ``repair_design``
Setup buffers                 ``rebufferN``                                   ``repair_timing``
Rebuilt logic                 ``remapN``                                      ``repair_timing``
Hold buffers and delay cells  ``holdN``, ``scan_split_N``, delay-cell swaps   ``repair_timing``,
                                                                              clock tree stage
Clock tree                    ``clkbuf_*``, ``memory_clock_delay_N``          clock tree stage
Resizing up, down             master change of any other instance             repairs
============================  ==============================================  =====================

Fill, antenna diodes, memories and partitions are listed apart and left out
of the standard-cell total. The decap and tap rows of the script's table are
zero at both levels. The route repair belongs to the ``5_2_detail_route``
DEF, so the final column below holds it. Fill is the only change after it.

Partition
---------

============================  =========  =========  ===========  ======  ==========  ============  ======  ======
Class (mm2)                   Floorplan  Scan swap  Scan stitch  Placed  Clock tree  Global route   Final  Growth
============================  =========  =========  ===========  ======  ==========  ============  ======  ======
Registers                         0.196      0.196        0.196   0.196       0.196         0.196   0.196   0.000
Clock gates                       0.001      0.001        0.001   0.001       0.001         0.001   0.001   0.000
Other logic                       0.200      0.200        0.200   0.184       0.181         0.173   0.173  -0.028
Scan swap and enable tree         0.000      0.058        0.067   0.065       0.065         0.065   0.065  +0.065
Port buffers                      0.000      0.000        0.000   0.009       0.009         0.009   0.009  +0.009
Repair buffers                    0.000      0.000        0.000   0.014       0.012         0.012   0.012  +0.012
Tie copies                        0.000      0.000        0.000   0.002       0.002         0.002   0.002  +0.002
Setup buffers                     0.000      0.000        0.000   0.020       0.021         0.024   0.024  +0.024
Rebuilt logic                     0.000      0.000        0.000   0.017       0.018         0.034   0.034  +0.034
Hold buffers and delay cells      0.000      0.000        0.000   0.000       0.006         0.006   0.006  +0.006
Clock tree                        0.000      0.000        0.000   0.000       0.015         0.015   0.015  +0.015
Resizing up                       0.000      0.000        0.000   0.004       0.005         0.012   0.012  +0.012
Resizing down                     0.000      0.000        0.000  -0.004      -0.010        -0.010  -0.010  -0.010

Standard cells                    0.398      0.456        0.465   0.510       0.522         0.540   0.540  +0.142

Fill                              0.000      0.000        0.000   0.000       0.000         0.000   0.385  +0.385
Antenna diodes                    0.000      0.000        0.000   0.000       0.000         0.000   0.000   0.000
Memories                          0.300      0.300        0.300   0.300       0.300         0.300   0.300   0.000
============================  =========  =========  ===========  ======  ==========  ============  ======  ======

Top
---

============================  =========  =========  ===========  ======  ==========  ============  ======  ======
Class (mm2)                   Floorplan  Scan swap  Scan stitch  Placed  Clock tree  Global route   Final  Growth
============================  =========  =========  ===========  ======  ==========  ============  ======  ======
Registers                         0.276      0.276        0.276   0.276       0.276         0.276   0.276   0.000
Other logic                       0.203      0.203        0.203   0.198       0.195         0.194   0.194  -0.010
Scan swap and enable tree         0.000      0.081        0.092   0.092       0.089         0.089   0.089  +0.089
Port buffers                      0.000      0.000        0.000   0.005       0.005         0.005   0.005  +0.005
Repair buffers                    0.000      0.000        0.000   0.025       0.020         0.020   0.020  +0.020
Tie copies                        0.000      0.000        0.000   0.013       0.013         0.015   0.015  +0.015
Repeaters                         0.000      0.000        0.000   0.001       0.001         0.001   0.001  +0.001
Setup buffers                     0.000      0.000        0.000   0.003       0.012         0.013   0.018  +0.018
Rebuilt logic                     0.000      0.000        0.000   0.003       0.004         0.005   0.005  +0.005
Hold buffers and delay cells      0.000      0.000        0.000   0.000       0.009         0.012   0.013  +0.013
Clock tree                        0.000      0.000        0.000   0.000       0.017         0.017   0.017  +0.017
Resizing up                       0.000      0.000        0.000   0.001       0.003         0.004   0.005  +0.005
Resizing down                     0.000      0.000        0.000  -0.007      -0.007        -0.007  -0.008  -0.008

Standard cells                    0.479      0.559        0.571   0.610       0.636         0.643   0.648  +0.170

Fill                              0.000      0.000        0.000   0.000       0.000         0.000   1.057  +1.057
Antenna diodes                    0.000      0.000        0.000   0.000       0.000         0.018   0.018  +0.018
Memories                          1.205      1.205        1.205   1.205       1.205         1.205   1.205   0.000
Partitions                        5.204      5.204        5.204   5.204       5.204         5.204   5.204   0.000
============================  =========  =========  ===========  ======  ==========  ============  ======  ======

The standard cells grow by 36% in the partition and by 35% at the top. The
flow's own stage reports agree with these totals once the antenna diodes are
added (539,820 um2 and 665,903 um2 of cells at ``6_final``).

Causes of the large classes
---------------------------

**Scan, both levels (+0.065 and +0.089 mm2).** The swap replaces every
``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1``, which is 3.84 um wider, so each
register costs 14.5 um2 more:

.. code-block:: text

   [flow] evr_partition: swapped 4009, kept 0 synchronizer first stages, 0 excluded, 0 on other clocks or edges
   [flow] evr_top: swapped 5566, kept 8 synchronizer first stages, 49 excluded, 1 on other clocks or edges

That is 0.058 and 0.081 mm2. The enable tree adds 580 and 798 ``sg13g2_buf_4``
at a fanout of 8 (``scan_enable_max_fanout``), and the repair later sizes most
of them down to drive 1 (booked under resizing down), so the tree ends at
0.004 mm2 at each level. The plan requires full scan (section Test plan), and
the kit has no smaller scan flop with a reset, so the flow cannot cut this.
Only fewer registers in the RTL can: each one saves 63.5 um2 once scanned.

**Setup repair in the partition (setup buffers +0.024 mm2, rebuilt logic
+0.034 mm2).** The rebuilt cones replace synthesized logic, and other logic
falls by 0.028 mm2, so their net cost is about 0.006 mm2. Together with the
resizing, setup repair adds about 0.021 mm2 at placement and 0.017 mm2 at the
global route, and gives back 0.006 mm2 at the clock tree. At placement the
repair started from a worst slack of -3.994 ns on 1,068 endpoints, the worst
in the cassettes' record and head registers, where synthesis had estimated a
worst slack of -0.395 ns. At the global route the wires took the slack to
-0.151 ns, and the repair then works every endpoint up to the 0.15 ns
``setup_margin``, which was set for the edge-link outputs alone:

.. code-block:: text

   [flow] evr_partition: routed: setup -0.151 ns, hold -0.003 ns
   [flow] evr_partition: repair_timing on global routes

The repair's log lists 126 endpoints under the margin, the worst in
``u_cassette0`` (``pending_foreign``), not at the link ports. It reached
+0.228 ns, and the detailed route kept +0.159 ns, so the route repair had
nothing to do. Two changes would cut it. Tightening the edge-link output
budgets in the partition's constraints by the 0.11 ns that those paths lose
to the detailed route would let ``setup_margin`` fall towards zero. A
synthesized netlist that is timed closer to placed wires would shrink the
repair at placement. Neither has been run, so the saving is not known.

**Repair buffers at the top (+0.020 mm2).** ``repair_design`` added 2,810
buffers at placement, 2,402 of them left at the end. A third of the area
(868 buffers, 0.0067 mm2) is the tree from the core reset synchronizer to
about 5,000 register resets. The kit's Liberty allows a fanout of 8, so such
a tree needs at least about 700 buffers, and this part stays. The rest
is spread over long nets, the largest being the histogram banks' write data
and address (0.0027 mm2) and the time order's outputs (0.0019 mm2). Since run
12 the top repairs 10% under the slew and capacitance limits
(``electrical_margin``) and repeats wires over 1 mm (``max_wire_length``, 85
repeaters, 0.0006 mm2). A smaller ``electrical_margin`` is the change that
could cut this class. Its share is unknown until a run without it, and that
run would have to pass electrical at sign-off again, which the top failed
before the margin.

Smaller items worth a run
-------------------------

- Antenna diodes at the top, 0.018 mm2 outside the standard-cell total. The
  global route stage puts 3,245 diodes beside every partition input and every
  gate that a partition output drives, because the abstract once lacked
  antenna figures. The abstract of this build gives them for every signal pin
  but ``scan_mode``, and the antenna check after the diodes finds no
  violation. Diodes at the pins without figures alone, with
  ``repair_antennas`` for the rest, would remove most of this area.
- Tie copies at the top, 0.015 mm2. Every tied pin gets a tie cell of its own,
  about 167 for each histogram memory (the bit masks of both ports and both
  BIST ports, port A's data, the enables) and 311 for the unused link inputs
  and the identity pins of the partitions. The repair at the global route
  splits the partition ties again, 312 more, each now feeding one of the
  diodes above. Leaving tie nets out of the diode step would save both
  (about 0.004 mm2).
- The clock trees (0.015 and 0.017 mm2) are two thirds leaf buffers, since
  ``clock_cluster_size`` 8 follows the same fanout limit.
- Hold repair (0.006 and 0.013 mm2) goes mostly into the memory inputs, where
  ``hold_margin`` 0.1 ns is needed (0.0086 of the top's 0.0128 mm2). A lower
  margin at the register inputs could save at most 0.004 mm2 at the top.

Synthesized logic of the top
----------------------------

The README gives the top 0.185 mm2 of synthesized logic. The DEF of
``2_1_floorplan`` holds 478,621 um2 of standard cells (0.479 mm2), and the
synthesis count of ``evr_top`` agrees once the blocks are taken out:

==============================================  ===============
Item                                            Area (um2)
==============================================  ===============
Total                                           6,595,038.9
Eight memories, 150,650.1 each                  1,205,201.1
Four partitions, 1,227,846.9 each               4,911,387.5
Standard cells                                  478,450.2
==============================================  ===============

Synthesis counts each partition at the area of its timing view. The
0.185 mm2 comes from subtracting the partitions at their outline instead,
980.64 x 1,326.78 um = 1,301,093.5 um2 each, which takes out 0.293 mm2 that
the count never held. The correct figure is therefore 0.479 mm2. The whole
design then grows from 2.07 mm2 of standard cells (4 x 0.398 + 0.479) to
2.81 mm2 routed, by 36%, before the antenna diodes. The README's 1.78 mm2
start rests on the same subtraction.

After the new outline
---------------------

Run 22 (``floorplan_allotment.rst``) rebuilt both levels on the outline for
the 7 mm2 allotment, with the RTL of the time-order enable rule (D25), and
``make area-accounting`` read its stage DEFs. The causes above were answered
as follows.

- Antenna diodes at the top, 3,245 (0.018 mm2) to 548 (0.003 mm2). The
  diode step now takes only the partition inputs that the abstract gives no
  antenna figure (``scan_mode``) and those on nets that span more than 1 mm,
  where sign-off still found two ratios 10% over the limit without a diode.
- Setup repair in the partition. ``setup_margin`` fell from 0.15 to 0.10 ns,
  since the routed partition kept 0.26 ns at sign-off, and setup repair now
  gives the slack beyond its target back as area. Rebuilt logic fell from
  0.034 to 0.015 mm2 and sizing up from 0.012 to 0.009 mm2. Setup buffers stay
  at 0.023 mm2, most of them added at placement, where the repair still starts
  from about -4 ns on the cluster stores' record paths. That comes from the
  synthesized netlist, timed on estimated wires, and the RTL is frozen.
- Repair buffers at the top stay at 0.021 mm2. The reset tree needs about a
  third, and the 10% electrical margin stays, because the top failed the
  electrical check at sign-off without it.
- Scan stays at 0.065 and 0.090 mm2, since the plan requires full scan.

The partition's cells fell from 0.540 to 0.525 mm2. The top's fell from
0.648 to 0.647 mm2, although its synthesized logic grew by 0.008 mm2 for the
enable rule, and 0.015 mm2 of diodes fewer stand beside them. The die fell from 9.92 to 6.96 mm2,
mostly from the outline itself (``floorplan_allotment.rst``).

Partition
~~~~~~~~~

============================  =========  =========  ===========  ======  ==========  ============  ======  ======
Class (mm2)                   Floorplan  Scan swap  Scan stitch  Placed  Clock tree  Global route   Final  Growth
============================  =========  =========  ===========  ======  ==========  ============  ======  ======
Registers                         0.196      0.196        0.196   0.196       0.196         0.196   0.196  +0.000
Clock gates                       0.001      0.001        0.001   0.001       0.001         0.001   0.001  +0.000
Other logic                       0.200      0.200        0.200   0.187       0.184         0.182   0.182  -0.018
Scan swap and enable tree         0.000      0.058        0.067   0.065       0.065         0.065   0.065  +0.065
Port buffers                      0.000      0.000        0.000   0.009       0.009         0.009   0.009  +0.009
Repair buffers                    0.000      0.000        0.000   0.014       0.013         0.013   0.013  +0.013
Tie copies                        0.000      0.000        0.000   0.002       0.002         0.002   0.002  +0.002
Setup buffers                     0.000      0.000        0.000   0.017       0.021         0.023   0.023  +0.023
Rebuilt logic                     0.000      0.000        0.000   0.011       0.013         0.015   0.015  +0.015
Hold buffers and delay cells      0.000      0.000        0.000   0.000       0.004         0.004   0.005  +0.005
Clock tree                        0.000      0.000        0.000   0.000       0.016         0.016   0.016  +0.016
Resizing up                       0.000      0.000        0.000   0.002       0.005         0.009   0.009  +0.009
Resizing down                     0.000      0.000        0.000  -0.004      -0.008        -0.009  -0.009  -0.009

Standard cells                    0.398      0.456        0.465   0.501       0.521         0.525   0.525  +0.127

Antenna diodes                    0.000      0.000        0.000   0.000       0.000         0.000   0.000  +0.000
============================  =========  =========  ===========  ======  ==========  ============  ======  ======

Top
~~~

============================  =========  =========  ===========  ======  ==========  ============  ======  ======
Class (mm2)                   Floorplan  Scan swap  Scan stitch  Placed  Clock tree  Global route   Final  Growth
============================  =========  =========  ===========  ======  ==========  ============  ======  ======
Registers                         0.278      0.278        0.278   0.278       0.278         0.278   0.278  +0.000
Other logic                       0.208      0.208        0.208   0.202       0.198         0.197   0.197  -0.011
Scan swap and enable tree         0.000      0.082        0.093   0.091       0.090         0.090   0.090  +0.090
Port buffers                      0.000      0.000        0.000   0.006       0.006         0.006   0.006  +0.006
Repair buffers                    0.000      0.000        0.000   0.026       0.022         0.021   0.021  +0.021
Tie copies                        0.000      0.000        0.000   0.011       0.011         0.012   0.012  +0.012
Repeaters                         0.000      0.000        0.000   0.001       0.001         0.001   0.001  +0.001
Setup buffers                     0.000      0.000        0.000   0.011       0.015         0.017   0.017  +0.017
Rebuilt logic                     0.000      0.000        0.000   0.005       0.005         0.005   0.005  +0.005
Hold buffers and delay cells      0.000      0.000        0.000   0.000       0.007         0.009   0.009  +0.009
Clock tree                        0.000      0.000        0.000   0.000       0.016         0.016   0.016  +0.016
Resizing up                       0.000      0.000        0.000   0.002       0.003         0.006   0.007  +0.007
Resizing down                     0.000      0.000        0.000  -0.007      -0.011        -0.011  -0.011  -0.011

Standard cells                    0.487      0.568        0.580   0.625       0.640         0.646   0.647  +0.160

Antenna diodes                    0.000      0.000        0.000   0.000       0.000         0.003   0.003  +0.003
============================  =========  =========  ===========  ======  ==========  ============  ======  ======

Not checked
-----------

- These DEFs come from run 15's build folder. No layout was rebuilt from a
  checkout of ``d11ddf7`` to compare them with.
- Resizing is booked by master change only. A repair that sizes a cell up
  for setup and another down for area shows in both rows, and no resize is
  traced to setup, hold or electrical repair.
- The savings named above are estimates from these tables. None of the
  changes has been run.
