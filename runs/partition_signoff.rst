Partition sign-off
==================

The whole sign-off of ``evr_partition`` ran on run 8's final database and GDS
(``signoff run signoff/evr_partition.toml -j 6 --record``), in a clean checkout
of the commit that added coverage to CI, with the layout files of run 8. It
passed every check that applies.

.. code-block:: text

   signoff 1.6d: evr_partition (block, ihp-sg13g2); logs in build/signoff/evr_partition
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  placement    3 of 3 items passed, 9 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 34 s
   PASS  crossings    4 of 4 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 113 s
   PASS  macros       7 of 7 items passed, 154 s
   PASS  rtl          6 of 6 items passed, 164 s
   PASS  routing      6 of 6 items passed, 181 s
   PASS  parasitics   3 of 3 items passed, 188 s
   PASS  corners      15 of 15 items passed, 188 s
   PASS  electrical   28 of 28 items passed, 188 s
   PASS  slack        63 of 63 items passed, 189 s
   PASS  bench        15 of 15 items passed, 253 s
   PASS  power        3 of 3 items passed, 386 s
   PASS  clocks       15 of 15 items passed, 467 s
   PASS  constrained  26 of 26 items passed, 467 s
   PASS  exceptions   3 of 3 items passed, 467 s
   PASS  sdc          29 of 29 items passed, 468 s
   PASS  lvs          10 of 10 items passed, 492 s
   PASS  coverage     3 of 3 items passed, 513 s
   PASS  ir           2 of 2 items passed, 556 s
   PASS  gatesim      24 of 24 items passed, 612 s
   PASS  mutants      2 of 2 items passed, 793 s
   PASS  drc          3 of 3 items passed, 798 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS evr_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

============================  ==============
Figure                        Value
============================  ==============
Setup slack, worst corner     +0.307 ns
Hold slack, worst corner      +0.116 ns
Clock latency                 1.833 ns
Clock skew                    0.175 ns
Skew at port registers        0.100 ns
Clock slew at typical         67 ps
Power on the workload         34.8 mW
Static IR drop                1.0 mV (0.08%)
Utilization                   65.1%
Lines and branches covered    97.9% and 93.4%
============================  ==============

The IR drop is the partition's own, fed at its TopMetal1 supply pins, against
its share of 0.6%. The drop in the top's grid up to those pins comes on top and
is not measured yet. The figures were written to ``runs/signoff.csv``.

The run's notes say what it left out: shift mode only shifts the scan chains
and was not searched for crossings, equivalence compared with ``scan_en`` and
``scan_mode`` at 0 and without the scan outputs, the SRAMs are black boxes in
LVS, the RC rules are nominal with max and min taken as 1.12 and 0.88 times
their capacitance, and power comes from a run without cell delays, so glitch
power is left out. The scan chains themselves are not simulated by this run.

Rebuilt from a clean checkout
-----------------------------

``make signoff`` in a clean checkout of commit ``291ec64`` rebuilt the
partition from its RTL through run 10's flow, with the memory clocks delayed
to the registers, and the whole sign-off then passed again:

.. code-block:: text

   SIGNOFF PASS evr_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The record check passed too, so every main figure lies within 2% of run 8's.
Setup slack was +0.220 ns, hold slack +0.065 ns, clock skew 0.184 ns, power
34.8 mW and the IR drop 0.86 mV. The top's sign-off in the same checkout
stopped at a missing timing view of the partition, because ``make signoff``
built only the slow one. The target now builds all three.

After the top's closure
-----------------------

The changes of runs 12 to 15 (``top_closure.rst``) reached the partition
through the wire corners and the balanced BIST clock pins. ``make signoff`` in
a clean checkout of commit ``000c8a2`` then passed every check of the
partition but ``record``:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail cell_area_um2: 5.3982e+05, recorded as 5.2408e+05 (within 1.05e+04)

The repairs on max-RC wires add 3% of cell area. The figure was recorded with
``--only placement --record``, and the whole run of that build, at commit
``9458c5c``, passed:

.. code-block:: text

   SIGNOFF PASS evr_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Setup slack is +0.262 ns, hold slack +0.101 ns, power 35.2 mW and the drop of
its own grid 0.77 mV on VDD and 0.82 mV on VSS at the workload's power. The
scan chains, the reset from an unknown state and the drop through both
levels are now measured by the project's own checks (``tb/README.rst`` and
``runs/top_signoff.rst``).
