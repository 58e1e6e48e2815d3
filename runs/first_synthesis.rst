First synthesis
===============

The first synthesis of both levels, at the slow corner with the functional
constraints, gave these counts (``make counts``). The partition was
synthesized alone and the top with the partition as a black box.

=======================================  =======  =========  ==============
Netlist                                  Cells    Registers  Worst slack
=======================================  =======  =========  ==============
Partition, ``SLOTS`` = 8, first RTL      40,530   5,662      -4.45 ns
Partition, ``SLOTS`` = 4, first RTL      29,793   4,318      -1.74 ns
Partition, ``SLOTS`` = 4, restructured   30,901   4,757      -0.43 ns
Partition, ``SLOTS`` = 2, restructured   24,977   4,009      -0.40 ns
Top, eight mappers                       82,405   11,173     -4.98 ns
Top, one mapper after the time order     27,094   5,606      -2.01 ns
=======================================  =======  =========  ==============

The worst slack is the path report before placement, with ideal clocks and no
repair. The top's figure at the last row comes from stale partition views and
is not a design figure.

Cause and fix
-------------

The top came to 82,405 cells against the 46,000 of its limit. Each mapper's
two Barrett dividers took about 7,600 cells, and eight of them took 64,000.
Because only one record a cycle leaves the time order, the mappers were
replaced by one mapper after it, and the time order now carries cluster
records tagged with their cassette. The top fell to 27,094 cells, and every
bench run passed unchanged.

The plan sizes the partition at about 26,000 cells. ``SLOTS`` = 2 gives
24,977 and ``SLOTS`` = 4 gives 30,901, so ``SLOTS`` is set to 2. The cassette
engine dominates the partition (11,675 cells and 1,719 registers each at
``SLOTS`` = 2), most of it in the six store entries.

=============  =======  ==========  ========
Unit           Cells    Registers   Area um2
=============  =======  ==========  ========
u_cassette0    11,675   1,719       180,381
u_cassette1    11,639   1,719       179,997
u_hit_buffer0  654      247         165,651
u_hit_buffer1  656      247         165,775
u_mbist        298      28          3,996
=============  =======  ==========  ========

The area of each hit buffer includes its 0.150 mm2 SRAM.

What stays open
---------------

At 62% utilization with macros, the placed partition needs about 1.27 mm2 and
the die about 9.2 mm2, over the 7 mm2 allotment. The cluster store registers
and the top's histogram memories set this, and ``SLOTS`` is already at the
bottom of its accepted range.
