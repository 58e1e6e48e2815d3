Repairs of release 1.6
======================

Release 1.6 mends five faults of release 1.5 in one new layout of both levels,
with the supply ECO and revision 2 made again on it: an offer taken while the
cluster engine fetches a merge source, the joining time of a cassette that is
enabled while others run, resets that reached the other clock domain's
handshakes without a synchronizer, the written reasons of the BIST crossings
with the BIST check's judgement, and the partition grid, which had no Metal5.

Repairs and their tests
-----------------------

Each test was run on release 1.5's RTL (commit ``cd4ab70``) and failed, and
passes on the repaired RTL.

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test, and its failure before the mend
   * - A merge source fetched in the cycle in which the neighbour's offer is
       taken is fetched again with the read pointed at the target, so the
       merge adds the target to itself and drops the source's hits
     - In the held cycle after such a fetch the read goes back to the
       source (``rtl/evr_cassette.v``). The condition uses two registers,
       so ``offer_taken``, which ends the merge path across partitions,
       gains no load.
     - Run ``offers`` of the top-level bench: seven shapes at every
       boundary, each lag from -16 to +16 cycles, twice. Before:
       ``BENCH FAIL``, for example an event of 3 hits where 4 were sent and
       a wire 31 hit counted twice, at ``SLOTS`` 2 and 10 and on revision 2.
   * - A cassette that joins can send an event after a later one that waited
       in a merge node's buffer, also when no output horizon is known
     - The joining time is the later of the output horizon and the latest
       start that the time order holds, each pair node's latest start in a
       register (``rtl/evr_time_order.v``); a cassette whose enable takes
       effect at the next edge holds its pair node one cycle early
     - Run ``join_order``, three shapes. Before: ``event order: start
       01000b54 after 01000f3c`` in each phase and ``DROP_LATE`` of cassette 3
       read 0 where 3 were due.
   * - ``rst_n`` alone cleared AXI-side registers and outputs at once, the
       AXI reset reached the register file's gates by logic, and the event
       word cleared asynchronously
     - Each domain takes the other's reset through a two-stage synchronizer
       on its own clock; the response and read data registers that cross
       have no reset; the event word and ``stop`` clear synchronously
     - ``make reset-crossings`` on the RTL. Before: ``RESET CROSSINGS FAIL:
       25 findings in evr_top``; ``make test-reset-crossings`` shows its three
       kinds of finding on a small faulty design.
   * - The BIST crossing reasons claimed a held start level and status bits
       read together, and the final-netlist BIST check required 010, which
       a capture that still shows running (011) would fail
     - Reasons as built in the three top configurations; the check judges
       bit 2 of the capture that first shows done
     - ``make test-bist-final``: a stuck bit gives ``BIST FAIL: bit 2
       (failed) is 1 in the capture that shows done``.
   * - The partition grid had TopMetal1 straps only
     - Metal5 straps on the memories' supply pins, joined to TopMetal1
       (``flow/settings_evr_partition.tcl``, section Power grid)
     - ``make check-floorplan``: 192 supply pin shapes of each memory under
       Metal5 straps. ``make test-check-floorplan`` removes the straps from a
       copy of the placed partition and requires ``MISS grid``, which is what
       release 1.5's grid gives.

The locked bench's ``bist`` run still requires 010 in the capture that first
shows done. Sign-off's lock holds that file, so it is not changed, and a
capture that falls between the running and done synchronizers would fail that
run on a correct design.

The partition grid on Metal5
----------------------------

Three grids were tried on release 1.5's netlist, each to a routed partition.

======  ================================================  ==========================================
Trial   Grid                                              Result
======  ================================================  ==========================================
G1      Metal5 straps along the rows over the whole core  refused by the grid generator (PDN-0179):
        (2 um, 45 um pitch), joined to TopMetal1          the straps run parallel to the rails, and
                                                          the rails' stacks to TopMetal1 stop at them
G2      Metal5 straps over the memories at their pins'    routed clean; slow setup +0.148 ns, fast
        11.24 um pitch, 0.36 um off the pin centres       hold +0.058 ns (flow); IR 0.561 mV (VDD)
G3      as G2, on each pin's centre, VSS first above the  routed clean; slow setup +0.151 ns, fast
        memory's middle; TopMetal1 joins the middle pins  hold +0.033 ns (flow); 384 via arrays, one
                                                          on each regular supply pin
======  ================================================  ==========================================

G3 is built. Over the logic the rails join TopMetal1 directly, as before.

Layout builds
-------------

B1 (repaired RTL without the cassette mend) stopped in the top's clock tree
stage: ``RSZ-3017 ... spare_flop_core_clk_14 is under dont_touch``. A spare
flip-flop that the chain placed behind a clock-gate enable register needed a
buffer on its scan input, which the tree stage inserts; the stage now frees
the spare for that buffer alone (``flow/cts.tcl``).

