Interface
=========

Salalah-EVR takes the 64-bit hit streams of eight multi-blade cassettes, groups
adjacent hits into neutron events, and sends the events time-ordered on one
64-bit stream. Every event that has an angle and a time-of-flight bin is also
counted in a 4096-bin histogram that you read over AXI4-Lite. This document
gives what you see at the ports and registers, fully enough to write a
reference model from. The plan (``plan.rst``) gives the structure behind it.

The block comes in two speed grades from one layout, with the core clock at
131.6 MHz (7.6 ns) or at 127.5 MHz (7.843 ns). All times are in core clock
ticks. A tick count is 32 bits and wraps. Every comparison of two times uses
the sign of their 32-bit difference, so "a is after b" means
``$signed(a - b) > 0``. This is correct while the compared times lie within
2^31 ticks of each other.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 131.6 MHz or 127.5 MHz by grade (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, low active
   * - ``hitC_data``, ``hitC_valid``, ``hitC_ready`` (C = 0 to 7)
     - in, in, out
     - 64, 1, 1
     - core
     - Hit stream of cassette C, valid/ready
   * - ``event_data``, ``event_valid``, ``event_ready``
     - out, out, in
     - 64, 1, 1
     - core
     - Event stream to the link block
   * - ``axi_clk``
     - out
     - 1
     -
     - Core clock divided by two (65.8 MHz, or 63.75 MHz at the 127.5 MHz grade), for the AXI master
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, low active
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 16, 1, 1
     - axi
     - Write address (byte address, bits 1:0 ignored)
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - axi
     - Write data
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - axi
     - Write response
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 16, 1, 1
     - axi
     - Read address
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - axi
     - Read data
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_trst_n``
     - in, in, in, out, in
     - 1 each
     - tck
     - IEEE 1149.1 test access port
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - Scan shift enable, scan mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - core
     - Scan chains (four in each partition, four in the top)

A transfer on a valid/ready port happens at a rising ``core_clk`` edge where
both are high. Once valid is high, data stays stable and valid stays high
until the transfer. Ready may change at any time.

Hit word
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``time``
     - Timestamp in ticks
   * - 36:32
     - ``channel``
     - Wire 0 to 31, or the low five bits of a strip
   * - 37
     - ``channel_high``
     - Strip channel bit 5 (strips 0 to 63); ignored for wires
   * - 39:38
     - ``kind``
     - 0 wire, 1 strip, 2 time marker, 3 pulse
   * - 51:40
     - ``amplitude``
     - Carried by the front-end, not used
   * - 63:52
     - reserved
     - Ignored

The words of one cassette arrive in time order (each ``time`` is not before
the previous one) while the cassette is enabled. While it is disabled, its
front-end may restart its times at any value, lower ones too, and the cassette
joins anew when it is enabled again (section Time order). A time marker or a
pulse word carries only its time, and its other fields are ignored. A pulse
word carries the source pulse time T0 in ``time``. While a cassette has no hits, its front-end must send a time marker
at least every 1024 ``core_clk`` cycles, each no more than 1024 ticks after the
word before, so that the cassette's time keeps moving. Events of idle
cassettes can otherwise hold the whole stream.

A cassette takes one word a cycle until its 512-word hit buffer is full, and
one every two cycles sustained.

Event word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``start``
     - Time of the event's first hit
   * - 38:32
     - ``tof_bin``
     - Time-of-flight bin, 0 to 127
   * - 43:39
     - ``angle_bin``
     - Angle bin, 0 to 31
   * - 44
     - ``unbinned``
     - 1 if the event has no wire, no valid T0, or a bin out of range
   * - 45
     - ``wire_valid``
     - 1 if the event has a first-converting wire
   * - 53:46
     - ``wire``
     - Global wire position, 32 times the cassette plus the wire channel
   * - 59:54
     - ``strip``
     - Lowest strip channel of the event
   * - 60
     - ``strip_valid``
     - 1 if the event has a strip hit
   * - 63:61
     - ``hits``
     - Number of hits, saturating at 7

When ``wire_valid`` is 0, ``wire`` holds 32 times the cassette that sent the
event. When ``unbinned`` is 1, ``tof_bin`` and ``angle_bin`` are 0.

Clustering
----------

Each cassette has its own cluster store with ``STORE`` entries, of which at
most ``SLOTS`` may be open at once (``SLOTS`` = 2 and ``STORE`` = ``SLOTS`` + 4
in this build). The cluster engine takes one word from the hit buffer every
second cycle at most. For each word, in this order:

1. Every open cluster closes whose last own hit is more than ``WINDOW`` ticks
   before the word's time, or whose start is more than ``LONGEST`` ticks before
   it. A closed cluster takes no more own hits.
2. A time marker or a pulse word ends here. A pulse word moves the current T0
   to the previous T0 and takes its own time as the current T0.
3. A wire hit touches an open cluster if the cluster holds a wire hit and the
   hit's channel lies between the cluster's lowest wire minus one and its
   highest wire plus one. A strip hit touches in the same way with strips.
4. If the hit touches one or more open clusters, it joins the oldest of them
   (earliest start, then the one opened first), and every other touched
   cluster is merged into that one.
5. Otherwise it joins the oldest open cluster that has no hit of its kind yet.
6. Otherwise it opens a new cluster with its time as the start, if fewer than
   ``SLOTS`` clusters are open and the store has a free entry. If ``SLOTS``
   clusters are open, the hit is dropped and counted in ``DROP_SLOT``. If the
   store is full, it is dropped and counted in ``DROP_STORE``.

A hit that finds every slot open while the store is also full counts in
``DROP_SLOT``. The entry of a cluster that was merged into another, or taken by
the neighbour, is freed when it reaches the head of the store, so it counts
against ``STORE`` until every older cluster has left.

Joining and expiry use only a cluster's own hits. Clustering therefore depends
only on the hit times, never on stalls. ``DROP_STORE`` does depend on
back-pressure, because entries leave the store only when the time order takes
them.

A cluster's first-converting wire is chosen as hits arrive. The cluster keeps
its most recent wire hit. When a wire hit arrives within ``WINDOW`` ticks of
that hit and on a neighbouring channel (one apart), the earlier of the two (the
lower channel when the times are equal) becomes the candidate, unless the
cluster already has a candidate that is earlier. A cluster without such a pair
takes its earliest wire hit, the lower wire on equal times. When clusters
merge, a paired candidate wins over an unpaired one, then the earlier one, then
the lower wire.

When a hit of either kind joins one cluster and merges others into it, the
neighbour test may use the most recent wire hit of any of those clusters; which one is
free, and can change only the event's wire field. A cassette keeps its current
and previous T0 across a disable and a memory BIST run; only ``rst_n`` clears
them.

A closed cluster's time of flight is its start minus T0, where T0 is the
current T0 if that is not after the start, and otherwise the previous T0. The
time of flight is valid when that T0 exists, is not after the start, and the
difference is below 2^24.

Cassette edges
--------------

Wire 0 of cassette C lies next to wire 31 of cassette C - 1. A cluster touches
its low edge when its lowest wire is 0 and its high edge when its highest wire
is 31. A cluster that touches both edges takes part at its low edge only.
Cassette 0's low edge and cassette 7's high edge have no neighbour.

Two edge clusters on either side of one boundary are linked when each one
starts no more than ``WINDOW`` ticks after the other one's end. A cluster's end
is the later of its last own hit and the end of every cluster merged into it.
Linked clusters become one event. The event keeps the earlier start (the lower
cassette when the starts are equal), the time of flight of the cluster whose
start it keeps (either one when the starts are equal), the sum of hits, and the
better candidate by the rule above, in which the lower global wire position,
that of the lower cassette, wins a tie. The strip comes from the side that holds the
winning candidate, or from the other side if that one has none.

The link works through the boundary's two cassettes as follows.

1. When an edge cluster closes, it offers itself to the neighbour, which
   compares the offer with every one of its own clusters on that edge that is
   open or closed but not yet released.
2. If the oldest linked cluster there starts no later than the offer, the offer
   is merged into it in the same cycle, and the offering cluster is removed.
   This is the one-cycle merge, across partitions too.
   An offer that meets its linked cluster in the cycle in which the cluster
   engine writes that cluster is answered as if no cluster were linked. The
   pair then forms when the other cluster offers itself, so the event is the
   same and only leaves later.
3. If the oldest linked cluster starts later, it is bound to the offering
   cluster. When it closes, or at once if it is already closed, it is merged
   into the offering cluster and removed on its own side.
4. A closed edge cluster is released to the time order only when the
   neighbour's time has passed its end plus ``WINDOW``, no bound cluster is
   still due, and the neighbour has no open cluster on that edge that starts
   before its end plus ``WINDOW``.

A cluster that reaches its edge only after the neighbour's edge cluster has
been released leaves as an event of its own.

While a cassette is disabled, or flushed after a memory BIST start, its
neighbours do not wait for its time. They release their closed edge clusters
at that boundary at once, unless a bound cluster is still due, and an edge
cluster of theirs that closes in that time makes no offer to it. The edge
clusters of the disabled or flushed cassette, including those that the disable
or flush closes, still offer themselves and still wait for the neighbour's
time. A linked pair of which either cluster is open or stored when one of its
two cassettes is disabled or flushed therefore leaves either as one event,
formed as above, or as two events, each formed from its own cluster alone.
Which one you get depends on the state of both stores at that moment, so you
cannot rely on either. Every hit of the pair is counted in exactly one event.
A pair whose clusters both open after the cassette is enabled again is linked
as usual.

When more than two clusters at one boundary are linked with each other,
the pairs that form can depend on the order in which the two cassettes
process their hits, but the sum of hits over the events does not.

Time order
----------

Each cassette sends its released clusters in start order. The top sends one
event at a time from the cassette whose head has the earliest start, with ties
to the lower cassette. A head leaves only when no other enabled cassette can
still produce an event that starts earlier. A cassette's horizon is the start
of its oldest stored cluster, or, with an empty store, the time of the next
word that it will process (its last processed time when the hit buffer is
empty). A disabled cassette is left out.

A cassette that is enabled, or that comes out of reset, has no horizon until
its first word. It joins at the later of the current output horizon and the
latest start of a record that the time order holds, such as a record of
another cassette that waits there for a lagging one. Its words with earlier
times are dropped and counted in ``DROP_LATE``, and its horizon is the joining
time until the first word. There is no output horizon when no other cassette
is active, or while an enabled cassette has not yet sent its first word. The
joining time is then the latest start of a held record, and if the time order
holds none, the new cassette takes its first word's time.

When a cassette is disabled, its open clusters close at once, its hit buffer is
emptied with the words discarded, and it leaves the time order once its store
is empty. ``hitC_ready`` stays high while the cassette is disabled, and every
word that it accepts is counted in ``HITS`` and discarded.

A cleared enable bit takes effect with its write. A bit that you set takes
effect only when the cassette has left the time order and the time order holds
none of its clusters, because a cassette that joined while its own clusters
still waited there could send a later cluster ahead of them. If some of its
clusters are still stored or in the time order when you set the bit, the
enable takes effect at the second ``core_clk`` edge after the last of them has
left the time order, which is always before that cluster's event is
transferred on ``event_*``. If the cassette has already left the time order
with none of its clusters still in it, the enable takes effect with its write.
Bits 23:16 of ``STATUS`` give the enables in effect, while ``ENABLE`` reads
back the bits as written.

Until its enable takes effect, the cassette stays disabled exactly as above.
Its neighbours do not wait for it, ``hitC_ready`` stays high, and the words
that it accepts are counted in ``HITS`` and discarded, with no drop counted.
Words accepted from the second ``core_clk`` edge after the enable takes effect
are processed, so every word that you send after a ``STATUS`` read has shown
the enable is processed. If you clear the bit before it takes effect, the
cassette stays disabled.

When the enable takes effect, the cassette joins as a newly enabled one. Every
event that it sent before has then left the time order. If there is an output
horizon or a held record, the joining time is therefore no earlier than the
start of its last event, and its new events follow its earlier ones. Otherwise
it takes its first word's time, so its events follow its earlier ones only if
that word is not earlier than the start of its last event.

Mapping
-------

The angle bin is the global wire position divided by ``ANGLE_DIV``. The
time-of-flight bin is the time of flight divided by ``TOF_DIV``. Each division
multiplies by a reciprocal that you precompute, ``ANGLE_MU`` = floor(2^16 /
``ANGLE_DIV``) and ``TOF_MU`` = floor(2^24 / ``TOF_DIV``), and corrects the
quotient once (Barrett reduction, "Review of Modular Multiplication Algorithms
over Prime Fields for Public-Key Cryptosystems", sections 3.1.1 and 4.2). With
these values the result equals the exact quotient. An event is unbinned when it
has no wire, its time of flight is not valid, the angle bin is 32 or more, or
the time-of-flight bin is 128 or more.

Histogram
---------

Every event that leaves on ``event_*`` and is not unbinned adds one to bin
``angle_bin * 128 + tof_bin``. Bins are 32 bits and saturate at 0xFFFF_FFFF.
The count is written at the latest 6 cycles after the event transfer, and
back-to-back events on one bin all count.

A clear (``HIST_CLEAR``, or the automatic one after ``rst_n`` and after memory
BIST) writes zero to bin addresses 0 to 511 of all eight banks, one address a
cycle, through the update pipeline. An event accepted before the clear reaches
its bin's address is cleared with it, and one accepted after is counted. For
events accepted while a clear runs, the outcome for a bin is free between
those two. Reads of bins during a clear wait until it ends. A clear ends at
most 2,060 cycles after it starts, with events at one a cycle. A write of 1 to
``HIST_CLEAR`` during a clear starts another clear when it ends.

A bin read returns every update whose event was accepted at least 8 cycles
before the read's address handshake and no update whose event was accepted
after the read data transfer. Between those, the order is free. A counter read
returns every count made at least 8 cycles before its address handshake and
none made after its read data transfer.

Registers
---------

Byte addresses on ``s_axi_*``. Every access is a 32-bit word. Writes to
read-only or unmapped addresses are ignored, and unmapped reads return zero.
Every response is OKAY. ``wstrb`` is ignored: each write updates the whole
word.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4556_5201 (revision 2: 0x4556_5202)
     - 31:8 ``EVR`` in ASCII, 7:0 revision
   * - 0x0004
     - ``ENABLE``
     - RW
     - 0
     - 7:0 cassette enables, as written
   * - 0x0008
     - ``WINDOW``
     - RW
     - 8
     - 5:0 window in ticks, 1 to 63
   * - 0x000C
     - ``LONGEST``
     - RW
     - 32
     - 5:0 longest cluster in ticks, 1 to 63
   * - 0x0010
     - ``ANGLE_DIV``
     - RW
     - 8
     - 7:0 divisor, 1 to 255
   * - 0x0014
     - ``ANGLE_MU``
     - RW
     - 0x2000
     - 16:0 floor(2^16 / ``ANGLE_DIV``)
   * - 0x0018
     - ``TOF_DIV``
     - RW
     - 0x1_0000
     - 23:0 divisor, 1 to 2^24 - 1
   * - 0x001C
     - ``TOF_MU``
     - RW
     - 0x100
     - 24:0 floor(2^24 / ``TOF_DIV``)
   * - 0x0020
     - ``HIST_CLEAR``
     - RW
     - 0
     - write 1 to bit 0 to start a clear; bit 0 reads 1 while any clear runs,
       the automatic ones included
   * - 0x0024
     - ``STATUS``
     - RO
     - 0
     - 0 BIST running, 1 BIST done, 2 BIST failed, 7:3 BIST group failed
       (revision 2, 0 in the base), 15:8 cassettes in the time order, 23:16
       enables in effect
   * - 0x0040 + 16 C
     - ``HITS`` of cassette C
     - RO
     - 0
     - words accepted at ``hitC_*``
   * - 0x0044 + 16 C
     - ``DROP_SLOT`` of C
     - RO
     - 0
     - hits dropped with every slot open
   * - 0x0048 + 16 C
     - ``DROP_STORE`` of C
     - RO
     - 0
     - hits dropped with a full store
   * - 0x004C + 16 C
     - ``DROP_LATE`` of C
     - RO
     - 0
     - words dropped as earlier than the joining time
   * - 0x00C0
     - ``EVENTS``
     - RO
     - 0
     - events sent on ``event_*``
   * - 0x00C4
     - ``UNBINNED``
     - RO
     - 0
     - unbinned events sent
   * - 0x4000 + 4 B
     - ``BIN`` B (0 to 4095)
     - RO
     - cleared
     - count of bin B

Counters are 32 bits and wrap. Bits outside a register's fields are ignored on
write and read 0. A configuration write takes effect in the cycle
after its write response at the latest, except an enable bit that you set,
which takes effect as section Time order describes. ``WINDOW``, ``LONGEST`` and
the dividers must only change while every cassette is disabled. Changing an
enable bit is allowed at any time.

The AXI slave takes one transaction at a time. A write needs its address and
its data, in either order, and gives its response after both. A read gives its
data when the register or bin has been read. A write and a read that are both
waiting start in the order of their address handshakes, the write first when
they come in one cycle.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset
selects ``IDCODE``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - ``IDCODE``
     - 32 bits, 0x1E7A_0001 (revision 2: 0x2E7A_0001), version in 31:28
   * - 0x8
     - ``MBIST_START``
     - 1 bit; Update-DR with 1 starts memory BIST
   * - 0x9
     - ``MBIST_STATUS``
     - 3 bits captured: 0 running, 1 done, 2 failed. Bit 0 may still read 1
       in the first capture that shows bit 1. Revision 2: 8 bits, with 7:3
       the group flags of ``STATUS``
   * - 0xF
     - ``BYPASS``
     - 1 bit

Every other code selects BYPASS. Each data register shifts in at its highest
bit and out at bit 0. ``jtag_tdo`` changes on the falling edge of ``jtag_tck``.

Memory BIST
-----------

A start stops every hit port (``hitC_ready`` low) and the AXI port (no new
address handshake). Each cassette then processes its buffered words, closes
its clusters, and leaves the time order once its store is empty. The link
block must take the remaining events. When every pipeline is empty and every
SRAM has been idle for one cycle, the BIST engines run a March C- test with
solid backgrounds on every SRAM through its BIST port, at speed. The test makes ten
accesses to each of the 512 words of an SRAM port, one a cycle, and tests the
two ports of a histogram memory one after the other, so a run lasts at least
10,240 cycles. After the test each SRAM is idle for one cycle, the hit buffers are emptied and the histogram
is cleared. The ports then open again, and every enabled cassette joins the
time order as a newly enabled one. ``STATUS`` and ``MBIST_STATUS`` give the
result. A start while BIST runs is ignored.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The other domains see it only through
two-stage synchronizers on their own clocks, so a port that another domain's
reset closes changes only at an edge of its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - First access after release
   * - ``rst_n``
     - 4 ``core_clk`` cycles
     - Every core register: hit buffers, cluster stores, time order, event
       output, configuration and counters, the BIST controller. The histogram
       is cleared after release. An AXI transaction in progress gets its
       response, and a write in progress may or may not take effect. A read
       in progress returns a value of its own address, either from before
       the assertion or from after the reset (a register's reset value, or
       0 for a bin). A BIST start still crossing from the TAP is dropped.
     - ``hitC_ready`` and ``event_valid`` are low in reset. A hit can be
       accepted from the fourth ``core_clk`` edge after release, because the
       partition registers its stop and enable inputs. AXI address
       handshakes wait until the core is out of reset, and histogram reads
       until the clear ends.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - The AXI slave. A transaction in progress is abandoned without a
       response, and a write whose response was not given may or may not have
       taken effect. The cassettes and the configuration keep running.
     - An address handshake can happen from the fifth ``axi_clk`` edge after
       release.
   * - ``jtag_trst_n``
     - 2 ``jtag_tck`` cycles
     - The TAP, to Test-Logic-Reset. A BIST run in progress goes on.
     - The TAP stays in Test-Logic-Reset for the first two ``jtag_tck``
       edges after release. It leaves it on the first edge after those with
       ``jtag_tms`` low.

The ports close after an assertion as follows. Edges are counted from the
assertion, and a transfer at an edge before the port closes is a transfer in
progress.

.. list-table::
   :header-rows: 1

   * - Port
     - After ``rst_n``
     - After ``axi_rst_n``
   * - ``hitC_ready``
     - Low at once
     - Unchanged
   * - ``event_valid``, ``event_data``
     - Cleared together at the first ``core_clk`` edge. An event presented
       before can still be transferred at that edge.
     - Unchanged
   * - ``s_axi_awready``, ``s_axi_arready``
     - Low after the second ``axi_clk`` edge, so an address handshake can
       still happen at the first two edges
     - Low at once
   * - ``s_axi_wready``
     - Unchanged, so one write data beat can be taken and held
     - Low at once
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - The response of a transaction in progress comes within two
       ``axi_clk`` edges of the assertion, or of the last handshake of its
       address and data if that comes later. A read whose address handshake
       came in the same cycle as a write's is answered once the core reset
       ends.
     - Low at once
   * - ``MBIST_STATUS`` on ``jtag_tdo``
     - Shows the cleared status within three ``jtag_tck`` edges
     - Unchanged

After ``axi_rst_n`` is asserted, the register file takes requests from the
slave until the second ``core_clk`` edge.

``axi_clk`` keeps running while either ``rst_n`` or ``axi_rst_n`` is high. It
stops while both are asserted and starts again within four ``core_clk`` edges
after either is released. The AXI reset then needs no ``axi_clk`` cycles of its
own, because it is asserted asynchronously. Resets may overlap in any order.

Revisions
---------

The base revision and revision 2 differ only in the BIST result and in their
identification. In revision 2, bits 7:3 of ``STATUS`` and of ``MBIST_STATUS``
give a failed flag for each group of memories that one BIST engine tests.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Revision 2
   * - ``ID``
     - 0x4556_5201
     - 0x4556_5202
   * - ``IDCODE``
     - 0x1E7A_0001 (version 1)
     - 0x2E7A_0001 (version 2)
   * - ``STATUS`` bits 7:3
     - read 0
     - group failed flags
   * - ``MBIST_STATUS``
     - 3 bits
     - 8 bits

.. list-table::
   :header-rows: 1

   * - Bit
     - Failed flag of
   * - 3 + P (P = 0 to 3)
     - the hit buffer memories of partition P (cassettes 2P and 2P + 1)
   * - 7
     - the histogram memories

Bit 2 stays the OR of bits 7:3. Each flag is cleared by a start and set with
the result, exactly as bit 2, so read the flags once bit 1 (done) is set. Like
bits 2:0, they reach ``MBIST_STATUS`` through a two-stage synchronizer on
``jtag_tck``.

Software tells the revisions apart by the revision byte, bits 7:0 of ``ID``.
Over the TAP, the version field of ``IDCODE`` gives the same number.
