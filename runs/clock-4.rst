Clock-4: a rebuilt quadrant clock tree, judged at the tree stage and routed
==========================================================================

This pass tried the quadrant's clock tree again, as the fourth attempt at
the flat ``clk_tdc`` skew (0.845 ns at slow against 0.6 ns, flat-6). The
tree came out within 0.155 ns at the clock-tree stage, but 0.517 ns once
routed, and the routed trial missed setup by 0.918 ns. It is not taken into
the flow. Release 1.0's layout, flow keys and figures are unchanged. The
trial tree stays in the repository behind ``QUADRANT_CLOCK_BALANCE=1``
(commits ``69cf0b7`` and ``a38af30``), which is off by default.

Every figure below is ``clk_tdc`` arrival at the quadrant's 5,950 clock
pins, from the quadrant's clock pin, read in OpenROAD or OpenSTA with the
project's SDC. These are one-off readings, not project checks. "Spread" is
the latest arrival less the earliest, at slow unless a corner is named.

Where signoff-5's spread comes from
-----------------------------------

signoff-5's netlist and slow SPEF, read again: 1.537 to 2.235 ns (0.698 ns),
1st to 99th percentile 1.563 to 2.103 ns.

- The long-leaf split of ``flow/hze_quadrant/clock_post.tcl`` puts a buffer
  below each leaf whose sinks span more than 200 um. 2,990 of the 5,950
  sinks sit behind such a buffer. Grouped by clock gate and depth, their
  means run from 1.84 to 2.09 ns, against 1.71 to 1.85 ns for the gated
  sinks without one.
- From the clock-tree stage (placement parasitics) to sign-off, the bank
  history gates' sinks grew by a median of 0.20 to 0.25 ns. The ECO's clone
  had put a second ``sg13g2_buf_16`` on the ``sg13g2_slgcp_1`` output there.
  The descriptor zones' gated sinks grew by 0.08 to 0.09 ns, and the
  register block's by 0.10 ns. The lane FIFO rows, the bank read sides and
  the ungated registers grew by only 0.03 ns.
- 485 buffers of the tree drive sinks beside other clock cells. Those sinks
  come one stage early.

Trial tree (``QUADRANT_CLOCK_BALANCE=1``)
-----------------------------------------

``flow/hze_quadrant/clock_post_balanced.tcl`` and ``clock_balance.tcl``,
with ``flow/lib/balance.tcl``, run after the tree builder in place of
``clock_post.tcl``:

- A long leaf is split by a copy of its buffer on the same input, not by a
  buffer below it (530 leaves).
- Sinks on an inner net get a leaf ``sg13g2_buf_8`` of their own (485
  nets).
- Clock buffers over a fanout of 8 are copied at this stage (14), so the
  ECO's clone has nothing to do.
- The buffers under each of the 189 clock gates are placed beside the gate,
  so the weak gate drives only short wires.
- Latency balance: each leaf whose latest sink is early against the target
  gets one of ten delay-cell chains, from ``sg13g2_buf_8`` to two
  ``sg13g2_dlygate4sd2_1``. The target is the 99.5th percentile of the
  leaves' latest sinks less 0.03 ns. Three more rounds measure again and
  move each leaf to the nearest entry. A buffer that drives other clock
  cells besides sinks is never delayed, since that would move its whole
  subtree.

The first try of the balance also delayed such buffers, and every round
moved the whole tree later (spread 0.597 to 0.661 ns, target drifting from
1.943 to 2.582 ns). The second fixed the target at round 0, but left 485 mixed
buffers alone (0.500 to 0.522 ns). The inner-net leaves came in with the third.

Runs
----

q-cts-5: the clock-tree stage on release 1.0's placement, with the trial
tree. The run that made the figures had the same steps in
``clock_post.tcl``. ``make -C flow quadrant-cts QUADRANT_CLOCK_BALANCE=1``
at ``69cf0b7`` and again at ``a38af30`` wrote the same ``4_cts.odb``
(SHA-1 ``60ff9fe9``), each in a build folder of its own. The stage's own
log reads:

.. list-table::
   :header-rows: 1

   * - Step
     - Earliest
     - Latest
     - Spread
     - 1st to 99th percentile
   * - release 1.0's tree at this stage (``4_cts.odb`` of signoff-5's flow)
     - 1.546 ns
     - 2.026 ns
     - 0.480 ns
     -
   * - trial tree before balance
     - 1.535 ns
     - 2.166 ns
     - 0.631 ns
     - 0.483 ns
   * - after balance, round 3
     - 1.972 ns
     - 2.127 ns
     - 0.155 ns
     - 0.099 ns

2,343 delay cells went in front of 1,586 of the 1,629 leaves. The stage
ended with setup -0.00 ns and hold +0.05 ns on the flow's own estimate.
Release 1.0's stage had ended at -0.43 ns and +0.02 ns.

