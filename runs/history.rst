History
=======

Releases
--------

Each release is declared at the commit that brings its README, with the
figures of one clean ``make signoff SIGNOFF_OPTIONS=--record`` run. A checkout
of the declaring commit builds that release. The runs and the release bars of
each are in ``runs/release.rst``.

=======  ==============  ====================  =========  =============================================
Release  Declared at     Figures from          Grade      Change
=======  ==============  ====================  =========  =============================================
1.0      ``6818244``     ``3bf02de``           127.5 MHz  both levels and the top's supply ECO
1.1      ``d9ad6e1``     ``da9187a``           127.5 MHz  area recovered after the RTL freeze, the
                                                          tallest partition outline that the 7 mm2
                                                          allotment allows
1.2      ``6dfa3f2``     ``f8ef98b``           127.5 MHz  the power virus's hot spots cleared at both
                                                          levels (``runs/ir_eco.rst``)
1.3      ``82390c6``     ``d71f9c7``, with     127.5 MHz  spare cells at both levels, metal-programmable
                         the ECO goals of                 revision cells, revision 2 of the top in metal
                         ``9aef287``                      alone (``runs/metal_eco.rst``)
1.4      ``bad19ba``     ``db24b3e``           131.6 MHz  the faster grade, with the 127.5 MHz grade
                                                          timed on the same layouts
1.5      ``df4d7a4``     ``1765076``, with     131.6 MHz  clock gating at both levels: virus power
                         revision 2 of                    -15.6%, idle power -70.2%
                         ``7ee16bf``                      (``runs/power_recovery.rst``)
1.6      the README's    ``4b8581b``, with     131.6 MHz  five repairs in a new layout: the cassette
         commit          the ECO goals and                merge, the time order's join, the reset
                         revision 2 of                    crossings, the BIST check, and Metal5 in
                         ``7a3053b``                      the partition grid (``runs/repairs.rst``)
=======  ==============  ====================  =========  =============================================

Release 1.3 was first declared at ``099719d`` with the skew through both levels
and the spread of the partition clock pins missed. A stage after detailed
routing now balances the partition clock pins on the extracted wires, and
revision 2 leaves the clock nets in place, so both targets hold
(``runs/metal_eco.rst``, section Clock balance after routing (build D)). The same
release began to judge current density at the block's 125 C corner.

Release 1.4
-----------

Release 1.4 is a faster speed grade of the same block, with the same function,
outline, supply taps, port order and test access. The core clock runs at
7.6 ns (131.6 MHz) against 127.5 MHz before. The 127.5 MHz grade is timed on the
same layouts (``make grade-timing``), so both grades come from one base. The
RTL is unchanged, and the testbench is the locked one of release 1.3
(``signoff lock``).

The 140 MHz (7.143 ns) that was asked for is missed. The kit's memories take
6.8 to 7.0 ns from clock to read data with the derate, and each read goes
straight into a register. After the clock tree the trial read -0.371 ns in the
partition and -0.326 ns at the top, all on these read paths. Such a path meets
one cycle only if the memory is clocked ahead of its read registers, and the
lead that 140 MHz needs takes the skew through both levels past its 0.7 ns
target. Three attempts at that lead gave 0.85 to 0.95 ns of skew
(``runs/speed_grade.rst``, section Attempts at 140 MHz). A read in two cycles
would meet the period, but would change the histogram's update rate, which the
specification fixes at one update per cycle.

A build at 7.5 ns (133.3 MHz) passed sign-off's timing once. Each of five more
builds at 7.5 ns missed a memory read or the skew target, by up to 0.2 ns, or
kept 0.013 ns or less of hold or skew, so that grade is not claimed. The
fastest grade at which every configuration passes is 131.6 MHz
(``runs/speed_grade.rst``, section Closure at 7.5 ns).

The spare flip-flops of ``core_clk`` are now scan flops on the chains, so a fix
that uses them keeps scan (the Plan, section Spare cells and revisions).
Revision 2 uses 10 of them, and they stay on their chains. The spare
flip-flops of ``jtag_tck`` are not scan cells, because no chain runs on that
clock, so scan neither controls nor observes the 10 that revision 2 uses for
its group flag synchronizers. The scan-enable buffers and chain links that the
spare stage adds after placement get no repair of their own before the clock
tree's. Sign-off's electrical check passes on them.

Revision 2 was made again on the new base with no change to its patch. It uses
197 spares, one of them a buffer that gives the TAP's full reset tree room,
moves 4 revision bits and reroutes 1,519 nets (``runs/metal_eco.rst``, section
Revision 2 on the 131.6 MHz base).

The final-netlist BIST check now judges the hit ports of a running poll only
once the next poll still reads the test running, because the status reaches the
TAP about 100 core cycles after the core. At 7.6 ns the last poll that read the
test running came after the ports were released, and the check failed on a
design that behaves as specified. No faulty input has been run against this
part of the check.

The kit's extra DRC rules ran on the final GDS of the partition and of the top
after the supply ECO and found no marker (``runs/extra_rules.rst``). The top's
whole sign-off still runs its DRC without them (``signoff/evr_top.toml``),
because they take 35 to 55 minutes more. Revision 2's final GDS differs from the
supply ECO's in wires and vias only and has not been run with them.

Figures below release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Some figures of release 1.4 are lower than those of release 1.3, each from the
shorter period or from the power that the faster clock draws. Every one of them
meets its target.

