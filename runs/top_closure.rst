Top closure after the first sign-off
====================================

Runs 12 to 15 answered the misses of the top's first whole sign-off
(``top_signoff.rst``). Each rebuilt both levels from synthesis to the final
database and GDS with ``make final views`` on 4 threads, in 4 to 6 minutes.
Figures are the flow's at the slow corner, hold at the fast corner in a
session of its own, and sign-off's where named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ns)
     - Hold (ns)
     - Skew (ns)
     - Sign-off timing
   * - 12
     - hit port buffers on rows under the partitions, wires repeated every
       millimetre
     - +0.097
     - +0.096
     - --
     - electrical and crossings pass; one histogram path -0.133 ns
   * - 13
     - setup margin 0.3 ns at the top
     - +0.103
     - +0.088
     - --
     - scan input into ``u_partition0`` -0.118 ns
   * - 14
     - corners on max and min RC wires
     - -0.001
     - +0.071
     - 0.978
     - slack passes
   * - 15
     - every memory clock pin balanced, channels on whole sites
     - +0.007
     - +0.086
     - 0.494
     - slack passes, setup +0.036 ns, hold +0.078 ns

Skew is the project's own figure through both levels at the slow corner
(``make clock-insertion``), the latest late arrival less the earliest early
arrival over every register and memory clock pin, the AXI divider register
aside (``doc/plan.rst``, section Clock plan).

Hit port buffers
----------------

The 528 hit ports had been wired straight to the partition pins, because
their buffers had landed beyond the partitions, and electrical failed on each
of them. The partitions now stand 34.02 um higher, over three rows that lie
below their 20 um keep-out, and each hit port's buffer is placed on the middle
row straight below the pin that it feeds. The die grew from 2,332.26 to
2,366.28 um in height. The trial route of run 12 overflowed by 489 tracks at
placement and the top still routed with no violation.

The same run repeats wires over 1 mm and keeps 10% under the slew and
capacitance limits. The histogram register that drove 302.5 fF and the output
``event_data[41]`` passed at sign-off from then on.

Wire corners
------------

Run 12 met setup by 0.097 ns in the flow and missed by 0.133 ns at sign-off
on a path from one histogram bank to another bank's memory enable. Run 13
gave the top 0.3 ns of setup margin, and a scan input that crosses the die
into ``u_partition0`` still passed in the flow by 0.207 ns and missed at
sign-off by 0.118 ns:

.. code-block:: text

   flow       0.189 pF  input585/X     0.546 ns   slack +0.207
   sign-off   0.209 pF  input585/X     0.539 ns   slack -0.118

The flow's timer with sign-off's SPEF gave -0.156 ns, so the difference lay in
the wires. Sign-off scales the extracted capacitance to 1.12 at the slow
corner and 0.88 at the fast one (the SPEF's ``*C_UNIT``), and the flow had
read nominal wires. Since run 14 each stage reads a copy of its SPEF with the
corner's unit, and the wire estimates before routing carry the same factors.
The flow then saw the top's routed setup at -0.432 ns before its repair, and
sign-off's setup came within 0.03 ns of the flow's.

Memory BIST clocks
------------------

The project's skew check read 0.978 ns on run 14. The late sinks were the
top's counters at 2.63 ns and the earliest a histogram memory's
``A_BIST_CLK`` at 1.65 ns. The delay step after the tree had moved only the
pins that the timer lists as register clocks, which leaves out the BIST clock
pins, and the tree had put some of them on other leaves. The step now takes
every clock pin of each memory, with the pins of the same memory on the same
net together. Run 15 gives 0.494 ns at the slow corner and 0.239 ns at the
fast one.

Not covered here
----------------

The whole sign-off of run 15 follows in ``top_signoff.rst``. The flow's
placement and global route still read up to 0.06 ns of setup misses on the
histogram memories' read paths, which the repair after routing clears.
