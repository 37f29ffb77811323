Release-4: the clk_rd crossing, the idle-power replay and the results of make signoff
=====================================================================================

This round mended three faults that release-3 left and laid out nothing
new but a clock ECO on the top. The quadrant's layout (q-eco-12) and the
top's routed base layout (top-p) are release-3's.

Trials
------

replay-dbg-1
   The idle-power report's own replay image of release-3 (Icarus, the
   kit's models, zero-delay) on idle-power-7's stimulus cut at 355.9 us,
   with every net of the netlists dumped from 353 to 355.8 us. It gave the
   same 4 mismatches from 355.687 us as idle-power-7, in 26 minutes. Traced
   back through the top's netlist:

   * At the ``clk_tdc`` edge at 355.668 us each quadrant's ``wprog_valid``
     rose, the first window word of the frame.
   * At that same edge the top's window slices (``g_strip[q].u_window_slice``,
     on ``clk_quad[q]``) raised ``out_valid``, so they took the new
     ``wprog_valid`` at the edge that launched it. Their clock comes
     through the root gate, the 14-buffer quadrant tap chain and a tree
     below it, more zero-delay buffers than the quadrant's output flop's
     clock passes, and in a zero-delay simulation the deeper flop samples
     after its driver has changed.
   * Their data gates had not seen ``load`` high, so ``out_data`` was never
     written and stayed unknown. At the next edge the window port took
     slice 0's word (``source`` unknown, ``crossing_valid`` 1), one
     ``clk_arr`` cycle before the RTL does, and the unknown spread through
     ``source`` and the slices' handshakes.

   In silicon this path is a hold check that the sign-off runs meet (hold
   out of the blocks +0.652 ns at slow and +0.151 ns at fast, flat-7); the
   fault is the replay's. Two-state Verilator, in signoff's own gate-level
   simulation, schedules the clock network before the flops and does not
   show it.

