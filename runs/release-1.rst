Release-1: the top's whole run to its end, and the release runs
===============================================================

This pass changed no layout. It ran the top's whole sign-off run on top-o
(commit ``7c03466``'s layout) again to its end, now beside a release run of
the top, ran the flat checks and the idle-power report again on the final
netlists, and looked at where the quadrant's clock skew comes from.

The pending rows ``hze_top:drc`` and ``hze_top:record`` were taken out
first (commit ``47de32c``): the tool fails a run in which nothing falls
under a pending row of its own checks.

top-signoff-2
-------------

``signoff run signoff/hze_top.toml -j 7 --record`` at commit ``47de32c``,
started at 07:21 with ``patience = 2`` (a time-out of 360 min for each DRC
part). Every check but DRC passed, among them slack (42 of 42 items),
clocks, electrical, LVS, IR drop, gatesim, mutants (968 s), levels and
goals, and the record wrote 15 figures to ``runs/signoff.csv``. DRC's main
rules and extra-rule parts 0, 1, 2, 3 and 5 ended with 0 markers; part 4
(LU.c and LU.c1) did not end. As printed::

    ERROR drc          2 of 3 items passed, 21963 s
            error run: klayout had not finished after 360 minutes (patience = 3 triples every time-out); see .../drc/extra4.log
    SIGNOFF FAIL hze_top (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

release-t-1
-----------

``signoff run signoff/hze_top.toml -j 7 --release`` at commit ``47de32c``,
started beside top-signoff-2 at 07:21. Its verdict as printed::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hze_top: run once with --record, and commit it
    SIGNOFF FAIL hze_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Every other check passed, DRC in 804 s with the note ``the kit's extra
rules were not run: this is a release of over 10,000 cells``; the release
bars leave them out on a die of this size, as they did on the quadrant
(release-q-1). The record check needs the top's row in
``runs/signoff.csv``, which only a whole ``--record`` run writes.

flat-5 and idle-power-5
-----------------------

``make crossing-skew``, ``make flat-timing`` (4 threads each) and
``make idle-power`` on signoff-4's and top-signoff-2's netlists and
parasitics, whose layout is top-o's as in flat-4. Every figure equals
flat-4's and idle-power-4's:

- ``clk_tdc`` insertion 4.558 ns at slow, skew 0.845 ns at slow (FAIL) and
  0.410 ns at fast; every crossing direction within 0.3 ns at both corners
  (slow 0.173 to 0.283 ns, fast 0.085 to 0.104 ns).
- ``func`` setup -0.146 ns at slow on ``scan_out[7]``; ``shift`` hold
  -0.099 ns at slow and -0.042 ns at fast on the ring node's inputs; the
  rest met.
- idle 5.991 mW of 153.377 mW at full load, 3.91%, 99.5% of flops gated
  (644 s).

Where the quadrant's skew comes from
------------------------------------

``clk_tdc`` arrival at the quadrant's 5,950 clock pins, slow corner, read
with the project's SDC in OpenROAD (a one-off reading, not a project check):

.. list-table::
   :header-rows: 1

   * - Database
     - Parasitics
     - Earliest
     - Latest
     - Spread
     - 1st to 99th percentile
   * - clock-tree stage (``4_cts.odb``)
     - placement estimate
     - 1.472 ns
     - 1.929 ns
     - 0.457 ns
     - 0.363 ns
   * - signed-off layout (q-eco-6)
     - sign-off's extraction
     - 1.464 ns
     - 2.129 ns
     - 0.665 ns
     - 0.514 ns

Two causes add up:

- At the clock-tree stage the tree builder's latency balancing leaves the
  gated subtrees of unequal depth. The 190 clock gates' registers arrive
  from 1.48 ns (lane FIFO rows, bank read sides: two buffer levels below
  the gate, 7 to 8 stages in all) to 1.88 ns (the descriptor zones' fine
  and coarse gates: three levels below the gate, 10 to 11 stages).
- After it, the repairs add up to 0.3 ns on some branches: the ECO's clone
  of the bank history gates' root buffer puts a second ``sg13g2_buf_16`` on
  the ``sg13g2_slgcp_1`` output (bank 3's history registers 0.31 ns later
  than at the clock-tree stage), and the long-leaf split adds a stage to
  some of the zones' fine trees (zone 24's among them). The registers move 0.067 ns later on the mean.

Flat, the quadrants' registers lie between 3.71 and 4.46 ns and the top's
between 4.14 and 4.56 ns. Even with the quadrant at its clock-tree stage
spread, the top's registers lie late enough that the flat skew would stay
above 0.6 ns: closing it needs both the gated subtrees balanced (delay
buffers ahead of the early gates, written as a scripted step after the tree
is built, and the clone and split taken below the gate's root buffer) and
the top's taps moved about 0.2 ns earlier together.

q-cts-bl: the clock-tree stage of the quadrant run again in a folder of
its own on q-place-5's placement, with ``-balance_levels`` added to the
tree builder's arguments. The tool warns ``-balance_levels is obsolete``
and the tree comes out the same as the base's ``4_cts.odb`` (1.472 to
1.929 ns, 0.457 ns, every sink's arrival equal), so the flag changed
nothing, and the stage repeats from the same placement.

q-bal-1 and q-bal-2: delay buffers ahead of early subtrees, a one-off
script on q-cts-bl's database (not in the flow). Each subtree's mean
arrival at slow with placement parasitics sets how many ``sg13g2_buf_8``
(0.11 ns each) go in front of it, up to a target percentile of all the
means; the buffers sit at the subtree's root and are legalized.

.. list-table::
   :header-rows: 1

   * - Trial
     - Subtree
     - Buffers
     - Earliest
     - Latest
     - Spread
     - 1st to 99th percentile
   * - clock-tree stage
     -
     - 0
     - 1.472 ns
     - 1.929 ns
     - 0.457 ns
     - 0.363 ns
   * - q-bal-1, to the 90th percentile
     - each clock gate (189)
     - 143
     - 1.481 ns
     - 1.929 ns
     - 0.448 ns
     - 0.282 ns
   * - q-bal-2, to the 90th percentile
     - each leaf buffer (1,629)
     - 1,378
     - 1.645 ns
     - 2.118 ns
     - 0.473 ns
     - 0.313 ns
   * - q-bal-2, to the 97th percentile
     - each leaf buffer
     - 2,012
     - 1.719 ns
     - 2.141 ns
     - 0.423 ns
     - 0.364 ns

Balancing at the gates narrows the bulk by 0.08 ns, but the ungated
registers of the scan engine's tree (1.48 to 1.58 ns) are then the
earliest, and the spread stays at 0.45 ns. Balancing at the leaves loads
the parent nets with the added buffers' inputs and makes every register
later, the latest by 0.19 ns: a first-order count of buffers does not
close it. A balancing step would have to iterate with the timer, and
take the ungated tree and the repairs after the tree into account. None
of this went into the flow.

Hand-off SDC
------------

The hand-off now writes each level's SDC for each mode and corner on the
final layout with that corner's parasitics (``flow/lib/handoff_sdc.tcl``),
with every port budget's reference register named. A first run on
signoff-4's quadrant at slow named the same reference register as
sign-off's own ``effective.sdc`` (``u_descriptors/g_zone[45].cstart[11]``);
at typical and fast, sign-off names other registers, so each corner gets
its own file.

handoff-2: ``make handoff`` at commit ``1d4d02a`` (clean), 10 min: 42 files
with ``manifest.tsv``, from signoff-4, top-signoff-2's layout and
parasitics, flat-5 and idle-power-5. Read back once in OpenSTA with only
the hand-off's own top netlist, slow SPEF, the quadrant's slow view and
``hze_top.func.slow.sdc`` (none of the sign-off tool's procedures), the file gave no warning,
setup WNS 0.00 ns and worst hold slack +0.17 ns at slow.
