Top sign-off, first whole run
=============================

The whole sign-off of ``evr_top`` ran in a clean checkout of commit ``291ec64``
after ``make signoff`` had rebuilt both levels and the partition had passed
(``partition_signoff.rst``), with the partition's three timing views built
by hand because that target then built only the slow one. It is not signed
off. These checks failed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         constant_output: s_axi_bresp, s_axi_rresp; unread_input: 15 AXI inputs
   FAIL  electrical   24 of 28 items passed
         capacitance: u_histogram/g_bank[7].u_bank/u_sram/a_read_data_reg[11]/Q 302.5 fF (at most 300)
         port_buffers: 528 ports meet logic with no buffer or pad between: hit0_data[0] ...
   FAIL  slack        65 of 69 items passed
         setup/func/slow: -0.246 ns, scan_in[1] to u_partition0/scan_in[1]; 7 of 13965 endpoints
         output_setup/func/slow: -0.058 ns, u_event_out/event_data[41] to event_data[41]
   FAIL  crossings    2 of 4 items passed
         14 crossings with no [[crossing]] entry (the three reset synchronizers, the BIST start
         and status synchronizers)
   FAIL  gatesim      20 of 24 items passed
         synthesized netlist from random start seed 3: smoke, bursts, wrap and slots miss events

Lock, design, size, placement, grid, antenna, bench, equiv, parasitics,
corners, macros, coverage, power, clocks, exceptions, constrained, sdc, IR,
routing, rtl, LVS and mutants passed. The DRC of the top had not finished when
this record was written, so it is not judged here, and neither are levels and
record.

Causes and next fixes
---------------------

- The two structure items follow the register map (every response is OKAY,
  whole-word access). They are now listed under ``[[allow]]`` in
  ``signoff/evr_top.toml`` with that reason, which this run predates.
- The 528 hit ports were left unbuffered on purpose, because their buffers
  landed over the partitions and caused most of the top's congestion
  (``top_placement.rst``). A buffer in the south margin, placed by script
  below each partition pin, would meet the rule without the detour.
- The scan input paths into the partitions miss setup in the functional mode
  with the half-period budget on scan ports. The ports carry no data outside
  the scan test, but they keep a budget, so they need buffering or a
  budget that the specification supports.
- ``event_data[41]`` misses its output budget by 58 ps and one histogram
  capture register drives 302.5 fF against 300 fF. Both fit an ECO on the
  routed database.
- The crossings need ``[[crossing]]`` entries for the reset synchronizers and
  for the TAP's BIST start and status synchronizers.
- The gate-level failure from random start seed 3 has not been diagnosed. The
  same runs pass on the RTL, from the three other starts and from all ones.

Second whole run
----------------

``make signoff`` in a clean checkout of commit ``000c8a2`` rebuilt both
levels with the fixes of runs 12 to 15 (``top_closure.rst``) and ran the whole
sign-off of each, then the project's own checks. The top passed 28 checks,
DRC (without the extra rules, 11 minutes) and LVS among them:

.. code-block:: text

   PASS  slack        69 of 69 items passed
   PASS  electrical   28 of 28 items passed
   PASS  crossings    7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row evr_top:drc: remove the row
   OPEN  levels       0 of 1 items passed
   OPEN  record       0 of 1 items passed
   figures: ... power_mw=195.23 period_ns=7.843 setup_slack_ns=0.035558 hold_slack_ns=0.077584 ...

The DRC failure is only the stale pending row. ``levels`` waited on the
partition, whose run failed ``record`` on a 3% rise in cell area, and the top
had no recorded figures yet. After the partition's area was recorded, the
same build at commit ``9458c5c`` gave SIGNOFF PASS for the partition, and the
top, run with ``--record``, passed 29 checks with ``levels``, while its
figures were written to ``runs/signoff.csv``.

Project checks on the same build
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``
     - setup +0.007 ns (slow) and hold +0.057 ns (fast) in func and mbist,
       shift +4.23 ns and +0.057 ns; merge paths at least +0.551 ns of setup
       and +0.326 ns of hold
   * - ``clock-insertion``
     - insertion 2.61 ns (slow) and 1.09 ns (fast); skew 0.494 ns and
       0.239 ns over 21,556 clock pins, AXI divider aside
   * - ``clock-slew``
     - no clock pin over its Liberty limit, at most 0.183 ns
   * - ``utilization``
     - partition 0.559 of the free core, top 0.286; channels 39.84 um
   * - ``topmetal2-spacing``
     - no space under 5 um beside a line 5 um wide or wider over 50 um
   * - ``ir-instances``
     - at most 12.44 mV (VSS, ``u_partition1``) and 9.73 mV (VDD) at 1.25
       times the workload's power, against 24 mV
   * - ``scan-shift``
     - 4 partition chains and all 20 top chains shifted with the layout's
       lengths and no unknown bit
   * - ``reset-check``
     - 15 control outputs and 20,604 registers known after reset at the
       top, 24 and 3,881 in the partition
   * - ``bist-final``
     - March C- started from the TAP passes on every memory in 10,938 cycles

The IR maps of both rails at both levels of that run were in ``runs/ir/``, drawn by
``scripts/ir_maps.py`` from this run's sign-off IR at 1.25 times the workload's
power. The new outline replaced them with the maps before and after the
power ECO in ``runs/ir/before`` and ``runs/ir/after`` (``ir_eco.rst``).

Signed off
----------

With the top's figures recorded and the testbench that catches four more
mutants, ``make signoff`` in a clean checkout of commit ``0144e35`` rebuilt
both levels in 28 minutes on 4 threads, and both passed:

.. code-block:: text

   PASS  slack        69 of 69 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed    (27 of 30, 17 of 20)
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS evr_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS evr_top: 31 passed; not applicable: frozen, rebuilt, faults

Every project check of the table above passed again with the same figures,
and each test target rejected its faulty case. The target exited 0.

The run's notes say what it left out. DRC ran without the kit's extra rules,
as a release does at this size, and without the density rules, since no fill
is drawn. The memories are black boxes in DRC and LVS, and the partitions are
timed at the top through their Liberty views. The project's flat timing
covers the paths through them.

The same target in a clean checkout of commit ``7120438``, with the enable
run's phase for a disabled neighbour (design review D26), passed again with
the same figures and both verdicts, in 27 minutes, and ``.ci/run`` from a
fresh clone with an empty home passed in 13.5 minutes.
