Design review
=============

Each row is a fault found in the plan, with the case that shows it, the fix
that the design now carries, and the testbench run or flow run that covers it.
D1 to D13 were found in the first plan, and D14 to D22 when its architecture
changed. D27 to D33 were found in the clock-gating plan of release 1.5 (section
Clock gating of the plan) before its RTL was written, D34 by the locked
testbench on its first RTL, and D35 by a simulation of its routed netlists.
D36 and D37 were found in release 1.6's changes to the reset crossings, the
joining time and the partition grid, after their layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 35 18

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - D1
     - The 32-bit tick count wraps every 33.7 s. A head at 0x0000_0008 was
       ordered before one at 0xFFFF_FFF0, which is earlier. A cluster whose
       last hit was at 0xFFFF_FFF8 closed at 0xFFFF_FFFA with a 16-tick
       window, 14 ticks early.
     - Serious
     - All time comparisons use the sign of the 32-bit difference. Partial,
       because this holds only while compared times lie within 2^31 ticks
       (16.8 s), which rests on the time markers of D3.
     - ``wrap``
   * - D2
     - With ``SLOTS`` = 2, slot A stayed open while slot B, which started
       later, had expired but could not leave before A. A hit that needed a
       slot waited. Expiry moves only with new words, so A never expired and
       the chip stopped.
     - Serious
     - A hit does not wait for an entry. It is dropped and counted in
       ``DROP_SLOT`` when ``SLOTS`` clusters are open, or in ``DROP_STORE``
       when the store is full (D14). Hits lost under overload are by design.
     - ``slots``
   * - D3
     - After one time marker, an idle cassette's horizon stopped. The time
       order held all later events, and the other cassettes' hit buffers
       filled within 512 cycles at full rate.
     - Serious
     - The front-end sends a time marker at least every 1024 ticks while a
       cassette has no hits, and a cassette with an empty store takes its
       next word's time as its horizon. Partial, because it rests on the
       front-end. A cassette that falls silent without markers still holds
       the stream.
     - ``idle``
   * - D4
     - With cassette 2 disabled, the merge unit between cassettes 1 and 2
       held an edge event while it waited for cassette 2's horizon, and its
       output horizon stopped the event stream.
     - Serious
     - A disabled cassette's horizon carries the infinite flag, so the time
       order leaves it out once its store is empty. Its neighbour releases
       edge clusters at once. Joining is covered by D18.
     - ``enable``
   * - D5
     - Cassette 1's edge event starting at 1000 was written into cassette 2's
       open cluster starting at 1005, after cassette 2 had sent an event
       starting at 1002. The merged event left after that one, out of order.
     - Serious
     - An offer merges only into a linked cluster that starts no later. A
       linked cluster that starts later is bound to the offer and merged into
       the offering cluster when it closes, so no merge moves a start
       earlier.
     - ``edges``
   * - D6
     - Clock to read data is 6.4 to 6.7 ns at the slow corner, 6.8 to 7.0 ns
       with the 5% derate, against 7.608 ns. Bank select, forwarding and the
       add after the histogram read came to about 10.7 ns, and the top BIST
       engine, 2.2 mm from its banks, to 8.1 ns.
     - Serious
     - The read data of each SRAM is captured in a register at its pins. The
       histogram adds in the next cycle behind one transport stage, which
       keeps the 6-cycle latency, and the BIST engines compare at the pins.
       Placement puts each capture register beside its pin, since the placer
       had drawn the port B registers, read only by the BIST compare, up to
       1.3 mm away (run 30, -0.077 ns).
     - Run 15, routed, slow corner with max RC wires: read paths into the
       capture registers have +0.234 and +0.235 ns in the partition and
       +0.007 to +0.265 ns in the eight histogram banks (``runs/top_closure.rst``)
   * - D7
     - Full timestamps took about 124 registers a slot and 2,670 scan flops
       a partition (0.184 mm2). That left 7.4 um2 for each other cell against
       the 13.7 um2 average assumed. The partition came to 1.12 mm2 and the
       die to 7.09 mm2, and the top's 2.45 mm2 did not fit its 2.37 mm2
       strip.
     - Serious
     - Times other than the start are offsets, the partition is sized from a
       register count, the layout starts from a 3,680 x 1,870 um die, and
       7 mm2 is a ceiling. Partial, because the store of D14, the foreign
       fields of D16 and the mappers of D21 add area, and the current
       estimate is about 8.7 mm2 at ``SLOTS`` = 8 (Plan, section Sizing).
     - First synthesis (24,977 cells and 4,009 registers a partition,
       ``runs/first_synthesis.rst``); the outline is sized from them, and the
       die meets the allotment under D24
   * - D8
     - The merge path was budgeted at 1.5 + 3.0 + 2.5 = 7.0 ns. With 0.35 ns
       of data derate and 0.30 ns of clock derate on about 3 ns of unshared
       tree it came to 7.65 ns against 7.608 ns, before any skew.
     - Serious
     - The path is budgeted at 6.6 ns (1.2 + 3.0 + 2.4), with the link
       registers beside their ports and the partition clock pins balanced
       within 0.1 ns. With derates and 0.3 ns of skew it comes to 7.53 ns.
       The top's share is now wire only, straight across a channel since the
       link ports moved to the partitions' side edges.
     - ``make flat-timing`` on run 38 (release 1.2): the worst of the six
       merge directions has +1.405 ns of setup at the slow corner and
       +0.358 ns of hold at the fast one, on the worse of the flow's and
       sign-off's extraction, and the partition clock pins lie within
       0.036 ns
   * - D9
     - An update read 1000 in cycle 3, a clear wrote 0 through port A in
       cycle 4, and the update wrote 1001 through port B in cycle 5, so the
       clear was lost. A write from both ports at one edge is undefined,
       since the macro has no conflict handling.
     - Moderate
     - A clear is a write of zero through the update pipeline on port B, and
       forwarding orders it against the updates in flight. For events
       accepted while a clear runs, the outcome of a bin is free between
       cleared and counted. Since the area recovery of release 1.1 the
       access stage carries the one-bit match of the write that met its
       read, in place of a second copy of the written address, with the same
       forwarding in every cycle.
     - ``histogram``
   * - D10
     - ``axi_rst_n`` fell 0.1 ns before the core edge that captured a
       register write. Some address and data bits cleared while the strobe
       was still high, and a wrong value went into another register.
     - Moderate
     - AXI-domain registers that feed the core domain take the AXI reset
       synchronously. A write whose response was not given may or may not
       take effect.
     - ``axireset``
   * - D11
     - A burst wrote the hit buffer at the edge before ``BIST_EN`` rose,
       which the datasheet forbids. Hits accepted during the March test moved
       the write pointer, so March patterns came out as hits.
     - Moderate
     - A BIST start closes the hit ports and the AXI port and drains the
       pipelines. Each SRAM is idle for one cycle around each ``BIST_EN``
       change, and the buffers and the histogram are cleared after the test.
     - ``bist`` on RTL, and ``make bist-final`` on the final netlists in
       ``make signoff``, where March C- started from the TAP passes on every
       memory in 10,938 cycles (``runs/top_signoff.rst``)
   * - D12
     - A cluster from 999,960 to 999,990 closed after a pulse word with T0 =
       1,000,000. Its time of flight came out as -40 ticks and the event was
       lost.
     - Moderate
     - Each cassette keeps the current and the previous T0. At close the
       current one is used unless it is after the start, and then the
       previous one.
     - ``histogram``, with clusters that straddle a pulse word on each
       cassette
   * - D13
     - Counted from the first cycle, the 512 buffered hits let a cassette at
       0.487 hits a cycle pass 500 per 1000 cycles. Eight cassettes at one
       hit per two cycles give 4 hits a cycle against one event a cycle, so
       events of three hits cap each cassette at 375.
     - Moderate
     - The figure counts hits accepted after all hit buffers have first
       filled, and the rate is stated for events of four hits or more on
       average. Smaller events cannot reach 500, by design.
     - Bench run ``workload``: 500 hits per 1000 cycles on every cassette,
       with every cluster closed after four hits (``tb/README.rst``)
   * - D14
     - With eight slots and ``WINDOW`` = 20, cluster X took hits at 0, 15 and
       30. Four short clusters that started after X had closed but kept their
       slots behind it, and three others were open. A neutron at 25 was
       dropped although it would have been only the fifth open cluster.
     - Serious
     - Each cassette has a circular store of ``SLOTS`` + 4 entries, allocated
       in start order, of which at most ``SLOTS`` are open. A closed cluster
       holds an entry but no open slot. ``DROP_SLOT`` and ``DROP_STORE``
       count the two cases. Partial, because ``DROP_STORE`` depends on
       back-pressure, as entries leave only when the time order takes them.
     - ``slots`` (closed clusters hold no slot)
   * - D15
     - Wire 3 at 100 and wire 5 at 101 opened two clusters, and wire 4 at 102
       joined only one of them, so one neutron gave two events. A strip hit
       then touched no strip range and opened a third slot.
     - Serious
     - A hit joins all open clusters whose range of its kind it touches and
       merges them into the oldest. Otherwise it joins the oldest open
       cluster with no hit of its kind, and otherwise it opens a cluster.
     - ``smoke`` (wires 3, 5 and 4, then a strip)
   * - D16
     - With ``WINDOW`` = 8, a cluster of cassette 2 had its last hit at 200,
       and a merge from cassette 1 moved its last-hit time to 205. A hit on
       an adjacent wire at 210 joined it when the merge came first, and began
       a new event when backlog delayed the merge, so the same hits gave one
       or two events.
     - Serious
     - Joining and expiry use only a cluster's own hits. A neighbour merge
       writes separate foreign fields (end, hits, candidate, strip), so
       clustering depends only on the hit times.
     - ``bursts``; ``edges`` (the same edge hits with cassette 1 behind and ahead)
   * - D17
     - The merge unit between cassettes 0 and 1 held an edge event of
       cassette 0 and lowered that stream's horizon to cover it. Cassette 1's
       expired events starting at 101 to 106 waited at the time order, and
       cassette 1's horizon stayed at 103, while the held event needed it to
       pass 130. All eight streams stopped.
     - Serious
     - The edge merge is an offer and reply link between the two cassettes
       of each boundary. An edge cluster offers when it closes, merges in one
       cycle into the neighbour's oldest linked cluster that starts no later,
       binds one that starts later, and is released once the neighbour's
       time has passed its end plus ``WINDOW``. The top keeps only the wiring
       of the three boundaries that cross partitions. The store ahead of the
       time order keeps each cassette processing words while a merge waits,
       and a full store drops hits instead of stalling, so the time of each
       cassette keeps moving and no wait can close a cycle. Partial, because
       when more than two clusters at one boundary link, the pairs that form
       can depend on the order in which the two cassettes process their
       hits. The sum of hits does not.
     - ``edges`` (edge event held while cassette 1's interior events wait)
   * - D18
     - After ``rst_n`` in mid-traffic, with hit times near 0x9000_0000, a
       cassette joined at the time of the last event sent, which was 0 after
       reset. By the sign rule each hit was earlier than 0, so hits were
       dropped for 14.7 s. A fixed largest horizon for a disabled cassette
       also lies behind half of all times under that rule.
     - Serious
     - Horizons carry valid and infinite flags. A cassette that is enabled or
       leaves reset joins at the time order's output horizon, or at its first
       word when no other cassette is active. A disabled cassette is left out
       by its flag. Words earlier than the joining time are dropped and
       counted in ``DROP_LATE``, by design.
     - ``enable`` (reset at 0x9000_0000 and a 2^31-tick quiet period), ``resets``
   * - D19
     - A BIST start after traffic never finished draining. Open clusters
       expire only when time moves, and the stopped hit ports let no words
       in.
     - Serious
     - Once stopped with an empty buffer, a cassette closes all its clusters
       and its time counts as infinite, so its neighbours release their edge
       clusters and its store empties.
     - ``bist`` (BIST after traffic that leaves an open cluster)
   * - D20
     - Cluster X on cassette 1's high edge (start 100, 3 hits) and cluster Y
       on cassette 2's low edge (start 104, 2 hits) closed in one cycle and
       offered to each other. Cassette 1 took Y into X, while cassette 2
       bound Y to X and sent it again as a bound offer, so the event reported
       7 hits instead of 5.
     - Serious
     - A cassette's high-edge side offers only in cycles where ``phase`` is 0
       and its low-edge side only where it is 1, so the two sides of a
       boundary cannot offer in one cycle. A cluster that takes a merge does
       not start its own offer in that cycle.
     - ``edges``
   * - D21
     - With the mappers in the partitions, an event paired in the top's
       merge unit kept the bins of one side. With T0 = 0 and ``TOF_DIV`` = 4,
       cassette 1's cluster starting at 500 was mapped to bin 125, and the
       merged event started at 498 from cassette 2 but stayed in bin 125
       instead of 124.
     - Moderate
     - The partition sends a cluster record with its time of flight in ticks,
       with T0 chosen at close, and the top forms the bins after the link.
     - ``edges``, ``histogram``
   * - D22
     - The hit buffer's single port gives one access a cycle, so a hit needs
       a write and a read, and the sustained rate cannot pass one hit every
       two cycles. An engine that took a word each cycle gained no rate and
       had to fit the store update (close, touch, merge, allocate) over 12
       entries into one 7.6 ns cycle.
     - Moderate
     - The engine takes one word every two cycles, which gives the store
       update two cycles at the same sustained rate. Bursts of one hit a
       cycle still enter the buffer.
     - ``bursts``, and the figure ``cassette_hits_per_kcycle`` of bench run
       ``workload``, 500 on every cassette and recorded at sign-off
       (``runs/signoff.csv``)
   * - D23
     - First synthesis with one mapper per stream gave the top 82,405 cells
       against the 46,000 of its limit, because each mapper's two Barrett
       dividers came to about 7,600 cells and only one record a cycle can
       leave the time order anyway.
     - Serious
     - The time order carries cluster records tagged with their cassette, and
       one mapper after it forms every event word. The top then synthesized
       to 27,094 cells.
     - first synthesis; every bench run
   * - D24
     - First synthesis at ``SLOTS`` = 4 gave 30,901 cells a partition and at
       ``SLOTS`` = 2 gave 24,977, against the planned 26,000. A partition
       laid out at 62% with its scan flops and repair buffers then needs
       about 1.30 mm2, so the die comes out well over the 7 mm2 allotment.
     - Serious
     - ``SLOTS`` is set to 2, the value nearest the planned size. The outline
       was then redesigned for the allotment: the partition at 70% of its
       synthesized area (0.997 mm2), narrow supply margins, the edge links on
       the partitions' side edges, and the top's bands sized from trial
       routes (Plan, section Floorplan). Partial, because the synthesized
       area still fills more than 62% of the core. Release 1.1 recovered
       4.8% of it after the freeze and gave the partition the tallest
       outline that the allotment allows (1.000 mm2).
     - first synthesis; runs 16 to 26 (``runs/floorplan_allotment.rst``):
       the die is 6.975 mm2 and both levels pass sign-off on it; runs 28 to
       32 (``runs/area_recovery.rst``): 63.1% of a 6.990 mm2 die
   * - D25
     - Cassette 3 is disabled while two of its records (starts 500 and 510)
       still wait inside the time order behind cassette 5's horizon of 300.
       It is enabled again, joins at the output horizon of 300, and takes a
       hit at 400, so its next record starts before the ones it already sent
       and the time order's stream from cassette 3 is no longer sorted.
     - Moderate
     - An enable bit that is set takes effect only once the cassette has left
       the time order and the time order holds none of its records. The time
       order counts each cassette's records between its port and its output,
       and the cassette stays disabled as before until none is left. Beside
       another active cassette it then joins at an output horizon no earlier
       than its last sent start, and it keeps no start of its own, so D18 is
       not reopened. ``STATUS`` bits 23:16 give the enables in effect, and the
       rule for software is gone.
     - ``enable`` run, phase 8: cassette 3 disabled and enabled again
       at once while two of its records wait behind cassette 5's horizon.
       ``STATUS`` shows the enable only after both have left, the words sent
       meanwhile count only in ``HITS``, and cassette 3's events stay in start
       order
   * - D26
     - Cassette 2 holds a closed edge cluster linked with one in cassette 3
       when cassette 3 is disabled. Section Cassette edges of the interface says
       that linked clusters become one event, and also that a cassette whose
       neighbour is disabled or flushed releases its edge clusters at once,
       so the pair may leave as one event or as two.
     - Moderate
     - The RTL is unchanged. The neighbours of a disabled or flushed
       cassette release their edge clusters without waiting for it and make
       no offer to it, while its own edge clusters still offer and wait, so
       the outcome depends on the state of both stores. The interface now says
       that such a pair leaves as one event or as two, each half formed from
       its own cluster, with every hit counted once. The model marks the
       pairs that a disable or flush meets, and the bench accepts either
       form and nothing else.
     - ``enable`` phase 7 (seven shapes at the four boundaries of cassettes 3
       and 6, disabled together; 13 pairs left as one event and 15 as two)
   * - D27
     - The histogram read register ``g_bank[2]`` ``a_read_data_reg[11]`` was
       clocked at 2.14 ns (late, slow corner) from a ``buf_4`` leaf, and the
       earliest sinks are the histogram memories at 1.741 ns. A capture gate
       of 16 registers added as one more level (``sg13g2_slgcp_1``, 0.29 to
       0.36 ns) puts the read registers at 2.44 to 2.52 ns, a skew of 0.70 to
       0.78 ns against 0.7 ns.
     - Serious
     - The capture gates stay, split by 16 bits, and the tree builder balances
       the branch behind each gate against the rest of the tree, so the gate
       takes the place of a buffer above its registers. Each capture gate's
       group is one generate loop in its wrapper, so that it can be taken
       out if the skew cannot be held.
     - ``make clock-insertion`` on the gated layouts (runs/power_recovery.rst)
   * - D28
     - The plan named the partition registers (2.400 ns) as the late end of
       the skew. In release 1.4 the latest sinks were the register file's
       counters (2.412 to 2.413 ns), and the plan gates exactly those, so a
       gate that adds 0.1 to 0.4 ns above them breaks the 0.028 ns of room.
     - Moderate
     - The plan names the counters as the late end and bounds every sink at
       the earliest plus 0.7 ns. The counter gates stay, and the tree takes
       their delay out of the balance above them.
     - ``make clock-insertion`` on the gated layouts
   * - D29
     - ``join_valid`` stays set once any cassette has seen a word, so a gate
       on it clocks ``join_time_q`` in every idle cycle (32 registers a
       partition). A disabled cassette flushes in every cycle, so a pointer
       gate opened by ``flush`` is open while the cassette is off.
     - Minor
     - The join gate opens on ``join_valid`` with a newly set enable bit or
       the end of a stop, one cycle ahead of each fresh start, and the pointer
       gate on the first cycle of a flush alone (``flush_seen``).
     - Locked bench (all runs). Partition level: an own comparison of the hit
       buffer against release 1.4's on random stimulus (4 x 200,000 cycles)
       found no difference and flagged a version without the flush term. The
       locked bench does not resume from a stop with ``join_valid`` set, and
       the join term rests on the enable's derivation
   * - D30
     - The register counts of the top did not add up: the mapper row gave
       677 + 25 = 702 against 701, because the ToF divider's last valid bit
       drives only an unconnected output and synthesis drops it.
     - Minor
     - The counts in the plan are synthesis's (``make counts``).
     - ``make counts``
   * - D31
     - The plan counted 26 ``scan_en`` loads a partition and 154 at the top,
       leaving out the new enable registers, which are scan flops too.
     - Minor
     - 31 a partition and 170 at the top, within the scan-enable tree's fanout
       rule.
     - ``make scan-shift`` on the final netlists
   * - D32
     - The time order's leaf nodes gate groups of 79 registers on the
       cassettes' ``record_valid`` through the partition ports, which the
       plan's own rule for groups over 64 registers forbids.
     - Minor
     - The leaf nodes are named as the exception, with the room that the
       enable keeps (about 2.3 ns after the 3.8 ns budget, the uncertainty, a
       1.0 ns lead and the gate's setup).
     - Sign-off timing of ``evr_top`` (clock gating checks)
   * - D33
     - If ``read_slot`` is set as ``clear`` rises, the memory still reads
       while ``read_landing`` is flushed, so the gated capture register keeps
       the old word where release 1.4 took the new one. The plan called its
       values the same as without the gate.
     - Minor
     - The plan and the wrapper say that the register loads in the cycle after
       a read that is not flushed and in every BIST cycle, and that its value
       is used only while the capture is marked full.
     - Locked bench (``enable``, ``resets``), ``make bist-final``
   * - D34
     - The AXI read data gate opened on ``answered & !request_write``, and
       ``answered`` follows ``response_toggle`` of the core domain, which
       changes on an edge that ``axi_clk`` shares with ``core_clk``. The gate's
       latch then kept the old enable while ``s_axi_rvalid`` took the new one,
       and about half of the reads with a variable latency returned the
       previous word (a bin read after a core reset returned the ID word).
       Found by the locked bench on the first gated RTL.
     - Serious
     - The gate opens on ``waiting & !request_write``, from AXI-domain
       registers alone, and the register keeps its hold on ``answered``.
     - ``histogram`` and ``resets`` runs
   * - D35
     - In a four-state simulation of the routed netlists with the locked
       bench's reset order, the core reset ends before the AXI slave's clock
       has run, so the slave's toggle and live flag are unknown until its first
       edge. The register file's request gate opened on that unknown toggle,
       its latch held an unknown value, and every configuration register behind
       it became unknown, which reached the cassettes' enables.
     - Serious
     - The slave's live flag resets at once, and the register file's gates and
       its new requests take the toggle only while the slave is live. A request
       that the AXI reset meets is then not taken, which the interface allows.
     - Workload run on the routed netlists (``make stage-power``), ``make
       reset-check``, ``axireset`` and ``resets`` runs
   * - D36
     - A cassette keeps its last time while disabled. If its front-end's
       times restart lower and the cassette is enabled again with a joining
       time J below its old time T, its horizon shows T, valid, for the one
       cycle after the enable takes effect, before it takes J. A neighbour's
       record R with J < R <= T can pass the pair node in that cycle, and a
       new word of the cassette at t with J <= t < R then leaves after R. A
       simulation of the cassette alone showed the horizon at 1100 for one
       cycle with a joining time of 1040. The case needs no restart, since a
       front-end that moves on by more than 2^31 ticks (16.3 s) while its
       cassette is disabled leaves T so far back that the sign rule puts it
       after R. In the top-level bench the sibling's event left first when
       its closing marker was taken 4 to 7 cycles before the address
       handshake of the enable's write.
     - Serious
     - In the cycle of ``fresh`` the cassette shows no time, so neither the
       horizon nor the time for its neighbours is valid, and its first valid
       horizon after an enable is the joining time. The interface lets a
       front-end restart its times while its cassette is disabled.
     - ``rejoin``, with the old time more than 2^31 ticks back and after R
   * - D37
     - While ``rst_n`` is asserted, a read whose address handshake came in the
       same cycle as a write's is held behind the write, and the held read
       waits for the core to be out of reset. Its response therefore comes
       only after the core reset ends, not within two ``axi_clk`` edges as
       the interface said.
     - Minor
     - The interface now states that a read held behind a write at that
       moment is answered once the core reset ends.
     - Reading of the RTL; no run holds ``rst_n`` through such a pair