B2 is the first whole build of the repaired RTL. The partition met sign-off's
slack (63 of 63 items). The top missed setup at sign-off by 0.069 ns at two
endpoints, the histogram's ``hold`` register and the BIST engine's ``fail``
register:

.. code-block:: text

   2 ... 228.0892 1.1205 1.0070 7.3621 v remap9315/Y (sg13g2_nand2_2)
   3  44.0727 0.1898 0.7796 8.1417 v _43198_/X (sg13g2_or2_2)
   ...
                                       -0.0688   slack (VIOLATED)

Both paths gather a bit from each of the eight histogram banks across the
die, and a gate with no larger size drove a long net at over 1 ns of slew
(an ``a22oi_1`` drove 122 fF at 1.59 ns on the BIST path). The routed repair
stopped with ``RSZ-9933 ... further steps gained less than they cost``. On a
copy of B2's top, from the database before the routed repair:

======  ==================================================  ==============  ==============
Trial   Change                                              Flow, slow      Sign-off setup
======  ==================================================  ==============  ==============
A       ``area_per_period`` 100 and high effort              -0.153 ns       not run
B       a second setup repair, ``-few_cells``, sizing and    -0.153 ns       not run
        buffering only
C       a buffer at the driver of each net over 0.8 ns on    -0.160 ns       not run
        a late path, inside the repair (14 buffers); the
        repair's estimated wires hid the BIST net
D       the same as a stage of its own on the extracted      -0.150 ns       not run
        wires (11 buffers)
E       D and a second round at 0.6 ns (5 buffers)           -0.150 ns       +0.042 ns
======  ==================================================  ==============  ==============

The flow's figure for C to E is a scan output read with both corners loaded,
which mixes the corners' clock latencies; sign-off, one corner at a time,
meets it. E became the stage ``flow/route_eco.tcl``, run twice after the
routed repair, and B3, the release build, reproduces it. The flow's own
reading of B3 stays negative at the slow corner (-0.150 ns with both corners
loaded, -0.093 ns with the slow corner alone, on the BIST ``fail`` register),
so CI's route gate takes it from ``signoff/pending`` (``route_slack_evr_top``);
sign-off's extraction of the same layout gives +0.042 ns.

Revision 2
----------

Revision 2 was made again on the new supply ECO. Its logic script reads the
register file's synchronized live flag in place of the AXI slave's
``request_live``, and the held group flags, which have no reset, keep their
spares' ``RESET_B`` on the tie cells. It misses setup by 0.169 ns at two
endpoints, from the register file's ``read_data_waiting`` to partition 0's
``ev1_ready`` port. Revision 2 reads that register in its group-flag logic
through ``spare_buf_4_144``, a tap about 190 um from the driver, and the path, which the
supply ECO meets by +0.13 ns in the flow's timing, reads -0.30 ns there.
Release 1.5's miss on the time order's root merge is not among the misses.
The row stays in ``signoff/pending``.

Sign-off
--------

A clean clone of commit ``4b8581b`` ran ``make signoff
SIGNOFF_OPTIONS=--record`` on 4 threads (``runs/release.rst``, section
Release 1.6). Its final DEFs of both levels, the supply ECO and revision 2
equal byte for byte those of the build B3 that gave the goals. The partition
and the top passed sign-off. The supply ECO and revision 2 failed on the goals
of release 1.5, which were then written from this release's top and supply ECO
(``make eco-goals``, ``make rev2-goals``).

Two of the project's checks through both levels miss, on the base and on the
supply ECO alike:

.. code-block:: text

   MISS setup: func slow, worst -0.260 ns at scan_out[0], total -0.471 ns, worse on signoff (flow -0.127)
   MISS skew: slow, without the clock-making registers (20166): skew 0.754 ns, latest late arrival
        less earliest early arrival (0.522 ns on late arrivals alone), above 0.7 ns, worse on signoff (flow +0.752)

The setup miss is a scan output in the functional mode: partition 0's last
chain register in hit buffer 0 reaches its ``scan_out`` pin through a hold
delay cell (0.86 ns) and three buffers, 2.1 ns inside the partition, and the
top's ten inverters carry it across the die. The top's sign-off, which times
the partition by its views, meets the port. The skew runs from the
``older_data`` registers of histogram bank 6 behind their gate (2.616 ns late)
to the clock pins of histogram memory 3 (1.862 ns early). The clock balance
after routing sized the buffers behind that gate and in front of it and did
not bring the registers earlier (2.553 ns before and after in the flow's
reading). Release 1.5 kept +0.006 ns and 0.697 ns. Both misses stay in
``signoff/pending``; a mend needs a new layout of the partition's scan output
and of the histogram's clock branches, which this release does not make.

