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
