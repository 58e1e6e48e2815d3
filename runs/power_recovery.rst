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
