Partition placement
===================

Runs 1, 3, 4 and 6 of the table took ``evr_partition`` from its first netlist
to a placed layout that meets the clock and leaves little overflow in the trial
global route.

Timing (runs 1 and 3)
---------------------

Run 1 missed the clock by 3.9 ns. Its worst paths ran from the engine's word
time through the merge unit into the store entries' own fields, about 40 gate
levels, and from the link inputs into the store:

.. code-block:: text

   Endpoint u_cassette0/g_entry[11].u_entry/own_q[4]  slack -4.452 (synthesis)
   u_cassette1/record_data[71]  required 7.15  arrival 10.64  slack -3.49 (placement)

Placement ran electrical repair only, so weak cells drove long wires. The fix
had two parts. In the RTL, the partition now registers its slow inputs
(configuration, joining time, stop and phase) at its boundary, each entry keeps
the word's offset from its start in a register, the merge unit compares both
candidate choices in parallel, and the engine's selects come from registers.
The synthesis estimate went from -0.94 ns to met. In the flow, placement runs
``repair_timing`` after detailed placement and legalizes again. The link
inputs were budgeted at 2.0 ns after the clock (1.2 ns in the sending
partition and 0.8 ns across the channel), because the link decision is made in
the receiving partition and the top adds only wire.

==========================  ==========  ==========
Figure                      Run 1       Run 3
==========================  ==========  ==========
Worst setup slack           -3.918 ns   +0.210 ns
TNS                         -2,188 ns   0
Cells                       32,951      37,937
==========================  ==========  ==========

Size (run 4)
------------

Run 4 took ``SLOTS`` = 2 (``first_synthesis.rst``). The outline is sized for
the placed cell area at 62% utilization with the memories, and came to 980.6 x
1,326.8 um with 63.1% utilization. Setup slack was +0.348 ns.

Congestion (run 6)
------------------

Run 4's trial global route overflowed by 4,126 tracks on 2,630 gcell edges,
with the worst edge at 200%. The congestion map showed the worst edges in
columns under the TopMetal1 supply straps, where vertical gcells had a
capacity of 5 to 7 tracks against 17 elsewhere, because the via stack from
Metal1 to TopMetal1 was as wide as the strap. Limiting the rail via stacks to
two columns of cuts removed most of it. A placement density of 0.60 spread the
logic into the empty south centre between the memory strips, and the north pin
groups were spread three tracks apart. The ``hi`` link pins now sit at the
mirror positions of the ``lo`` pins that they meet in the neighbour, which
matters at the top.

==========================  ==========  ==========
Figure                      Run 4       Run 6
==========================  ==========  ==========
Congested edges             2,630       96
Overflow (tracks)           4,126       117
Worst edge usage            200%        112%
Worst setup slack           +0.348 ns   +0.222 ns
==========================  ==========  ==========

A trial with density 0.57 gave 107 tracks, within noise, and was not kept.
Not checked yet: IR drop after the narrower via stacks, hold (ideal clocks),
and detailed routing.
