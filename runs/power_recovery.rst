Power recovery
==============

Release 1.5 lowers the block's power at the 131.6 MHz grade without changing its
function, its grades or its footprint. Both figures are taken at the typical
corner with extracted parasitics on the final netlists, at 7.6 ns:

- virus power, sign-off's ``power_mw`` on the locked bench's ``workload`` run;
- idle power, sign-off's ``power`` check on the project's idle testbench
  (``make idle-power``), over 10,000 cycles after reset and configuration with
  every cassette enabled and no hit, event or AXI transfer.

No run of the locked bench holds such an idle stretch. A monitor bound into each
run on the RTL found at most 1,066 quiet cycles after the enable register was
written (``smoke``), so the idle figure comes from ``tb/idle_power_tb.sv``. The
top counts each partition at the partition's own figure of the same run.

The targets are a virus power at most 10% below release 1.4's 169.0 mW
(152.1 mW), with the partition's 28.6 mW not rising, and an idle power at least
40% below release 1.4's.

Where the power goes in release 1.4
-----------------------------------

The figures are sign-off's, from the clean run of ``db24b3e`` for the virus and
from ``make idle-power`` on the same layouts for idle. Unit figures come from
``power/instances.tsv`` through ``scripts/power_breakdown.py``. Synthesis leaves
most logic cells without a unit path, so the unit rows count registers, clock
gates and memories, and the unnamed logic and the clock tree have rows of their
own.

==========================  =========  =========  =========  =========
Figure (mW)                 Partition  Partition  Top        Top
                            virus      idle       virus      idle
==========================  =========  =========  =========  =========
Total (``power_mw``)        28.59      9.37       168.98     80.20
Internal                    24.51      7.48       45.99      36.25
Switching                   4.08       1.88       8.61       6.48
Leakage                     0.007      0.007      0.011      0.011
Clock                       4.02       3.19       10.93      10.93
Sequential                  8.26       5.71       30.31      30.79
Combinational               2.58       0.37       2.36       0.10
Macro                       13.74      0.09       125.39     38.38
==========================  =========  =========  =========  =========

The top's macro figure holds the four partitions (4 x 28.59 mW at the virus,
4 x 9.37 mW at idle) and its eight memories (11.02 and 0.91 mW). The top's own
cells draw 54.6 mW at the virus and 42.7 mW at idle.

=============================  =========  =======  =======
Top unit (mW)                  Registers  Virus    Idle
=============================  =========  =======  =======
Histogram banks (8)            1,760      9.73     9.96
Histogram memories (8)                    11.02    0.91
Clock tree                                10.92    10.92
Time order                     1,402      7.68     7.91
Register file ``u_regs``       1,274      7.12     7.19
Mapper                         701        4.00     3.96
Event output                   130        0.75     0.74
Logic without a unit path      1          2.37     0.11
Other units and spares         312        1.04     1.04
Sum                            5,580      54.61    42.73
=============================  =========  =======  =======

The register counts include the top's 60 spare flip-flops and the partition's 15.

=============================  =========  =======  =======
Partition unit (mW)            Registers  Virus    Idle
=============================  =========  =======  =======
Hit buffer memories (2)                   13.74    0.09
Hit buffers (2)                428        2.26     1.52
Cassettes (2)                  3,110      5.69     3.80
Clock tree                                3.80     3.04
Logic without a unit path      49         2.86     0.67
BIST engine and spares         43         0.25     0.24
Sum                            3,630      28.59    9.37
=============================  =========  =======  =======

Three lines of these tables ask for the changes of this release.

1. The top's registers draw the same power at idle as at the virus (30.8 and
   30.3 mW), and so does its clock tree (10.9 mW). None of the top's 5,520
   registers is behind a clock gate, so each one is clocked in every cycle and
   holds its value through a multiplexer. About 5.5 uW a register is clock
   power alone. This asks for clock gates at the top.
2. Each partition still draws 5.7 mW in its registers at idle, 1.5 mW of it in
   the hit buffers, whose input register follows the hit port and whose
   memory capture register loads in every cycle, and 3.8 mW in the cassettes'
   registers outside the existing gates. This asks for gates on the remaining
   groups of the partition.
3. The memories draw 13.7 mW a partition and 11.0 mW at the top at the virus,
   and 0.1 and 0.9 mW at idle. The activity of their enable pins gives their
   accesses (table below), which is exactly what the function needs, so no
   memory change is asked for.

Memory accesses
---------------

The accesses per cycle are the duty of each memory's enable pins in sign-off's
activity of the virus run, averaged over its 16,374 cycles. The hits arrive at
500 per 1,000 cycles a cassette in the measured window and the histogram takes
982 updates per 1,000 cycles.

===============================  ===========  ===========  ====================================
Memory                           Reads        Writes       Function's need
===============================  ===========  ===========  ====================================
Hit buffer (each)                0.434        0.434        one write and one read a hit
Histogram bank, port A           0.089-0.144  0            one read an update
Histogram bank, port B           0            0.120-0.175  one write an update, 512 for a clear
===============================  ===========  ===========  ====================================