==========================================  ===========  ===========  ==============
Figure                                      Release 1.3  Release 1.4  Cause
==========================================  ===========  ===========  ==============
Setup at sign-off, partition (ns)           +0.193       +0.175       shorter period
Setup at sign-off, top (ns)                 +0.275       +0.167       shorter period
Flat setup (ns)                             +0.247       +0.092       shorter period
Flat setup, revision 2 (ns)                 +0.173       +0.055       shorter period
Hold at sign-off, partition (ns)            +0.080       +0.049       shorter period
Flat hold (ns)                              +0.054       +0.048       shorter period
Skew through both levels (ns)               0.652        0.672        shorter period
Skew through both levels, revision 2 (ns)   0.659        0.684        shorter period
Merge path hold (ns)                        +0.312       +0.301       shorter period
IR through both levels, after the ECO (mV)  4.46         5.20         higher power
IR through both levels, before it (mV)      5.86         6.08         higher power
Partition's own drop (mV)                   0.510        0.598        higher power
Current density after the supply ECO        0.708        0.832        higher power
==========================================  ===========  ===========  ==============

The flat setup is set by the output ``scan_out[0]``, whose budget is half the
period. The hold of the partition and the flat hold are both set at a data
input of a hit buffer memory, the flat one in ``u_partition1``. The skew rose
because the histogram memories lead their read registers further at the
shorter period. The power at the workload rose from 27.9 to 28.6 mW in the
partition and from 165.1 to 169.0 mW at the top.

The drop of each level in release 1.3 was 3.95 / 3.90 mV (``VDD`` / ``VSS``) at
the top after the supply ECO, 4.72 / 4.84 mV before it and 0.510 / 0.491 mV in
the partition. Release 1.4 reads 3.96 / 4.57, 4.76 / 5.00 and 0.598 / 0.490 mV.

RTL since the freeze
--------------------

The RTL was frozen at ``a9f09a5``. It changed in ``ea25fd6`` to close D25 of the
design review, and in ``afd014d``, ``997940f``, ``e7fbefb`` and ``5bb6044`` to
recover area, with nothing changed at any port or register
(``runs/area_recovery.rst``). Commit ``d43e067`` took the revision constants
from metal-programmable tie cells, with the values of release 1.2. Releases 1.3
and 1.4 change no other RTL.

Utilization at RTL freeze
-------------------------

Utilization at RTL freeze has missed the specification's 62% since release 1.1.
At the freeze of the 131.6 MHz grade each of the four partitions holds
0.349 mm2 of logic and 0.300 mm2 of memory, and the top 0.460 mm2 of logic and
1.205 mm2 of memory, 4.264 mm2 in all. The core inside the die's margins is
3,720.0 x 1,818.18 um (6.764 mm2), so they fill 63.0% of it, and 62% would
need 0.070 mm2 less. Three attempts took 4.8% off the frozen 4.480 mm2
(``runs/area_recovery.rst``). The spare cells count after routing, not at
freeze. The row ``utilization_at_freeze`` of ``signoff/pending`` holds the
figure.

After routing, spares included, the partition fills 72.9% of its free core
(81.3% with its memories) and the top 42.6% (86.8% with the partitions and
memories).

Flat timing
-----------

The flat check times both levels together twice, on the flow's extracted wires
and on sign-off's, and the README gives the worse reading of each figure.
Sign-off's extraction counts the cut resistance that the flow's leaves out, and
the flow's timing reads the kit's standard-cell library with its
pin-capacitance ranges (``runs/partition_timing_gap.rst``).

Current density
---------------

The kit states its DC current limits for 105 C and gives no temperature
dependence. The check derates them to the block's 125 C corner by Black's
equation with 0.9 eV and an exponent of 2, a factor of 0.4997. These are
generic values, and ``scripts/current_density_limits.toml`` states them as
such. With an exponent of 1 the top before the supply ECO would exceed the
limit on TopMetal1.

BIST on revision 2
------------------

The held-bit tests of every BIST group of revision 2 run in the project's own
runs: the patched ``bist`` run with the watchers, and the final-netlist BIST
check on the ECO netlist through ``MBIST_STATUS``. There a held bit in one
memory of each group set that group's flag alone. Sign-off's bench of revision
2 has no watchers, so there it checks the new revision numbers, the 8-bit
``MBIST_STATUS`` and clear flags after a passing test. The ``STATUS`` path of
the flags on the netlist rests on the equivalence proof.

BIST gaps
---------

A BIST engine compares only the reads that it requests, and nothing checks that
it requested any. A stuck-low ``bist_mem_enable`` or ``bist_read`` in an engine
leaves its memories untested with ``MBIST_STATUS`` 010, in silicon as in
simulation. In the partition's netlist the same holds for the branch of
``bist_mem_enable`` that drives hit buffer 0, which also qualifies the compare.
A count of compared words, required to reach 2,560 for each port when the test
ends, would close it. A memory that alone misses its test accesses would fail
in silicon, because its held output cannot match both backgrounds of March C-.
The simulation passed it only while the kit's model left that output unknown.
The watchers of ``bist_march`` and of the final-netlist check fail on both
cases (``tb/README.rst``, section Gaps of these checks).

Sign-off's mutant check misses top 102 and partition 96 and 97, which end a
March test early. Sign-off's bench may not reach inside the design, so it
cannot hold a memory bit. The project's run ``bist_march`` and the
final-netlist BIST check catch the same engine faults (``tb/README.rst``,
section Surviving mutants). The bench is locked, so no test was added.
