Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundaries and corners, the clock and power plans, and the design's own
hazards. Every finding below is fixed in the specification. The last column
names the test or run that covers each one. Every bench run named here passes
on the RTL (run bench-mutants in ``runs/``). The crossing-skew and
insertion reports have run on the first layouts and still miss their limits,
as the row says.

Findings of the review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The old allocator gave every zone at least 2 granules and served zones
       first come. With returns in all 64 zones at ``w = 3`` they ask for 192
       of 128 granules, so zones 42 to 63 get no depth in any frame.
     - serious
     - Every zone with a return gets one granule first, then the rest go out
       one per zone per round up to ``min(8, ceil(w / 2))``.
     - ``allocate``
   * - R2
     - Two updates to one word issued two edges apart put the second read on
       the edge at which port B writes that word. The datasheet gives no
       outcome, and the vendor model returns the old data and keeps the write,
       so simulation hides it.
     - serious
     - The bank drops ``A_MEN`` for a same-word read on a write edge, and the
       two-write history supplies the data.
     - ``burst``, SRAM wrapper assertion, Murphi bank model
   * - R3
     - After reset the root gates are closed, so a ring write of a coarse
       window reaches descriptor flops without a clock and is lost or hangs.
       An ungated descriptor clock would leave about 10,750 of 23,000 flops
       ungated.
     - serious
     - A root gate is open during a pass, during a pending access to its
       quadrant and during ``rst_n``. Descriptor writes have unit gates.
     - ``config``
   * - R4
     - ``div_sync`` fixes only the phase of ``clk_rd``, so our ``clk_arr`` edge
       can lie 0, 7.5, 15 or 22.5 ns from the array's. At 7.5 ns the 12 ns
       output budget fails, and a stretched period makes the array take a
       word twice.
     - serious
     - ``clk_arr`` is forwarded as ``win_clk`` and ``win_*`` are timed against
       it. ``div_sync`` corrects bit 0 of the phase counter only.
     - ``div_sync``, and the ``func`` SDC timing ``win_*`` against ``win_clk``
   * - R5
     - Divider flops at the hub start their tree after about 1 ns of trunk,
       and their clock to output, a test mux and the long branch add about
       2 ns. ``clk_rd`` reaches the packer near 6 ns, over the 5.1 ns
       insertion limit and far outside the 0.3 ns crossing skew.
     - serious
     - The divided clocks come from clock gates on the ``clk_tdc`` branch,
       enabled by a phase counter that is an ordinary ``clk_tdc`` register.
     - crossing-skew report at both corners and insertion report (run
       flat-1: ``clk_rd`` and ``clk_arr`` each within 0.08 ns, but 2.1 ns
       from the quadrants' ``clk_tdc`` registers, open)
   * - R6
     - A peak at coarse bin 0 with start 0 asked for a fine start of -128,
       held as 16,256, so times at the far end of the range fell into the
       segment.
     - minor
     - The segment is moved inside the 14-bit range, and the window test
       subtracts with a borrow.
     - ``raw``
   * - R7
     - The same coarse bin of every zone mapped to one bank. A wall with a
       signal fraction above one third overloaded that bank at any FIFO
       depth.
     - minor
     - The bank is ``b[2:1] + z[1:0]``, still one to one within the pool.
     - ``raw`` (one hot bin per zone, loss reported)
   * - R8
     - A closed root gate left the last ingest sample in place, and it
       entered the next pass.
     - minor
     - Ingest valid bits are cleared before the gate closes. Timestamps
       between passes are dropped and not counted.
     - ``frames``
   * - R9
     - With an asynchronous reset on the output registers, ``rst_n`` just
       before a ``clk_rd`` edge could clear ``res_valid`` and ``res_data`` bits
       at different times.
     - minor
     - Registers that drive output ports assert and release reset on their
       own clock edge.
     - ``reset_tdc``
   * - R10
     - With the test muxes after the dividers, the divider flops kept the
       functional clock in ``shift``.
     - minor
     - No divider flops remain after the fix of R5, and the phase counter
       shifts on ``scan_clk``.
     - covered by the fix of R5
   * - R11
     - The descriptors alone hold 64 x 42 bits, and with the FIFOs and
       pipelines a quadrant has about 5,500 flops, not 5,000. The core must
       grow to near 1,800 x 900 um.
     - minor
     - The plan uses the larger estimate, and the first synthesis sets the
       outline.
     - the first synthesis

Hazards found in the plan
-------------------------

These cases came from reading the fixed plan against its own pipeline and
reset rules.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The forwarding history still holds the last writes of the coarse pass
       after the allocate scan has read and cleared the pool. The first
       fine-pass update to a matching word takes the old count instead of 0.
     - serious
     - Each history entry has a valid bit, cleared on reset and whenever a
       scan takes the bank.
     - ``frames``, Murphi bank model
   * - H2
     - ``rst_n`` held the phase counter, so ``clk_rd`` and ``clk_arr`` stopped
       and the output-port registers never saw the edge that takes their
       reset. ``res_valid`` could stay high through the reset.
     - serious
     - The phase counter, the ``div_sync`` register and the ``win_clk``
       register run through ``rst_n``. A ``div_sync`` pulse during reset loads
       the counter.
     - ``reset_tdc``
   * - H3
     - A bin past 65,535 counts was undefined. A long pass wraps it to a small
       count and moves the peak.
     - minor
     - Each 16-bit half saturates at 65,535 on its own, in the RTL and the
       model.
     - ``burst``
   * - H4
     - A ring write to a coarse window during a frame changes the binning of
       the pass in progress, and the fine segments no longer match the
       coarse pass they came from.
     - minor
     - The write is refused with status ``10``. The new window is written
       again between frames.
     - ``config``
   * - H5
     - The first synthesis gave 43,753 logic cells for the quadrant, against
       the plan's 18,000, mostly in the six 64:1 read ports of the
       descriptor table (the plan counted four). At 53% the quadrant is
       2,035.68 um wide, and four of them with 30 um channels need
       8,241.60 um with the die margins, against the plan's 7.35 mm.
     - serious
     - The top die grows to 8,241.60 x 1,217.16 um. The quadrant stays
       within the 1.5 times its limit of 36,000 cells that sign-off allows,
       so the RTL is frozen as it is. Merging the register read port into the
       scan port and narrowing the lane ports would save an estimated 6,000 to
       7,000 cells, not enough to reach 7.35 mm.
     - runs q-synth, q-place-5, the top layout

Findings of the first full pass
-------------------------------

These came from reading the first full pass (runs signoff-1, top-e, flat-1,
reports-1). Each row says what the fix is and which run shows it, or that it
is still open.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Both trees were set by wire repeaters. The quadrant put a buffer every
       100 um (2.2 ns to its registers) and the top's trunk and H-tree put a
       weak buffer every 700 um on the default wire (about 4.8 ns to the
       quadrant pins). Flat insertion was 7.00 ns against 5.1 ns.
     - serious
     - The insertion budget is in the specification (section Clock
       structure). Quadrant tree at 300 um with long leaves split, top trunk
       of strong buffers 1,400 um apart on Metal4 and Metal5, a buffer after
       the test clock mux and after each root gate.
     - flat-8 (release-4, ``LANE_FIFO_DEPTH`` 16): insertion 4.562 ns at
       slow, fixed; ``clk_tdc`` skew 0.772 ns at slow (0.358 ns at fast) is
       open, nearly all inside the quadrant's tree (0.664 ns by the
       quadrant's own sign-off figure); a rebuilt quadrant tree
       (q-cts-5, behind ``QUADRANT_CLOCK_BALANCE=1``) spread 0.155 ns at
       the clock-tree stage and 0.517 ns routed (q-route-5), with setup
       -0.918 ns, and was not taken in (``runs/clock-4.rst``)
   * - C2
     - The top's own registers and the divided-clock gates were clocked 2 to
       3 ns ahead of the quadrants' registers (flat skew 3.28 ns, crossing
       skew 2.103 ns).
     - serious
     - Taps behind the root gates and at the hub, as long as the paths they
       stand in for. The clk_rd gate is tapped five stages early: four at
       the tree stage and one more by the top's clock ECO (six until
       flat-3, five in flat-l, four in flat-7); every unit clock gate and
       the clk_arr gate three; trunk and H-tree at three times the minimum
       spacing.
     - flat-8 (release-4): every crossing direction within 0.3 ns at both
       corners, slow 0.169 to 0.198 ns, fast 0.070 to 0.125 ns; flat-7,
       before the clock ECO, had ``clk_tdc`` to ``clk_rd`` at 0.302 ns at
       slow
   * - C3
     - In ``shift`` the ring node shifted about 2.5 ns ahead of the rest
       (shift hold -0.761 ns, port skew 2.56 ns).
     - serious
     - A chain on the ring mux's ``scan_clk`` input as long as the trunk and
       the hub tap, two stages longer since top-h; ``scan_en`` stays timed.
     - top-signoff-1: shift hold met at every corner, fixed at the top;
       flat-8 shift: hold -0.010 ns (slow) on the ring node's input ports,
       whose budget flat counts from an earlier mean arrival, open
   * - C4
     - 104 slew, 34 load and 2 fanout misses at the top, at antenna cells
       and hold buffers.
     - minor
     - Margins of 50% on slew and load, repeaters on nets over 500 um, the
       electrical repair legalized before detailed routing, tree roots over a
       fanout of 8 split.
     - top-signoff-1: no slew, load or fanout miss, fixed
   * - C5
     - Quadrant setup -0.114 ns, 9 slew and 3 load misses, 42 clock pins at
       264 ps, 3 antenna nets in the signed-off layout.
     - serious
     - Long clock leaves split, repair margins, antenna repair in the ECO,
       no double-spacing rule on the clock roots.
     - signoff-4: SIGNOFF PASS (setup +0.055 ns, hold +0.031 ns, no
       electrical miss), after a second ECO round, clock buffers cloned over
       the fanout limit and the SPEF's escaped names read in full; fixed.
       At depth 16, signoff-6 missed slew and load on 16 pins, and the ECO
       now sizes up their drivers (signoff-7: SIGNOFF PASS)
   * - C6
     - The quadrant kept its own copy of the per-chain scan procedures, its
       flow SDC timed ``scan_en`` without a reference pin, and its
       parasitics and ECO reran on every call.
     - minor
     - The procedures live once in ``flow/lib/scan.tcl``; ``scan_en`` counts
       from the mean arrival; the parasitics stage is keyed on its database
       and the ECO on the SPEF without its date line.
     - floorplan check on the placed quadrant of ``256e85e`` (8 chains of 742 and 743 flops, as before)
   * - C7
     - The top's DRC with the extra rules never finished.
     - minor
     - Run with ``patience = 4``. Two flat single-threaded parts ran over
       2 h 13 min without ending and were stopped.
     - top-signoff-2 with ``patience = 2``: 0 markers in 8 of 9 parts,
       part 4 (LU.c, LU.c1) timed out after 360 min. The top's runs now leave
       the extra rules out (``decks.extra_rules = false``, as at its release),
       and ``make latchup-top`` runs the kit's LU.c and LU.c1 on the top's own
       cells in 21 windows of 400 um: 0 markers (latchup-1). Open as a
       ``tool:`` row, with the stand-in's windows listed as a weakness
   * - C8
     - ``levels`` and ``record`` open.
     - minor
     - The rebuilt quadrant's whole run is recorded with ``--record``.
     - signoff-4 for the quadrant and top-signoff-2 for the top, both
       recorded, ``levels`` passing on both; fixed
   * - C9
     - The specification planned 18,000 cells a quadrant.
     - minor
     - The planned size is the measured one (43,777 logic cells), with the
       8,241.60 um die (H5).
     - specification, section Units

Found sound
-----------

The review also recomputed these and found them sound. The SRAM read stage
(5.25 to 5.57 ns clock to output at the slow corner) fits 7.5 ns with 5% OCV
and the uncertainty. The descriptor lookup, the arbitration and stall loop and
the forwarding loop each fit one cycle. The latency is 8 of 10 edges. The
quadrant's pins fit the gap between its north macros. The 2% and 1% shares
of the IR drop add to 3%. Throughput at 50% occupancy with a FIFO depth of 16
holds by an analytic estimate, which the ``workload`` run has to confirm.