q-route-5: global and detailed routing of q-cts-5. Global routing had no
overflow, and its repair left setup at -0.130 ns on
``g_bank[3].u_pipeline.history_data[11]``. Detailed routing took 2,720 s
and left 0 violations. Read with sign-off's extraction of that database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
     - Spread
     - 1st to 99th percentile
     - Setup WNS
     - Hold WNS
   * - slow
     - 1.879 ns
     - 2.396 ns
     - 0.517 ns
     - 0.367 ns
     - -0.918 ns
     - -0.19 ns
   * - fast
     - 0.805 ns
     - 1.082 ns
     - 0.277 ns
     - 0.195 ns
     - +2.13 ns
     - -0.11 ns

Against the tree stage's estimate, the routed arrival is 0.076 ns later on
the mean, with a standard deviation of 0.069 ns, but from -0.129 to
+0.338 ns. The tails are long clock wires:

- Zone 0's fine-gate root to a split copy: +0.32 ns estimated, +0.52 ns
  routed.
- Bank 1's read-gate branch: +0.43 ns estimated, +0.25 ns routed.

The worst setup path runs from ``u_regs/request_address[0]`` to
``u_descriptors/register_cstart[7]``, on the descriptor table's register
read port. Its data path takes 7.79 ns, with one ``sg13g2_nor3_1`` stage at
1.66 ns. In signoff-5 the same port's worst path met with +0.055 ns, and
its data path took 6.08 ns. The trial adds 3,372 cells to the tree (delay
cells, split copies, leaf buffers, copies), and their legalization moves
logic cells around. That is a likely cause of the slower data path, but no
run has shown it.

Trim against the extracted wires (one-off readings, not in the repository)
--------------------------------------------------------------------------

A trim gave each leaf's delay cells other masters of the same count, in the
timer, on q-route-5's database with sign-off's slow extraction, with no
rerouting. Its ladders were the chain delays read on that database.

.. list-table::
   :header-rows: 1

   * - Reading
     - Rule
     - Spread
     - 1st to 99th percentile
   * - q-trim-1
     - target at the 99.5th percentile, ladder of the tree stage, 1 round
     - 0.509 ns
     - 0.368 ns
   * - q-trim-2
     - same target, measured ladder, then one entry a round, 5 rounds
     - 0.466 to 0.480 ns
     - 0.309 to 0.312 ns
   * - q-trim-3
     - same, each leaf to its least-cost entry, late leaves at double cost
     - 0.651 ns
     - 0.467 ns
   * - q-trim-4
     - target at the median, only leaves more than 0.1 ns off, 3 rounds
     - 0.457 ns (0.443 ns after round 0)
     - 0.273 ns
   * - q-trim-5
     - as q-trim-4, masters of the same width only (no cell moves)
     - 0.488 ns
     - 0.359 ns

Moving many leaves makes it worse: a delay cell's input load sits on a net
shared with its siblings, so every change moves them too. Three kinds of
leaf are stuck:

- 43 leaves had no delay cell at all, because they were late at the tree
  stage. Routed, some came out 0.3 ns early.
- The ladder has no single cell between ``sg13g2_dlygate4sd2_1`` (0.38 ns)
  and ``sg13g2_dlygate4sd3_1`` (0.68 ns).
- ``sg13g2_buf_8`` is the fastest entry.

q-eco-10: the quadrant's first ECO round on q-route-5, with q-trim-4's
trim after the clone. This was an ECO script of this pass, not committed.

- The clone copied 18 clock buffers, because it counts the antenna diodes
  on the gate roots as loads.
- The trim took the spread from 0.534 to 0.473 ns (1st to 99th percentile
  0.301 ns).
- The setup repair took WNS from -0.991 to -0.470 ns by sizing.
- 3,494 nets went to be routed again. The detailed router reported
  22,524 violations after its first pass. Release 1.0's ECO rounds route
  in about 2 min.
- The run was stopped after about 12 minutes of routing. It is not in the build
  cache of release 1.0.

q-eco-11: q-eco-10 run again to its end, from 22:52 to 00:14. Its clone,
trim and setup repair printed the same lines. The detailed router went
from 22,524 to 7,117 violations in its second pass and reached 0 after a
few more passes. The antenna rounds then routed again and left 1 net with
2 pin violations. No extraction or reading of its result was made, and
the second ECO round was not run.

Conclusions
-----------

- The structural causes are real and the trial removes them: the split's
  extra stage, the clone on the gate, and the sinks on inner nets. At the
  tree stage the spread falls from 0.631 to 0.155 ns.
- A balance that is judged on placement parasitics does not survive
  routing here: the long clock wires of the tree move single leaves by up
  to 0.34 ns.
- Three things are still needed:
  - a delay cell for every leaf, so a trim can move it either way;
  - a trim ladder of cells with one footprint, with finer steps;
  - the data-path cost of the 3,372 added cells, found and mended before
    routing.
- The flat figure could not be read: the trial was not taken through the
  ECO, the views and the top.
- Release 1.0's layout, keys and sign-off results were kept. The build
  cache was returned to its state before this pass.
