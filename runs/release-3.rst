Release-3: both levels at LANE_FIFO_DEPTH 16, with the mended ring node
=======================================================================

This round changed three things and laid both levels out again. The ring
node takes a packet after ``rst_ring_n`` only once it has seen
``ring_in_valid`` low, the lane FIFOs hold 16 entries, and ``make signoff``
ends non-zero when a step misses outside ``signoff/pending``. The quadrant
was laid out from synthesis (``runs/q-route-6.rst``), and the top on its new
views. The bench's workload and ring cases are in ``runs/wl-1.rst``.

Runs
----

release-3a was ``make signoff`` from a clean checkout of commit
``61866c5``. Its quadrant run signoff-6 failed electrical (slew on six fine
clock gate enables, load on two placement buffers) and record (the figures
had moved from the recorded depth-8 layout). The run was stopped during the
top's sign-off run and the top's scan flush, since the quadrant had to
change. The ECO gained its sizing step (commit ``8814029``), and its two
rounds ran again.

release-3 was ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout
of commit ``8814029`` (12 pinned threads for the quadrant flow, 6 for each
step after it). Every quadrant stage came back from the build cache, keyed
on its inputs' contents. The views, the top flow (run top-p) and every
sign-off run and report ran anew.

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Result
   * - quadrant-signoff
     - signoff-7
     - ``SIGNOFF PASS hze_quadrant: 29 passed``; record N/A (14 figures
       written to ``runs/signoff.csv``)
   * - views
     - 
     - LEF and Liberty of the quadrant, one corner a session
   * - top-final
     - top-p
     - routed with 0 violations; its ECO read setup -2.47 ns on sign-off's
       parasitics of the base layout and repaired it by sizing; 0 drivers
       sized for slew and load
   * - top-signoff
     - top-signoff-4
     - ``SIGNOFF PASS hze_top: 30 passed``; record N/A
   * - four-state
     - 
     - 8 outputs known in all 554 samples after release
   * - scan-flush-quadrant, scan-flush-top
     - 
     - quadrant 8 chains of 823 and 824 flops; top 8 chains of 3,430 to
       3,603 flops (27,639), 1,537 s in Icarus
   * - flat-timing
     - flat-7
     - ``func`` met at both corners (setup +0.037 ns at slow); ``shift``
       hold -0.009 ns at slow on the ring node's inputs; exit 1
   * - crossing-skew
     - flat-7
     - ``clk_tdc`` skew 0.772 ns at slow, 0.358 ns at fast; ``clk_tdc`` to
       ``clk_rd`` crossing skew 0.302 ns at slow; exit 1
   * - idle-power
     - idle-power-7
     - could not compute: the gate-level replay in Icarus (6,661 s) left
       the window port's outputs unknown from 355.687 us, 4 of 106,305
       samples differing from the RTL and 59,005 unknown; gated flops
       99.5% (27,502 of 27,639); exit 1
   * - latchup-top
     - latchup-3
     - LU.c 0 and LU.c1 0 markers in 21 windows
   * - handoff
     - handoff-4
     - 42 files; the manifest names commit ``8814029`` as dirty (the
       recorded ``runs/signoff.csv``) and carries every step's result

From flat-7 at the slow corner::

   clk_tdc      27395      3.428      4.562    0.772 5.1 0.6  FAIL
   clk_tdc to clk_rd      84 pairs, worst  0.302 ns (limit 0.3) FAIL, u_result_merge/crossing_data[5]$_DFF_P_/CLK to u_output_packer/res_data[5]$_SDFF_PN0_/CLK
   hold  WNS   -0.009 ns  TNS     -0.028 ns      (shift)

The exit status of make signoff
-------------------------------

Every step ran, and the target ended with make's error status (2) after
the hand-off, since the idle-power report failed. The results table, as
the manifest carries it::

   # make signoff: FAIL (idle-power)
   # step quadrant-signoff: pass, SIGNOFF PASS, build/signoff/hze_quadrant
   # step top-signoff: pass, SIGNOFF PASS, build/signoff/hze_top
   # step flat-timing: listed, exit 1, a miss listed in signoff/pending as flat_timing
   # step crossing-skew: listed, exit 1, a miss listed in signoff/pending as insertion_delay
   # step idle-power: fail, exit 1

At this commit the results script keyed each script on one pending row,
whatever part of it failed, so it took the clock report's new miss (the
``clk_tdc`` to ``clk_rd`` crossing skew, 0.302 ns against 0.3 ns) as listed
under ``insertion_delay``. From commit ``3924295`` each row names the parts
that it covers. Judged again with that script, the same step logs give
``crossing-skew  fail  exit 1, 'clk_tdc to clk_rd crossing skew' is not listed``
against ``8814029``'s ``signoff/pending``, and ``listed`` against the one
that now holds the ``crossing_skew`` row.

The idle-power report failed because its gate-level replay in Icarus, which
plays the bench's workload stimulus into the final netlists, left the window
port's outputs unknown from 355.687 us on::

   MISMATCH clk_tdc at 355687000 ps ... (win_valid differs, win_data[31:0] unknown in 30 bits)
   REPLAY 106305 compared 4 mismatches 59005 unknown

signoff's own gate-level simulation of the same netlists (Verilator,
two-state, from three random starts and from all ones) passes the workload
in signoff-7 and top-signoff-4. The cause is not found. An unknown that
reached a bank or the allocator during the long coarse pass, which a
two-state simulation would not show, is one candidate. The replay took
6,661 s for the 798 us run, against 700 s for the whole report at release
1.0. This stays open (``idle_power`` in ``signoff/pending``), and ``make
signoff`` fails on it.

After it, from the same checkout, ``signoff run --release`` gave
``SIGNOFF PASS hze_quadrant: 30 passed`` (release-q-3, the record check
now compared against release-3's figures) and ``SIGNOFF PASS hze_top: 31
passed`` (release-t-4).