A bank's writes exceed its reads by 0.031 a cycle, which is the clear of its 512
words at the start of the run. Port B of a bank never reads outside BIST, and
port A never writes. The memories are therefore not enabled beyond the
function's need. Their capture registers are, since they load in every cycle on
both ports, and they are gated with the rest of the registers.

Clock gating
------------

The gating plan is in the plan's section Clock gating, with its review in
``doc/design_review.rst`` (D27 to D35). It answers lines 1 and 2 above: every
register group of eight bits or more that holds under an enable, or whose
value is used only behind a valid bit, loads behind an ``evr_clock_gate``, at
both levels. Synthesis keeps 90 gates in the partition (64 in release 1.4) and
154 at the top (none), with 3,423 of 3,620 and 4,858 of 5,537 registers
behind them (``make counts``). The memories' own accesses were already at the
function's need (line 3), so only their capture registers were gated.

The layout runs of this release carry letters, since they are not in the
table of ``runs/README.rst``. Power is sign-off's where the run was signed
off, and otherwise ``make stage-power`` (the locked workload run on the stage
netlists, within 0.3% of sign-off on release 1.4's final layouts).

======  ===========================================  ============  ============  =========  =========
Run     Change                                       Partition     Top virus     Top WNS    Skew through
                                                     virus (mW)    (mW)          flow (ns)  both levels (ns)
======  ===========================================  ============  ============  =========  =========
1.4     release 1.4, routed                          28.593        168.98        +0.129     0.672
P1      gated RTL, flow of release 1.4               26.852        not measured  +0.076     0.728
P2      register file gates closed before the        26.852        not measured  +0.005     --
        slave's first edge (D35, first part)
P3      the slave's live flag reset at once (D35)    26.870        143.13        -0.199     --
X1      P3 with the top's slack kept through its     --            --            +0.035     0.717
        repairs
P4      X1, late gate branches sized after           26.852        142.63        +0.033     0.697
        routing, gated read registers to the
        median
P5      P4 with a skew margin of 0.06 ns             --            --            +0.022     0.702
======  ===========================================  ============  ============  =========  =========

P1 showed the two costs of the gates. The routed wires took the time order's
root buffer, behind a gate with three buffer levels under it, to 2.671 ns,
0.728 ns after the earliest memory, and the read registers of a hit buffer,
now behind their capture gates, clocked 0.21 ns ahead of their memory, which
took the partition's setup slack from +0.175 to +0.075 ns at sign-off. A
four-state run of the routed netlists also failed: the register file's gate
latched the AXI slave's unknown toggle before the slave's first clock edge
(D35), which P2 and P3 mend in the RTL. In P3 the top missed by 0.20 ns on the
event ready loop through the top, because the placement repair had given away
the slack beyond its target, so the top now keeps it (X1, +0.035 ns). P4 sizes
the buffers behind late gates on the routed wires and the buffer in front of
such a gate (``flow/clock_balance.tcl``), which brought the skew through both
levels to 0.697 ns. P5's larger margin sized ten more gates but the routing
after the sizing moved them back, so P4's settings stand. Runs X3 and X4, with
a larger memory read lead at the top (0.35 and 0.30 ns), came out equal to X1,
since the top's memories already lead their read registers without delay
buffers.

At the clock tree (``make stage-power STAGE=4_cts``) P4 gave 26.79 mW for the
partition and 141.66 mW for the top, against 28.64 and 168.73 mW for release
1.4 at the same stage. Routed and signed off, the virus power is 26.852 mW and
142.632 mW.

Downsizing
----------

The flow's repairs give the slack beyond their target to area and power
(``set_opt_config -spend_slack`` in the partition's placement hook), so the
cells are already downsized on paths with room. A further recovery pass on
release 1.4's partition at the clock tree (``repair_timing -recover_power
100``) took 5,764 um2 of cell area off but only 0.057 mW (28.644 to
28.587 mW, stage estimate), and the worst setup slack fell from +0.236 to
+0.140 ns, so it was not taken. At the top the spending was turned off for
timing (X1), which costs no measurable power: P4's top at 142.63 mW against
P3's 143.13 mW with spending.

Results
-------

Figures of the goal build of commit ``522519a`` (P4), sign-off's ``power``
check at the typical corner, against release 1.4 measured the same way.

==========================  =========  =========  =========  =========  =========  =========  =========  =========
Figure (mW)                 Partition  Partition  Partition  Partition  Top        Top        Top        Top
                            virus 1.4  virus 1.5  idle 1.4   idle 1.5   virus 1.4  virus 1.5  idle 1.4   idle 1.5
==========================  =========  =========  =========  =========  =========  =========  =========  =========
Total (``power_mw``)        28.59      26.85      9.37       3.69       168.98     142.63     80.20      23.90
Internal                    24.51      22.96      7.48       2.50       45.99      28.46      36.25      6.80
Switching                   4.08       3.89       1.88       1.18       8.61       6.75       6.48       2.33
Leakage                     0.007      0.007      0.007      0.007      0.011      0.011      0.011      0.011
Clock                       4.02       4.07       3.19       1.96       10.93      8.83       10.93      4.43
Sequential                  8.26       6.51       5.71       1.21       30.31      12.81      30.79      3.70
Combinational               2.58       2.54       0.37       0.42       2.36       2.57       0.10       0.10
Macro                       13.74      13.74      0.09       0.09       125.39     118.42     38.38      15.67
==========================  =========  =========  =========  =========  =========  =========  =========  =========

The virus power falls by 15.6% (target 10%, at most 152.1 mW) and the idle
power by 70.2% (target 40%). The partition's own figure falls from 28.59 to
26.85 mW. The top's own cells draw 35.2 mW at the virus (54.6 mW) and 9.1 mW
at idle (42.7 mW).

=============================  =======  =======  =======  =======
Top unit (mW)                  Virus    Virus    Idle     Idle
                               1.4      1.5      1.4      1.5
=============================  =======  =======  =======  =======
Histogram banks, registers     9.73     2.32     9.96     1.34
Histogram memories             11.02    11.01    0.91     0.91
Clock tree                     10.92    8.31     10.92    4.13
Time order                     7.68     4.99     7.91     1.70
Register file ``u_regs``       7.12     1.31     7.19     0.35
Mapper                         4.00     3.60     3.96     0.16
Event output                   0.75     0.69     0.74     0.02
=============================  =======  =======  =======  =======

=============================  =======  =======  =======  =======
Partition unit (mW)            Virus    Virus    Idle     Idle
                               1.4      1.5      1.4      1.5
=============================  =======  =======  =======  =======
Hit buffer memories (2)        13.74    13.74    0.09     0.09
Hit buffers (2), registers     2.26     1.90     1.52     0.17
Cassettes (2)                  5.69     4.76     3.80     0.99
Clock tree                     3.80     3.66     3.04     1.77
=============================  =======  =======  =======  =======

At the virus the pipelines that carry an event in nearly every cycle stay
open, so the mapper, the event output and the time order's buffers save
little. At idle the partition's clock tree up to its gates (1.77 mW) and the
time order's ungated horizon registers are most of what is left.

Timing
------

The figures of the clean run against release 1.4's, at the slow corner.

==============================  ===========  ===========
Figure (ns)                     Release 1.4  Release 1.5
==============================  ===========  ===========
Setup, ``evr_partition``        +0.175       +0.075
Setup, ``evr_top``              +0.167       +0.049
Setup through both levels       +0.092       +0.006
Hold, ``evr_partition`` (fast)  +0.049       +0.080
Hold, top (fast)                +0.112       +0.111
Insertion through both levels   2.413        2.706
Skew through both levels        0.672        0.697
==============================  ===========  ===========

Every level's worst setup is a memory read. In the partition the read
registers of a hit buffer now stand behind four capture gates, and the tree
clocks them 0.21 ns ahead of their memory, where release 1.4 clocked them in
the leaf clusters the memory's lead was measured against. The memory cannot
come earlier, since the hit buffers' memories are the earliest sinks through
both levels and the skew has 3 ps left. The step that delays gated read
registers towards the median (``flow/cts.tcl``) inserted no buffer in these
builds, since at the clock tree the registers stood within 0.1 ns of the median
or one more delay would have taken them past the latest register, and the
routed wires then took them earlier.
At the top the worst setup is a histogram bank's capture on port B (a BIST
read), 0.006 ns through both levels. The capture gates are kept, because they
save 2.7 mW at the top and 2.9 mW over the partitions at the virus and at idle
alike (a register clocked in every cycle draws about 5.3 uW).

