Wl-1: random arrivals at 50% occupancy, and the ring node's framing after rst_ring_n
===================================================================================

Two faults came out of the bench's blind spots. The ``workload`` run drew each
lane's edges in aligned groups of 8 with exactly 4 set, over passes of 1,283
edges, so no lane ever held more than 8 timestamps and the run could not show
what random arrivals do to a depth-8 lane. The ring node set its accept flop
on the first cycle after its synchronized release, whatever
``ring_in_valid`` did, so the rest of a packet cut by ``rst_ring_n`` was
framed from its first valid byte.

The bench now draws a timestamp on each lane at each ``clk_tdc`` edge with
probability 1/2, over one frame of two 40,960-edge passes, and fails on any
loss. ``reset_ring`` sends a packet across the release and one that begins
in the dropped cycles, and checks ``ring_out`` byte by byte. The node's
accept flop now rises only at an edge that samples ``ring_in_valid`` low, and
``LANE_FIFO_DEPTH`` is 16.

Before the mend, on the committed tree at depth 8 with the old node (bench
of this change, model depth 8)::

   ERROR ... workload: 12 of 655182 timestamps lost at 50% lane occupancy
   ERROR ... cut packet and the write behind it: ring_out carried c0 00 04 00 00 00 04, expected nothing
   ERROR ... packet across the release: ring_out carried 08 06 07 02 24 68 13 57 9b df, expected only 02246813579bdf
   ERROR ... first request after release: ring_out carried 06 0e 04 03 01 80 00 0c 00 00 00 06, expected only 80000c00000006

After it, ``signoff run --only design,bench`` passes all 17 items on
``hze_top`` and on ``hze_quadrant``, with ``lane_occupancy_pct`` 50 and
``lost_timestamps`` 0.

.. list-table::
   :header-rows: 1

   * - Depth
     - Seeds
     - Timestamps
     - Lost
     - Blocks of 2,048 pass edges that lost any
   * - 8
     - default, 1, 2, 3 (40 blocks each)
     - about 655,000 each
     - 12, 9, 15, 6
     - 8, 7, 8, 3 of 40
   * - 8
     - 1, 2, 3 (80 blocks each, a bench copy)
     - about 1.31 million each
     - 23, 29, 29
     - 15, 16, 15 of 80
   * - 16
     - default, 1, 2, 3 (40 blocks)
     - about 655,000 each
     - 0
     - 0
   * - 16
     - 4, 5, 6 (160 blocks each, a bench copy)
     - about 2.62 million each
     - 0
     - 0

At depth 8 about 2 timestamps in 100,000 are lost, and about one block in
six loses something, so a depth-8 run of 40 blocks comes out clean with a
probability of about 0.06%. The 80- and 160-block benches were copies for
these readings only and are not committed.

The workload's occupancy figure is rounded to a whole percent: 655,182 of
1,310,720 lane-edges at the default seed is 49.99%. The run is one long
frame rather than several short ones because the idle-power report takes
its full-load window from the first coarse pass and its idle window from the
end of the first frame to the end of the run. Its gate-level replay then
covers 798 us of simulated time, against 192 us before.

The ``reset_ring`` sub-case that sent an access right behind a cut packet
expected an answer, which the specification's Resets rule forbids (no idle
cycle came before it). It now expects that write to be dropped and the
access after an idle cycle to be answered. Not checked by the bench:
``ring_out_data`` at 0 during ``rst_ring_n``.

Runs: bench workload and reset_ring before the mend on a copy of commit
``014f437`` with this bench; after it at commit ``2b1966b``.
