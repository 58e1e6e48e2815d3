Partition setup slack, flow against sign-off
============================================

The routed partition of release 1.0 (``make signoff`` from a clean checkout
of commit ``3bf02de``, run 26) is timed at the slow corner three
times. The flow's final stage (``evr_partition/6_final.rpt``) gives +0.008 ns
and the flat check through both levels (``checks/flat/func_slow.rpt``) gives
+0.008 to +0.01 ns, both at ``u_cassette0/apply_target[0]``. Sign-off
(``signoff/evr_partition/report.json``) gives +0.116 ns at
``lo_time_out[15]``. Sign-off does time the ``apply_target[0]`` path, from the
same startpoint ``u_cassette0/g_entry[5].u_entry/start_q[1]``, at +0.306 ns
(its ``sta.tsv``). On the same path the two timings therefore part by
0.298 ns, not 0.108 ns.

Most of the setup is the same in both. The layout is the same, because
``6_final.def`` is byte-equal to the DEF from which sign-off makes its
database. The constraints are the same, because a re-run of sign-off's script
on ``constraints/evr_partition.sdc`` writes a byte-equal ``effective.sdc``.
Both sessions use propagated clocks, on-chip variation with clock
reconvergence pessimism removal (same pin), the SDC's 5% early and late
derates on cells and nets, and 0.235 ns of setup uncertainty. Both slow SPEF
files carry the max-RC capacitance as ``*C_UNIT 1.12 PF``. The path runs
through the same cells in both. The session's form does not matter either.
The flow's inputs in a one-corner session with on-chip variation give
+0.008 ns, and sign-off's inputs in the flow's two-corner session give
+0.306 ns.

The difference lies in two inputs, the standard-cell library and the
extracted wires. Each was swapped alone into sign-off's session, and together
they account for the whole gap.

Standard-cell library
---------------------

Sign-off reads the open flow platform's copy of
``sg13g2_stdcell_slow_1p08V_125C.lib`` (revision 0.1.3). The flow and the flat
check read the kit's own file (revision 0.1.4). Their delay, slew and
constraint tables agree to within 0.1%, and so do the nominal pin
capacitances. In revision 0.1.4, though, each input pin has a
``rise_capacitance_range`` and a ``fall_capacitance_range`` that cover the
characterized spread. Revision 0.1.3 gives one value for both ends. The timer
loads a late path with the upper end of the range. That end is 8.9% above
nominal at the median and 19% above it at the 90th percentile. Every net on
the path is therefore heavier with the kit's file, and the data path is
0.194 ns slower. The kit's library alone takes sign-off's slack from +0.306
to +0.079 ns. The kit's library with the range lines removed gives +0.305 ns.
This change accounts for 0.227 ns of the gap, and so for all of the 0.108 ns
between the two headline figures.

Extracted wires
---------------

The flow extracts its wires with the router's own extraction. Sign-off uses
OpenRCX with the cut resistances of the tech LEF. Both read the same
``IHP_rcx_patterns.rules``. Over the 32,042 nets the capacitance of the two
files agrees to within 1.8%. The resistance, however, sums to 1.35 MΩ in the
flow's file and to 6.05 MΩ in sign-off's. The 4.70 MΩ between them, spread
over 259,643 vias, is about 18 Ω a via, close to the LEF's 20 Ω a cut. The
flow's extraction thus leaves out the via resistance. The pin segments of
``clknet_leaf_8_core_clk``, for example, are 2.6 to 11.5 Ω in the flow's file
and 20 to 41 Ω in sign-off's. With less resistance the wires themselves are faster,
but each driver sees its whole capacitance. The data cells become 0.091 ns
slower, and the capture clock, whose branch is longer than the launch branch
beyond the common point, arrives 0.056 ns earlier. The flow's wires cost
0.072 ns on this path.

Path parts
----------

Times are in ns at the slow corner. The clock arrivals leave out the
7.843 ns period, and derates are included. Every column was timed in
OpenROAD on sign-off's ``final.odb``.

