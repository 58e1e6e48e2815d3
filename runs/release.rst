Releases
========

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
