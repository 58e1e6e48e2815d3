Top placement
=============

Runs 2, 5 and 7 of the table placed ``evr_top`` with the four partitions as
macros.

Size and timing (runs 2 and 5)
------------------------------

Run 2 had eight mappers, 92,813 cells and a 4,083 x 2,495 um die, and missed
the clock by 5.1 ns on paths into the partitions' ``stop``, ``phase`` and
configuration inputs, which then ran deep into the partition without a
register. With one mapper after the time order,
``SLOTS`` = 2 and buffered partition ports, run 5 came to 34,791 cells on a
4,192 x 2,204 um die with a worst slack of -0.384 ns. The first power grid of
run 5 stopped because a channel strap found no room beside the memory grid's
straps, which reach into the memory halo. The channel straps now stop three
halos short of the memories and narrow where a core strap takes part of the
channel.

Congestion (run 7)
------------------

Run 5's trial global route overflowed by 96,215 tracks on 19,223 edges. The
congestion map and the picture gave three causes, fixed in this order and
judged at the trial route each time.

1. ``buffer_ports`` put a buffer on each of the 528 hit ports. With no rows
   between the die edge and the partitions, these buffers were placed above
   the partitions, and their wires ran up the 40 um channels and back. About
   60% of the overflow came from them. The hit nets are now marked
   don't-touch before ``buffer_ports``, so each hit port is wired straight to
   its partition pin.
2. Only 40 um of rows lay between the partitions' halos and the lower memory
   row, where about 1,000 pins of each partition must escape. A south band of
   200 um still overflowed by 4,499 tracks, and 250 um did not.
3. About 300 link wires at each boundary crossed in the south band, because
   the two ends of a partition had unrelated pin orders. Mirrored link pins in
   the partition took the overflow from 1,669 to 112 tracks.

The update band between the memory rows was then narrowed from 150 to 110 um
to recover height, at a cost of about 180 tracks.

======================  ===========  ===========
Figure                  Run 5        Run 7
======================  ===========  ===========
Congested edges         19,223       200
Overflow (tracks)       96,215       290
Worst setup slack       -0.384 ns    -0.121 ns
TNS                     -4.276 ns    -0.192 ns
Die                     4,192 x      4,192 x
                        2,204 um     2,332 um
======================  ===========  ===========

The remaining overflow sits in the south band at the second and third
channels. The die grew by 0.54 mm2 to 9.78 mm2, further over the allotment.
Not checked yet: IR drop, hold (ideal clocks), and detailed routing.