=============================  ===============  ===============
Figure                         Release 1.5      Release 1.6
=============================  ===============  ===============
Setup, partition               +0.075 ns        +0.107 ns
Setup, top and supply ECO      +0.049 ns        +0.042 ns
Hold, partition / top          +0.080 / +0.111  +0.089 / +0.097
Setup through both levels      +0.006 ns        -0.260 ns
Skew through both levels       0.697 ns         0.754 ns
IR of the partition            0.517 mV         0.503 mV
IR of the top / supply ECO     4.358 / 3.96 mV  4.502 / 4.101 mV
Virus power (supply ECO)       142.63 mW        143.81 mW
Partition power                26.85 mW         27.03 mW
=============================  ===============  ===============

Trial after release 1.6: scan outputs and skew through both levels
------------------------------------------------------------------

Commits ``3cc42ce`` and ``4b89682`` tried a new layout of both levels for the
two misses through both levels; commit ``7af0f34`` returns the flow to release
1.6's, so the tree builds release 1.6 and its figures above stand. The trial
ran in a development build of those commits on 4 threads, with sign-off's
whole runs of the partition and of the top, and the flat timing of the mode
func at the slow corner on the flow's extraction (``make
build/checks/flat/flow/func_slow.rpt``). The supply ECO and revision 2 were
built but not signed off.

Causes found:

- The scan output: partition 0's chain ends on ``in_data[24]`` of hit buffer 0,
  which also feeds its memory's ``A_DIN[24]``. The clock tree stage's hold
  repair turned the slew buffer that drove both loads into
  ``sg13g2_dlygate4sd3_1`` for the memory input's hold (library hold time
  about 1.0 ns at the slow corner), which put 0.86 ns on the scan output. The
  partition's scan outputs had half the period as budget, which left that
  path 1.055 ns of slack inside the partition; the top's wire from the west
  partition to the east scan ports takes about 1.2 ns.
- The skew: at the tree stage the top's registers arrived between 2.30 ns
  (median) and 2.38 ns late on estimated wires; routed and extracted they
  moved 0.08 ns later on average and up to 0.245 ns (histogram bank 6's
  ``older_data`` branch, 2.326 to 2.558 ns), while histogram memory 3 stayed
  at 1.806 ns early. Memory 3's read data had 0.272 ns of setup slack, and a
  delay buffer in front of its clock pins (0.09 to 0.26 ns) left it 0.17 to
  -0.01 ns, memory 7's 0.04 to -0.05 ns.

Changes tried:

=====  ========================================================  ================================================
Step   Change                                                    Result
=====  ========================================================  ================================================
T1     partition scan outputs: output delay of half the period   partition sign-off PASS (29), setup +0.161 ns,
       plus 1.5 ns for the top's wire                            hold +0.079 ns, 26.82 mW; ``scan_out[0]`` leaves
                                                                 at 2.96 ns inside the partition (3.80 before),
                                                                 no delay cell on it
T2     top, after routing: a late gate takes its clock from the  one gate moved (time order pair node 2), skew
       input net of the buffer in front of it (kept where its    0.694 ns on the flow's extraction (0.450 ns on
       latest register comes 0.05 ns earlier); the earliest      late arrivals alone); no memory buffer kept;
       memory takes a delay buffer while its read data keeps     flat setup -0.004 ns at memory 7's read data
       0.10 ns                                                   (flow); scan outputs no longer miss
T3     T1 and T2, top's whole sign-off                           FAIL on slack alone (29 passed): -0.010 ns from
                                                                 ``scan_in[6]`` to ``u_partition1/scan_in[2]``
                                                                 (a buffer and two inverters at 0.47 to 0.51 ns
                                                                 of slew), 5 endpoints
T4     second routed slow-net round at 0.45 ns (0.6 before)      the scan input passes; sign-off slack (``--only
                                                                 slack``) -0.004 ns at 4 read data registers of
                                                                 histogram memory 7 (0.000 ns in the flow)
T5     the tree stage's memory read lead 0.35 ns (0.25)          no change: the stage delayed no memory either way
T6     a memory short of read slack takes its clock one level    memory 7: read slack -0.004 to +0.053 ns, not
       nearer the root                                           kept, since it became the earliest sink
=====  ========================================================  ================================================

T1 mends the scan output's cause. The skew and memory 7's read data pull
against each other on this tree: a next layout needs the tree stage to see
the routed drift (a balance on global-route wires, or memory 7's read
registers moved later with it), which this trial did not reach. A CI dry run
of ``3cc42ce`` with an empty HOME passed (``make ci``, rc 0).