Revision 2
----------

Revision 2 was made again by its script on the supply ECO of this release.
Its first build failed sign-off's equivalence check on the five held group
flags of ``STATUS``, because the register file's new requests now need the
AXI slave's live flag (D35) and the spare-cell logic left it out; the fix is a
NAND in place of the core-active inverter. The new spare assignment then left
an antenna violation on the buffered group flag of the histogram's engine that
metal bridges could not cure, and new nets are now buffered from 120 um (150
before), which cured it.

Revision 2 then misses setup at the slow corner by 0.308 ns, on the time
order's root merge (``u_time_order/g_half[1]`` head valid to the root's output
buffer). On the base that path meets by +0.12 ns in the flow's timing and
passes sign-off, but two single-drive ``a22oi_1`` cells drive 113 and 142 fF
with slews of 1.3 to 1.9 ns, and with revision 2's wires in place every stage
of the path is slower (the two cells by 0.13 and 0.18 ns). Revision 2 changes
only metal, so it cannot size them. Through both levels revision 2 misses by
0.547 ns, and its skew through both levels is 0.740 ns against the base's
0.697 ns, with its latest sink a gated output buffer register of the time
order at 2.741 ns. Two limits on the slew of the top's data
nets in the repair after routing were tried on the base: 0.9 ns (1,809 pins
over it) left the top at -0.005 ns, and 1.2 ns (564 pins) at +0.009 ns, both
below the +0.033 ns without a limit (flow timing), so the base keeps no limit.
The next step is to size those drivers in the base before routing, which moves
the whole top.
