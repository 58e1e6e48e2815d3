Partition ports and internal formats
====================================

``evr_partition`` serves two cassettes, local cassette 0 (global cassette
``2 * partition_id``) and local cassette 1. It is placed four times, as
``u_partition0`` to ``u_partition3``, and instantiated without parameter
overrides. ``SLOTS`` comes from ``rtl/evr_params.vh``.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock; core reset from the top's synchronizer (asynchronous
       assertion, synchronous release)
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Scan; ``scan_out`` is tied low in the RTL and driven once chains are
       stitched
   * - ``partition_id``
     - in
     - 2
     - Tied at the top
   * - ``phase``
     - in
     - 1
     - Toggles every cycle from reset, from one register in the top
   * - ``hit0_data``, ``hit0_valid``, ``hit0_ready`` and ``hit1_*``
     - in, in, out
     - 64, 1, 1
     - Hit streams of local cassettes 0 and 1, straight from the top's ports
   * - ``cfg_enable``
     - in
     - 2
     - Enables of the two cassettes
   * - ``cfg_window``, ``cfg_longest``
     - in
     - 6, 6
     - ``WINDOW`` and ``LONGEST``
   * - ``join_time``, ``join_valid``
     - in
     - 32, 1
     - Output horizon of the time order, for a joining cassette
   * - ``stop``
     - in
     - 1
     - BIST stop: hit ports closed, cassettes flush once their buffers are empty
   * - ``idle``
     - out
     - 2
     - Cassette stopped, buffer and store empty
   * - ``bist_run``
     - in
     - 1
     - Run the partition's BIST engine (level, from the top's controller)
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - Engine finished, a compare failed (held until ``bist_run`` falls)
   * - ``evK_valid``, ``evK_ready``, ``evK_data`` (K = 0, 1)
     - out, in, out
     - 1, 1, 76
     - Released clusters of local cassette K in start order (record below)
   * - ``horizonK``, ``horizonK_valid``, ``horizonK_inf``
     - out
     - 32, 1, 1
     - Horizon of cassette K; not valid means unknown (the time order waits),
       infinite means left out
   * - ``countK``
     - out
     - 4
     - One-cycle pulses: 0 word accepted, 1 ``DROP_SLOT``, 2 ``DROP_STORE``,
       3 ``DROP_LATE``
   * - ``lo_*``, ``hi_*``
     - both
     -
     - Edge link at local cassette 0's low edge and local cassette 1's high
       edge (table below)

Each of ``lo`` and ``hi`` has these ports. ``out`` signals come from this
partition's cassette at that edge, ``in`` signals from the neighbour.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``E_offer_out_valid``, ``E_offer_out``
     - out
     - 1, 77
     - Offer of a closed edge cluster (format below), registered
   * - ``E_offer_in_valid``, ``E_offer_in``
     - in
     - 1, 77
     - The neighbour's offer, merged in the cycle that it arrives
   * - ``E_reply_out_valid``, ``E_reply_out``
     - out
     - 1, 6
     - Answer to the offer received in the previous cycle, registered
   * - ``E_reply_in_valid``, ``E_reply_in``
     - in
     - 1, 6
     - The neighbour's answer to this side's offer
   * - ``E_open_out_valid``, ``E_open_out``
     - out
     - 1, 32
     - Earliest start among this side's edge clusters that are open, not yet
       offered or waiting for a reply, registered
   * - ``E_open_in_valid``, ``E_open_in``
     - in
     - 1, 32
     - The same from the neighbour
   * - ``E_time_out``, ``E_time_out_valid``, ``E_time_out_inf``
     - out
     - 32, 1, 1
     - This cassette's time (the next word's time, else the last processed);
       infinite when disabled or flushed, registered
   * - ``E_time_in``, ``E_time_in_valid``, ``E_time_in_inf``
     - in
     - 32, 1, 1
     - The neighbour's time

At the outer edges of cassettes 0 and 7 the top ties the ``in`` ports to no
offer, no reply, no open cluster and an infinite time. The boundary between the
two cassettes of one partition is wired inside the partition with the same
signals.

Cluster record (``evK_data``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - start
   * - 55:32
     - time of flight in ticks
   * - 56
     - time of flight valid
   * - 64:57
     - candidate wire, global position
   * - 65
     - candidate valid
   * - 71:66
     - lowest strip
   * - 72
     - strip valid
   * - 75:73
     - hits, saturating at 7

Offer (``E_offer_*``)
---------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - start
   * - 39:32
     - end minus start, saturating at 255
   * - 42:40
     - hits, saturating at 7
   * - 50:43
     - candidate wire, global position
   * - 58:51
     - candidate time minus start, saturating at 255
   * - 59
     - candidate valid
   * - 60
     - candidate paired (found by the neighbour rule)
   * - 66:61
     - lowest strip
   * - 67
     - strip valid
   * - 68
     - bound: merge into the receiver's entry ``bind_index`` without search
   * - 72:69
     - ``bind_index``
   * - 76:73
     - ``source_index``, the offering entry, echoed in the reply

Reply (``E_reply_*``)
---------------------

Bits 1:0 give the code and bits 5:2 the offer's ``source_index``.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning for the offering cluster
   * - 0
     - NONE
     - No linked cluster. Wait for release (rule 4 of Cassette edges).
   * - 1
     - TAKEN
     - Merged into the neighbour's cluster. Remove the entry.
   * - 2
     - BOUND
     - A later-starting neighbour cluster will be merged into this one. Wait
       for its bound offer.

Offers never cross. A cassette's high-edge side offers only in cycles where
``phase`` is 0 and its low-edge side only where ``phase`` is 1, so the two
sides of a boundary never offer in one cycle. A cluster that takes a merge in a
cycle does not start its own offer in that cycle, so every offer carries all
that was merged into it.