idle-power-8
   The report with the mended replay (commit ``3ee888b``: every flop and
   latch primitive of a run-time copy of the kit's models gets 0.01 ns
   from clock to output) on release-3's netlists, as a check of the mend
   before the release run. The replay compared 106,305 samples with 0
   mismatches and 0 unknown, in about 80 minutes. Its power step then
   stopped: OpenSTA printed ``Error: stoll`` on the full-load window. Read
   by hand on the same windows (against the netlists that release-4a had
   written meanwhile), two causes showed:

   * The script set the timer's path divider to the SPEF's ``|`` while
     reading each SPEF. This timer then found none of the top's flat nets
     (96,821 warnings, every driver unannotated). Read as it stands, the
     file's own ``*DIVIDER`` applies and every net is found, as in the flat
     scripts.
   * The kit's SRAM model has parameters and two real variables, which
     Icarus writes to the VCD, and the timer's VCD reader stops on a real
     value. With only wire and reg variables kept, 861,451 pin activities
     were annotated and 2 were not.

   Both mended in commit ``4b01348``, with a test of the windows' variables.

   scan_flush.py has written its own delayed copy of the models since
   release 1.0 (0.1 ns on the flops' output buffers), so the same race was
   already kept out of the scan flush. four_state.py simulates the RTL as
   elaborated by yosys, whose registers are processes with non-blocking
   updates, so a deeper clock path cannot race them there.

top-q
   The top laid out again from synthesis with ``DIVIDED_EARLY_STAGES`` 5
   (a trial clone of commit ``464879e`` with that one change, 8 threads),
   read with sign-off's extraction and the flat scripts on signoff-7's
   quadrant:

   * Crossings at slow 0.162 to 0.187 ns, at fast 0.082 to 0.134 ns.
   * ``clk_tdc`` skew 0.770 ns at slow, insertion 4.524 ns.
   * ``func`` setup +0.037 ns at slow, hold +0.025 ns at fast.
   * ``shift`` hold at slow -0.041 ns (TNS -0.153 ns) on
     ``ring_in_data[6]`` into ``u_ring_node/in_data[6]``, against -0.009 ns
     in flat-7: the new placement moved the ring node's flops.

   Not taken in, for the shift hold that it lost.

top-p2
   top-p's routed base layout with a clock ECO ahead of its timing ECO
   (``flow/hze_top/eco_clock.tcl``, commit ``28eb239``): the ``clk_rd``
   gate's clock pin moves from ``clock_hub_tap_18_out`` to
   ``clock_hub_tap_17_out``, and only those two nets are routed again (155
   violations after the first pass, 0 after the fourth; 0 antenna
   violations). The timing ECO that follows repaired as on top-p (226 nets
   routed again there, 230 here). Read with sign-off's extraction:

   * Crossings at slow 0.169 to 0.198 ns (``clk_tdc`` to ``clk_rd`` 0.198
     ns, ``clk_rd`` to ``clk_tdc`` 0.190 ns), at fast 0.070 to 0.125 ns.
   * ``clk_tdc`` skew 0.772 ns and insertion 4.562 ns, as in flat-7.
   * ``func`` setup +0.036 ns at slow (+0.037 in flat-7), hold +0.025 ns
     at fast.
   * ``shift`` hold at slow -0.010 ns, TNS -0.029 ns (flat-7: -0.009 and
     -0.028 ns).

   Taken in (commit ``28eb239``); release-4 runs it as the top's ECO.

The results of make signoff
---------------------------

``scripts/flat_sta.py`` now prints one ``failed part: MODE CORNER PART``
line for each part that a session's verdict names, and a part that no row
holds when a check fails without naming one; ``scripts/signoff_results.py``
reads only those lines (commit ``0feedc6``). The rules in the Makefile name
``shift slow hold slack`` and ``func slow clk_tdc skew``. The script tests
cover a listed part in another mode or corner and a verdict line with no
part line; the requirements leave tests of build scripts out of scope, and
these are the project's own.

Release runs
------------

release-4a was ``make signoff SIGNOFF_RECORD=--record`` from a clean
checkout of commit ``28eb239`` (12 pinned threads, 6 for each step). Every
flow stage of both levels came back from the build cache but the top's
ECO stage, whose key now hashes ``eco_clock.tcl``; it made top-p2 again.
signoff-8 gave ``SIGNOFF PASS hze_quadrant: 29 passed`` and top-signoff-5
``SIGNOFF PASS hze_top: 30 passed``. The run was stopped once its
idle-power step had begun, because that step's power reading had to change
(idle-power-8 above), and it was started again from the new commit.

release-4 was ``make signoff SIGNOFF_RECORD=--record`` from a clean
checkout of commit ``4b01348``, in the same folder and with the same
threads. Every flow stage of both levels came back from the build cache,
the top's ECO stage with release-4a's top-p2. Every sign-off run and report
ran anew.

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Result
   * - quadrant-signoff
     - signoff-9
     - ``SIGNOFF PASS hze_quadrant: 29 passed``; setup +0.037 ns, hold
       +0.025 ns; figures as signoff-7's
   * - views
     -
     - LEF and Liberty of the quadrant, one corner a session
   * - top-final
     - top-p2
     - every stage up to date
   * - top-signoff
     - top-signoff-6
     - ``SIGNOFF PASS hze_top: 30 passed``; setup +0.036 ns (top-p +0.044),
       hold +0.069 ns (top-p +0.029), IR 0.080%
   * - four-state
     -
     - 8 outputs known in all 554 samples after release
   * - scan-flush-quadrant, scan-flush-top
     -
     - quadrant 8 chains of 823 and 824 flops; top 8 chains of 3,430 to
       3,603 flops (27,639), 1,400 s in Icarus
   * - flat-timing
     - flat-8
     - ``func`` met at both corners (setup +0.036 ns at slow, hold +0.025
       ns at fast); ``shift`` hold -0.010 ns at slow (TNS -0.029 ns) on
       ``ring_in_data[4]`` to ``[7]`` into ``u_ring_node/in_data``; exit 1,
       its one failed part ``shift slow hold slack``
   * - crossing-skew
     - flat-8
     - ``clk_tdc`` skew 0.772 ns at slow, 0.358 ns at fast; insertion
       4.562 ns; crossings at slow 0.198 (``clk_tdc`` to ``clk_rd``),
       0.190, 0.171 and 0.169 ns, at fast 0.095, 0.125, 0.074 and 0.070 ns;
       exit 1, its one failed part ``func slow clk_tdc skew``
   * - idle-power
     - idle-power-9
     - the replay's outputs equal the RTL's in 106,305 of 106,305
       ``clk_tdc`` samples, none unknown, and all 315 ring bytes in order;
       full load 178.025 mW, idle 6.296 mW, 3.54% (SRAMs apart: 65.633
       and 0.017 mW); each quadrant 0.6% of its own full load, the top
       34.6%; 99.5% of flops gated; 5,204 s
   * - latchup-top
     - latchup-4
     - 21 windows, LU.c 0 and LU.c1 0 markers
   * - results
     -
     - every step ``pass`` or ``listed``: flat-timing's ``shift slow hold
       slack`` under ``flat_timing``, crossing-skew's ``func slow clk_tdc
       skew`` under ``insertion_delay``; ``make signoff: every step passed
       or is listed in signoff/pending``, status 0
   * - handoff
     - handoff-5
     - 42 files; its manifest records every step's result ("make signoff:
       every step passed or is listed in signoff/pending") and names commit
       ``4b01348`` as dirty, since the ``--record`` runs wrote
       ``runs/signoff.csv`` in the checkout; that file is committed after
       the run

``make signoff`` ended with status 0. The top's pictures in ``runs/`` are
of top-p, before the clock ECO moved one pin; they were not drawn again.

After release-4, ``signoff run --release`` of each level from the same
checkout, with release-4's ``runs/signoff.csv`` in it: release-q-4 gave
``SIGNOFF PASS hze_quadrant: 30 passed`` and release-t-5 ``SIGNOFF PASS
hze_top: 31 passed``, ``record`` passing in both.
