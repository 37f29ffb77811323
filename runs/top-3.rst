top-d: the top with its scan chains through the quadrants first
================================================================

A trial of the new scan order, from the working tree after ``e625786`` (the
order of this trial was not committed as such; ``e0c7d28`` holds the version
that followed from it). It ran the top flow on 3 threads into its own build
folder, on the quadrant's views and GDS after q-eco-2: placement 338 s, tree
161 s, routing 4,818 s, final 111 s, no router violation. Its sign-off run
covered every group but the decks.

Chain ``k`` now keeps the RTL's path from ``scan_in[k]`` through the four
quadrants and goes on through the top's flops to ``scan_out[k]``, ordered by
clock branch from late to early: the flops on the quadrants' root gates, then
the hub's tap and its gates, then (chain 0 only) the ring node. The top's
gate-level runs also had the bench fix of ``e625786``, and the top had its
``[[crossing]]`` entries.

.. list-table::
   :header-rows: 1

   * - Check
     - top-c
     - top-d
   * - equiv, rtl
     - 8 quadrant scan inputs differ
     - pass (only the stale pending rows fail)
   * - gatesim
     - every all-ones start fails
     - 24 of 24 runs pass
   * - crossings
     - 108 unlisted in func, 12 in shift
     - 1 unlisted, 1 reset scheme broken (below)
   * - func setup, slow
     - -3.020 ns
     - -0.978 ns, 14 endpoints
   * - func hold, fast
     - -0.144 ns
     - -0.164 ns, 94 endpoints (``scan_in`` into ``u_quad0``)
   * - shift hold, slow
     - -3.348 ns, 346 endpoints
     - -1.536 ns, 250 endpoints
   * - port-register skew, ``scan_clk`` slow
     - 2.99 ns
     - 3.00 ns
   * - electrical, slow
     - 119 slew, 49 capacitance, 4 fanout
     - 120 slew, 40 capacitance, 3 fanout

Two crossings came from the order itself. Chain 0 ended on the ring node's
acknowledge synchronizer, which then drove ``scan_out[0]``, a port that
``func`` times on ``clk_tdc``. Chain 5 ended on ``u_hub.u_arr_reset.first_stage``,
since the swap that keeps a first stage off a chain's end put another first
stage there. ``e0c7d28`` puts the ring node between the two groups of chain 0
and moves the last flop that is no first stage to the end.

The worst shift hold is no longer a scan hop. It is a functional path from
the ring node into the register file (``access_write`` to ``issue_write``),
which ``shift`` times on ``scan_clk`` with the ring node's branch about 3 ns
ahead of the hub's. The worst func setup path is a scan input (``SCD``) behind
the hold buffers that the flow put on ``u_config_stage/cfg_wdata`` for the
quadrants' inputs: the flop drives 815 fF through a 2.5 ns slew. Both come
from the clock imbalance between the levels, as do the port skew and most
electrical misses (see flat-1).

top-e: the top in make signoff
------------------------------

The top's steps of ``make signoff`` (signoff-1) on ``de998bc``, with the
quadrant of that run, 12 threads: placement 126 s, tree 88 s, routing
4,317 s (sharing the machine with a quadrant ECO trial), final 148 s, no
router violation. The TopMetal2 straps are 4.8 um wide here, since top-c's
DRC found six TM2.bR markers beside the 8 um straps. Its DRC found no marker
in the main rules (wells, front end, back end) and none in four of the six
parts of the kit's extra rules; parts 0 and 4 were still running after 68
minutes when this pass landed, so the DRC verdict of top-e is not in. The
``extra_rules = false`` setting of ``de998bc`` does nothing at the top, whose
own cell count is under 10,000, and is gone again. The rest of its sign-off
run has equiv, rtl, gatesim (24 of 24), crossings (no unlisted
crossing), bench, coverage, mutants, structure, placement, macros, grid,
routing, antenna, power, IR drop, LVS, corners, parasitics, sdc, constrained
and exceptions passing. Open, each under its pending row:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - func setup, slow
     - -1.404 ns on 15 endpoints (scan inputs behind hold buffers on
       ``u_config_stage/cfg_wdata``), -0.225 ns on ``scan_out[6]``
   * - func hold, fast
     - -0.019 ns, 2 endpoints into ``u_quad1``
   * - shift hold, slow
     - -0.761 ns on 220 functional paths from the ring node into the hub's
       branch; -1.849 ns on ``ring_out``
   * - port-register skew, slow
     - 0.728 ns in func, 2.56 ns for ``scan_clk``
   * - electrical, slow
     - 104 slew, 34 capacitance, 2 fanout misses

Flat timing, the crossing-skew report and the idle-power report wait for
this run to end and had not run when this pass landed.

The scan flush of the routed top passes through all eight chains::

    scan_flush: PASS hze_top, chains of 3279 3110 3110 3111 3106 3110 3110 3111 flops (25047 scan flops), 25081 shifts, 1279 s

q-eco-3: the ECO with antenna repair
------------------------------------

``flow/hze_quadrant/eco.tcl`` of ``b926e19`` on the routed quadrant of
signoff-1, in a variant of its own on 3 threads. One round of
``repair_antennas`` and routing left no antenna violation, where q-eco-2 and
signoff-1 kept three. ``signoff run --only antenna,slack,parasitics`` on it:
antenna passes (only the stale pending row fails), setup -0.1147 ns on the
same 2 endpoints. Its DRC was started and stopped unfinished for time, and
the quadrant's views, GDS and whole run are still those of signoff-1.
