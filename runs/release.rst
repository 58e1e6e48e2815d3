Releases
========

Release 1.7
-----------

A clean clone of commit ``a58829e``, whose layout inputs equal those of commit
``a701829``, ran ``make signoff SIGNOFF_OPTIONS=--record`` as one invocation
on 4 threads, beside a CI run and other runs on 15 cores. It built both levels,
the supply ECO and revision 2, ran the four whole sign-offs and then the
project's checks, and exited with 0. Its final DEFs of all four configurations
equal byte for byte those of the development build of ``a701829`` (build N2),
its records in ``runs/signoff.csv`` equal N2's, and so do the reports of the
flat timing and IR-per-instance checks of the base, the supply ECO and
revision 2.

.. code-block:: text

   SIGNOFF PASS evr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS evr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS evr_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS evr_top_rev2: 31 passed; not applicable: rebuilt, faults, record

Commit ``a58829e`` adds the run ``join_edge`` as an extra bench of all four
configurations and the port-closing check to the reset read bench, so its
mutant figures with the extra benches are 27 of 30 and 16 of 20 at the top
configurations and 29 of 30 and 17 of 20 in the partition. Coverage is
98.7% and 96.1% at the top (98.7% and 96.1% on revision 2) and 98.9% and
97.1% in the partition. The project's checks (``make own-checks``, scan shift,
reset and BIST on the final netlists, BIST on revision 2's, and flat timing,
clock insertion and slew, IR through both levels, IR maps and current density
for the supply ECO and revision 2) passed. Through both levels setup is
+0.089 ns on the base, the supply ECO and revision 2, hold +0.033 ns at the
fast corner, and the skew 0.655 ns (0.678 ns on revision 2).

``make release`` then ran ``signoff run --release`` on the same build:

.. code-block:: text

   SIGNOFF PASS evr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL evr_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL evr_top_eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults
   SIGNOFF FAIL evr_top_rev2 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The partition passes the release bars. The three top configurations fail on
the mutant bar of all modules alone, where a release counts the locked bench
only (23 of 30, survivors and reasons in ``tb/README.rst``, section Surviving
mutants); every other check, the control-logic mutants (16 of 20) included,
passes at the release bars.

The figures of the 127.5 MHz grade, idle power and the pictures are those of
build N2, whose layouts the clean run matched: ``make grade-timing`` gave setup
+0.208 ns in the partition and +0.385 ns at the top and after the supply ECO
and +0.379 ns on revision 2 at 7.843 ns, ``make grade-power`` 25.94 and
138.86 mW, and ``make idle-power`` 3.56 and 23.78 mW. ``runs/ir/before`` and
``runs/ir/after`` are N2's ``make ir-maps``, and ``doc/layout.png`` its ``make
readme-picture``. On build N2 the sign-offs of the top and of revision 2 first
failed and were run again: the top's, because the partition's GDS had been
streamed again after the partition's sign-off (``runs/repairs_1_7.rst``,
section Sign-off), and revision 2's on ``equiv`` and ``rtl``, because its
spare-cell logic did not yet load the held group flags with a read that the
core reset answers (fixed in ``a701829``).

A CI dry run of ``.ci/run`` from a fresh clone of ``a58829e`` with an empty
HOME passed (``make ci``, rc 0) in 57 minutes, beside the clean run above and
other runs, under a load of 14 to 20 on 15 cores.

Commit ``a184ed3`` then added the BIST port bench ``tb/bist_ports_tb.sv`` as an
extra bench of all four configurations. On build N2, ``signoff run --only
bench,mutants`` of the partition and of the top passed with the same mutant
figures (27 and 16 at the top, 29 and 17 in the partition, the same
survivors), and ``signoff run --only coverage`` of the supply ECO and of
revision 2 ran it and passed. No whole sign-off ran with it.

Release 1.6
-----------