============================  ========  =============  ============  ========
Part                          Sign-off  Kit library    Flow wires    Flow
============================  ========  =============  ============  ========
Launch clock arrival, late    1.312     1.330          1.266         1.284
Clock to Q                    0.483     0.490          0.484         0.491
Data path cells               6.339     6.533          6.430         6.626
Data path wires               0.051     0.053          0.015         0.016
Data arrival                  8.184     8.405          8.196         8.417
Capture clock arrival, early  1.168     1.153          1.112         1.099
Clock uncertainty             -0.235    -0.235         -0.235        -0.235
Reconvergence pessimism       +0.057    +0.068         +0.054        +0.064
Library setup time            -0.343    -0.345         -0.345        -0.346
Slack                         +0.306    +0.079         +0.233        +0.008
============================  ========  =============  ============  ========

The "Kit library" and "Flow wires" columns are sign-off's session with that
one input swapped. The wires of the clock tree contribute 0.079 ns to the
launch arrival and 0.095 ns to the capture arrival in sign-off, against 0.033
and 0.036 ns in the flow.

.. code-block:: text

   6_final.log       u_cassette0/apply_target[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.42    8.42    0.01 (MET)
   func_slow.rpt     ok   setup: func slow, worst +0.008 ns, total +0.000 ns
   sta.tsv           slack max setup 0 0.305658 u_cassette0/apply_target[0]$_DFFE_PN0P_/D
   report.json       0.1156 ns (at least 0), u_cassette0/time_out[15]$_DFF_PN0_/Q to lo_time_out[15]

   sign-off re-run   0.0566    8.8326   clock reconvergence pessimism
                    -0.3433    8.4893   library setup time
                               0.3057   slack (MET)
   flow inputs       0.0644    8.7710   clock reconvergence pessimism
                    -0.3464    8.4245   library setup time
                               0.0079   slack (MET)

   platform .lib     rise_capacitance_range (0.00295675, 0.00295675);   a22oi_1 B1
   kit .lib          rise_capacitance_range (0.0024936, 0.0033536);     a22oi_1 B1

Margin
------

The flat check's figure of +0.008 to +0.01 ns is the margin that holds for
the partition as it is placed in the top. It uses the kit's library at both
levels and the top's real clock arrival at each partition pin. Sign-off's
+0.116 ns does not hold, because its library understates every pin load on a
late path. In sign-off's session with the kit's library, ``apply_target[0]``
comes to +0.079 ns, the worst setup slack of that session. The flow's wires are
pessimistic on this path by 0.072 ns. If via resistance were extracted, the
partition's internal worst path would have about +0.08 ns. The partition
meets setup in every reading, but sign-off overstates its internal margin by
about 0.23 ns.

How it was run
--------------

Sign-off's timing script (``timing/func/slow_1p08V_125C/sta.tcl``) was copied
into a scratch folder. Only its output folder was changed,
and its SDC was pointed at the work tree's ``constraints/evr_partition.sdc``.
It was run with ``openroad -no_splash -no_init -threads 1 -exit sta.tcl``
and a ``report_checks -format full_clock_expanded`` to the endpoint. It
reproduced the recorded worst setup of 0.115602 ns, a byte-equal
``setup.rpt`` and CRPR enabled with ``on_chip_variation``.

The swaps were run by a short script that reads one set of libraries, SPEF
files and corners around the same database and SDC. Eight sessions were run:
the flow's inputs in two corners and in one, sign-off's inputs in one corner
and in the flow's two, sign-off's session with the kit's library, the kit's
library without its ranges, the flow's SPEF, and the flow's SPEF with the
kit's library without its ranges (+0.233 ns). The flow's ``6_final.odb`` is
written in a newer database schema than OpenROAD reads, so every session read
sign-off's ``final.odb``. The SPEF totals and the library tables were compared
with small Python scripts.

Not checked here are the typical and fast corners, hold, and the 0.036 ns by
which the flow (+0.08 ns) and sign-off (+0.116 ns) differ at
``lo_time_out[15]``. That output path also depends on the reference pin that
each session picks for the port budgets. The top's own sign-off was not
checked either. The missing via resistance can move hold slack in either
direction, and so can the library's lower range ends, which apply to early
paths.