A clean clone of commit ``4b8581b`` ran ``make signoff
SIGNOFF_OPTIONS=--record`` on 4 threads, beside other runs on 15 cores. It built
both levels, the supply ECO and revision 2 at 7.6 ns in about 20 minutes, and
the final DEFs equal byte for byte those of the build whose sign-off gave the
goals. The partition and the top passed; the supply ECO and revision 2 failed
on release 1.5's goals, and revision 2 also on equivalence, the gate-level
bench and its BIST check, where its spare flip-flop for the histogram's group
flag had taken a tie net as its reset.

.. code-block:: text

   SIGNOFF PASS evr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS evr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL evr_top_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record
   SIGNOFF FAIL evr_top_rev2 (not signed off): 26 passed; failed: gatesim, equiv, rtl, goals; open: slack; ...
           fail registers: 1 of 5722 registers' next states differ from the RTL: u_bist_ctrl.status_group_failed[4]

The clone was then brought to commit ``7a3053b`` and its successors, which
change the ECO goals (written by ``make eco-goals`` from this run's top and
``make rev2-goals`` from the goal build's supply ECO), revision 2's choice of a
reset net, the BIST check's fault case and documents, and no file of the base.
``make signoff`` was stopped during the supply ECO's current-density check, so
that revision 2 could be made again without two makes on its folder; the supply
ECO's sign-off, revision 2 with its sign-off, and the ECO checks were then run
on the same build with the same commands:

.. code-block:: text

   SIGNOFF PASS evr_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF OPEN evr_top_rev2 (not signed off): 29 passed; open: slack, goals; not applicable: rebuilt, faults, record
           fail setup/func/slow_1p08V_125C: -0.16934 ns (at least 0), u_regs/read_data_waiting$_DFFE_PN0P_/Q
                to u_partition0/ev1_ready; 2 of 14134 endpoints miss, by 0.2771 ns in all

The project's checks passed on the base and on the supply ECO except flat
timing and clock insertion: setup through both levels misses by 0.260 ns at
``scan_out[0]`` and the skew through both levels is 0.754 ns
(``runs/repairs.rst``, section Sign-off). Hold through both levels (+0.061 ns
fast), the merge path (setup +1.348 ns, hold +0.376 ns), insertion (2.616 ns), clock
slew, utilization and channels, TopMetal2 spacing, IR through both levels
(5.42 mV before the supply ECO, 4.57 mV after), current density (0.835 before
the supply ECO), the spares and their reach, scan shift, reset and BIST on the
final netlists and each check's faulty inputs passed. ``make test-bist-final``
first failed on its cut stop term, whose gate synthesis had moved, and passed
once ``cut_term.py`` looked a few gates back.

``make grade-timing`` timed the same layouts at 7.843 ns: setup +0.272 and hold
+0.089 ns in the partition, setup +0.239 and hold +0.097 ns at the top and
after the supply ECO, and +0.069 ns for revision 2, whose run fails only
because its pending row has nothing to cover at that period. ``make
grade-power`` gave 26.19 mW a partition and 139.34 mW for the top at that
period, and ``make idle-power`` 3.66 and 24.17 mW at 7.6 ns. These ran on the
goal build, whose DEFs equal the clean run's. ``signoff run --release`` passed the partition's release bars
(``SIGNOFF PASS evr_partition: 30 passed``) on the goal build. The top
configurations' release runs were not made in this release; at a release only
the locked bench counts for mutants, and it catches 24 of the top's 30, below
the bar of 85%.

Revision 2's BIST check on its final netlist passed (11,132 cycles), and so did
its IR through both levels and its current density (0.738); its flat timing
misses setup by 0.326 ns at a cassette register of partition 0 and its skew
through both levels is 0.764 ns. ``doc/layout.png`` is ``make readme-picture``
of the goal build, and ``runs/ir/before`` and ``runs/ir/after`` are the clean
run's ``make ir-maps``.

Release 1.5
-----------

A clean clone of commit ``1765076`` ran ``make signoff
SIGNOFF_OPTIONS=--record`` on 4 threads, beside other runs on 15 cores. It built
both levels, the supply ECO and revision 2 at 7.6 ns, and the final DEFs of
both levels and of the supply ECO equal byte for byte those of the build whose
sign-off gave the goals. Its sign-off of ``evr_top_eco`` was stopped by
mistake together with a run of the goal build, and was run again on the same
build with the same command (``SIGNOFF PASS``, 31 checks). Its first revision
2 failed equivalence on the held ``STATUS`` group flags, and the clone was
brought to commit ``7ee16bf`` (the spare-cell fix, a buffer reach for an
antenna, and revision 2's goals), which changes no file of the base. Revision 2
was then made again, signed off, and its project checks run.

.. code-block:: text

   SIGNOFF PASS evr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS evr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS evr_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF FAIL evr_top_rev2 (not signed off): 29 passed; failed: slack, goals; not applicable: rebuilt, faults, record
           fail setup/func/slow_1p08V_125C: -0.30768 ns (at least 0), u_time_order/g_half[1].u_node/
                u_output_buffer/head_valid$_DFFE_PN0P_/Q to u_time_order/u_root/u_output_buffer/tail_data[48]

The project's checks passed on the base and on the supply ECO: flat timing on
both extractions (setup +0.006 ns, hold +0.055 ns, merge path +1.282 and
+0.415 ns), insertion 2.706 ns and skew 0.697 ns through both levels, clock
slew, utilization and channels, TopMetal2 spacing, IR through both levels
(5.44 mV before the supply ECO, 4.68 mV after), current density (0.835 before the supply ECO, 0.738 after), the
spares and their reach, scan shift, reset and BIST on the final netlists, and
each check's faulty inputs. Revision 2's scan shift and BIST passed on its
final netlist, and its IR through both levels, current density (0.738) and
clock slew passed; its flat timing misses setup on the path above (-0.547 ns)
and its skew through both levels is 0.740 ns.

Once the partition's sign-off had passed, ``make release`` ran the release
bars on the same build:

.. code-block:: text

   SIGNOFF PASS evr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL evr_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL evr_top_eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

At a release only the design's own bench counts for mutants, and the locked
bench catches 24 of the top's 30 (26 with the second bench,
``tb/README.rst``). Revision 2's release run was made again after its rebuild
(``SIGNOFF FAIL evr_top_rev2: 29 passed; failed: mutants, slack, goals``, the
same setup miss and the same mutants as the other top configurations).

``make grade-timing`` timed the same layouts at 7.843 ns: setup +0.176 and
hold +0.080 ns in the partition, setup +0.218 and hold +0.111 ns at the top and
after the supply ECO, and revision 2 misses setup by 0.065 ns on the same
path. ``make grade-power`` gave 26.02 mW a partition and 138.20 mW for the top
at that period, and ``make idle-power`` 3.69 and 23.90 mW at 7.6 ns. ``make
handoff`` collected the views of both levels and both revisions, and
``doc/layout.png`` is this build's ``make readme-picture``. The IR maps in
``runs/ir/before`` and ``runs/ir/after`` are its ``make ir-maps``.

Release 1.4
-----------

A clean clone of commit ``db24b3e`` ran ``make signoff
SIGNOFF_OPTIONS=--record`` on 4 threads. It built both levels, the supply
ECO and revision 2 at 7.6 ns, and their final DEFs equal byte for byte those of
the build whose sign-off gave the ECO goals. It then ran the whole sign-off
of the four configurations and every project check in 101 minutes, and
passed:

.. code-block:: text

   SIGNOFF PASS evr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS evr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS evr_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS evr_top_rev2: 31 passed; not applicable: rebuilt, faults, record

Once the partition's sign-off had passed, ``make release`` ran
``signoff run --release`` on the four configurations of the same build, beside
the rest of ``make signoff``, in 69 minutes:

.. code-block:: text

   SIGNOFF PASS evr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS evr_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS evr_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS evr_top_rev2: 32 passed; not applicable: rebuilt, faults

``make grade-timing`` timed the same layouts at 7.843 ns (127.5 MHz), and
``make handoff`` collected 50 files of both levels and both revisions, with
the constraints of both grades (``runs/speed_grade.rst``, ``doc/integration.rst``).
Two runs of sign-off's ``drc`` with the kit's extra rules read the final GDS of
the partition and of the top after the supply ECO of this build and found no
marker (``runs/extra_rules.rst``).

The IR maps in ``runs/ir/before`` and ``runs/ir/after`` are those of this
build's ``make ir-maps`` before and after the supply ECO, and ``doc/layout.png``
is its ``make readme-picture``. Both ran beside each other and beside the two
extra-rule DRC runs and the
grade timing on 15 cores, so their times are longer than alone. The figures
of the four configurations and of the project's checks are in
``runs/speed_grade.rst``, section Sign-off at 131.6 MHz, and the README.

Release 1.3
-----------

Second run (build D), the run that the README cites
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit ``d71f9c7`` built both levels, the supply ECO and
revision 2 with ``make final views merge-path check-floorplan equivalence eco
rev2`` on 4 threads in 10 minutes. The ECO goals had been renewed from the
sign-off of an earlier build of the same commit, whose four final DEFs the
clean build matched byte for byte; commit ``9aef287`` carries them and
changes nothing else, and was checked out in the clone before the sign-off.
``make signoff SIGNOFF_OPTIONS=--record`` then found the layouts up to date,
ran the whole sign-off of the four configurations and every project check in
70 minutes, and passed. ``make release`` then ran ``signoff run --release``
on the four configurations of that build in 50 minutes:

.. code-block:: text

   SIGNOFF PASS evr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS evr_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS evr_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS evr_top_rev2: 32 passed; not applicable: rebuilt, faults

The figures of the four configurations and of the project's checks are in
``runs/metal_eco.rst``, section Sign-off of the release (build D).

First run (build C)
~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_OPTIONS=--record`` rebuilt both levels, the top's
supply ECO and revision 2 from a clean checkout of commit ``02ad09c`` on 4
threads in 65 minutes, and passed the whole sign-off of the four
configurations. The target failed on the project's clock insertion check
(skew through both levels 0.705 ns against 0.7 ns, README section Open) and
on two of revision 2's own checks, which read the base's constraints and
views until commit ``a25ebbf`` and passed on the same build after it.
``make release`` then ran ``signoff run --release`` on the four
configurations of that build in 52 minutes. Every release bar passed:

.. code-block:: text

   SIGNOFF PASS evr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS evr_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS evr_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS evr_top_rev2: 32 passed; not applicable: rebuilt, faults

The goals of the two ECOs came from the sign-off of an earlier build with the
same flow scripts, by ``make eco-goals`` and ``make rev2-goals``. The
release's own runs read the same start figures (the top's slow setup slack
+0.264098 ns, the supply ECO's peak drop 3.951 mV), as the flow repeats
exactly at 4 threads. The figures of the four
configurations are in ``runs/metal_eco.rst``, section Sign-off of the first
release run (build C).

Release 1.2
-----------

``make signoff SIGNOFF_OPTIONS=--record`` rebuilt both levels and the top's
supply ECO from a clean checkout of commit ``f8ef98b`` on 4 threads in 39
minutes, and passed the whole sign-off of the three configurations and every
project check. ``make release`` then ran ``signoff run --release`` on the
three configurations of that build. Every release bar passed:

.. code-block:: text

   SIGNOFF PASS evr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS evr_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS evr_top_eco: 32 passed; not applicable: rebuilt, faults

An earlier clean run of commit ``bd42600`` rebuilt identical final DEFs and
passed the partition and the top, and failed only the ECO's goals, which
still held release 1.1's start figures. ``make eco-goals`` renewed them from
that run's sign-off of the top, and commit ``f8ef98b`` carries them.

================================  ==============  ==============  ==============
Figure                            evr_partition   evr_top         evr_top_eco
================================  ==============  ==============  ==============
Die (um2)                         1,000,188       6,989,617       6,989,617
Setup, worst (ns)                 +0.272          +0.297          +0.297
Hold, worst (ns)                  +0.058          +0.109          +0.109
Power at the workload (mW)        27.6            163.9           163.9
IR, worse rail (mV)               0.503           4.97            4.37
================================  ==============  ==============  ==============

Release 1.1
-----------

``make signoff SIGNOFF_OPTIONS=--record`` rebuilt both levels and the top's
supply ECO from a clean checkout of commit ``da9187a`` on 4 threads in 44
minutes, and passed the whole sign-off of the three configurations and every
project check. ``make release`` then ran ``signoff run --release`` on the
three configurations of that build. Every release bar passed:

.. code-block:: text

   SIGNOFF PASS evr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS evr_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS evr_top_eco: 32 passed; not applicable: rebuilt, faults

The row ``utilization_at_freeze`` of ``signoff/pending`` is a project row,
which no check of sign-off reads, and the release bars passed with it. An
earlier clean run of commit ``56597b6`` rebuilt identical final DEFs and
passed the partition and the top, and failed only the ECO's IR goal, whose
start figure had been taken from a run of the IR check alone (4.535 mV,
against 6.146 mV in the whole run).

================================  ==============  ==============  ==============
Figure                            evr_partition   evr_top         evr_top_eco
================================  ==============  ==============  ==============
Die (um2)                         1,000,188       6,989,617       6,989,617
Setup, worst (ns)                 +0.248          +0.209          +0.209
Hold, worst (ns)                  +0.063          +0.079          +0.079
Power at the workload (mW)        27.6            163.6           163.6
IR, worse rail (mV)               0.856           6.15            5.66
================================  ==============  ==============  ==============

Release 1.0
-----------

``make signoff SIGNOFF_OPTIONS=--record`` rebuilt both levels and the top's
supply ECO from a clean checkout of commit ``3bf02de`` on 4 threads in 40
minutes, and ``signoff run --release`` then ran on the three configurations
of that build. Every release bar passed:

.. code-block:: text

   SIGNOFF PASS evr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS evr_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS evr_top_eco: 32 passed; not applicable: rebuilt, faults

In the same build the whole sign-off of the three configurations passed, and
so did every project check but ``test-scan-shift``, whose faulty copy of the
partition's netlist broke an escaped net name:

.. code-block:: text

   re.error: bad escape \u at position 5
   make[1]: *** [scripts/simulation_checks.mk:97: test-scan-shift] Error 1

The script now takes the new connection literally and ends an escaped name
with its space. Run again in that build, the test found the skipped register
and the swapped partition inputs. ``make signoff`` from a clean checkout of
commit ``cf15ff7``, which holds that fix and the recorded figures, rebuilt
identical final DEFs and passed the whole sign-off of the partition (30
checks, record included) and of the top (31 checks). It stopped in the ECO's
sign-off, whose power and IR checks could not compile the workload when the
machine's disk ran full:

.. code-block:: text

   ERROR power        0 of 1 items passed, 176 s
   OSError: [Errno 28] No space left on device

That run's ECO configuration and its project checks were therefore not
repeated.

================================  ==============  ==============  ==============
Figure                            evr_partition   evr_top         evr_top_eco
================================  ==============  ==============  ==============
Die (um2)                         996,786         6,975,440       6,975,440
Setup, worst (ns)                 +0.116          +0.224          +0.224
Hold, worst (ns)                  +0.061          +0.059          +0.059
Power at the workload (mW)        34.6            192.0           192.0
IR, worse rail (mV)               0.769           6.73            5.62
================================  ==============  ==============  ==============

The DRC of the top runs without the kit's extra rules, as
``signoff/evr_top.toml`` sets for a die of this size, and the release bars
take the same deck.
