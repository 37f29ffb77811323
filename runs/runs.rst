Runs
====

Every flow run that decided something. All are at 7.5 ns, slow corner
(1.08 V, 125 C), with scan flops, the RTL's clock gates, 5% derates and the
setup uncertainty of 0.225 ns. Quadrant runs used 6 pinned threads. Up to
q-place-5, timing is after placement repair with ideal clocks; q-cts-1 has a
clock tree and placement parasitics; from q-route-1 on, quadrant timing is
sign-off's, on extracted parasitics, and hold is the worse of the slow and
fast corners. Top runs top-a and top-b rest on views of the placed quadrant
and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Logic cells
     - Logic area (um2)
   * - q-synth
     - ``ccacc3a``
     - synthesis at depths 8, 16, 24
     - 
     - 
     - 
     - 
     - 
     - 43,777 / 45,351 / 47,256
     - 620,654 / 662,762 / 705,630
   * - q-place-1
     - ``ccacc3a``
     - global placement, depth 16
     - -0.067
     - -0.067
     - -0.013
     - 0 (probe)
     - not run
     - 45,349
     - 758,225
   * - q-place-2
     - ``c4f77f7``
     - global placement, depth 8, old outline
     - -0.008
     - -0.014
     - 0.001
     - not run
     - not run
     - 43,775
     - 706,587
   * - q-place-3
     - ``c4f77f7`` with the outline of ``7f026c9``
     - global placement, depth 8, new outline
     - -0.366
     - -0.376
     - 0.010
     - not run
     - not run
     - 43,775
     - 706,622
   * - q-place-4
     - ``7f026c9``
     - global placement, depth 8
     - -0.123
     - -0.529
     - 0.023
     - not run
     - not run
     - 43,750
     - 707,836
   * - q-place-5
     - ``df43f22``
     - global placement, depth 8
     - +0.132
     - 0
     - 0.002
     - not run
     - not run
     - 43,753
     - 707,877
   * - q-cts-1
     - ``e0c9adc``
     - clock tree and repair
     - -0.18
     - 
     - +0.05
     - 
     - 
     - 43,753
     - 
   * - q-route-1
     - ``e0c9adc``
     - routed, GDS, whole sign-off run
     - -1.069
     - -27.46
     - -0.087
     - 0
     - 0
     - 43,753
     - 899,353
   * - q-eco-1
     - ``20cf8a1``
     - timing ECO with new nets
     - -2.201
     - -51.72
     - met
     - 
     - 0 (router)
     - 43,753
     - 
   * - q-eco-2
     - ``2a6c1a6``
     - timing ECO by sizing, whole sign-off run
     - -0.114
     - -0.177
     - met
     - 
     - 0
     - 43,753
     - 901,096
   * - top-a
     - scripts before ``2a6c1a6``
     - top routed on placed-quadrant views
     - -0.531
     - -3.87
     - -2.302 (shift)
     - 0
     - 0 (router)
     - 4,804 top
     - 
   * - top-b
     - scripts before ``2a6c1a6``
     - top routed, units moved to the centre
     - -1.151
     - -28.9
     - -1.265 (shift)
     - 0
     - 0 (router)
     - 4,804 top
     - 
   * - top-c
     - ``2a6c1a6``, nets renamed by ``a2dc9b4``
     - top routed on the routed quadrant's views, GDS, sign-off run without decks
     - -3.020
     - -20.16
     - -3.348 (shift)
     - 0
     - not run
     - 3,576 top
     - 189,884
   * - signoff-1 (quadrant)
     - ``e3ad4d5``
     - make signoff from a clean clone, whole sign-off run
     - -0.114
     - -0.177
     - met
     - 0
     - 0
     - 43,753
     - 901,096
   * - top-d
     - working tree after ``e625786``
     - trial of the new scan order, sign-off without decks
     - -0.978
     - 
     - -1.536 (shift)
     - 0
     - 0 (router)
     - 3,576 top
     - 
   * - top-e
     - ``de998bc``
     - top of signoff-1, whole sign-off run
     - -1.404
     - 
     - -1.849 (shift, output)
     - 0
     - 0 (router)
     - 
     - 
   * - q-eco-3
     - ``b926e19``
     - ECO with antenna repair, partial sign-off
     - -0.115
     - 
     - met
     - 
     - 0 (router)
     - 
     - 
   * - q-cts-2
     - ``256e85e``
     - clock tree, 300 um buffer distance, long leaves split
     - -0.43
     - -0.48
     - +0.02
     - 
     - 
     - 
     - 
   * - q-route-2
     - ``256e85e``
     - global route with repair, stopped in hold repair after 2 h 35 min
     - +0.019
     - 
     - -0.036 (stopped)
     - 0
     - not run
     - 
     - 
   * - top-f
     - ``256e85e``
     - global route with repair, detailed routing unfinished at landing
     - -0.021
     - -0.1
     - -0.622 (flow SDC)
     - 0
     - 12 (router, pass 41)
     - 
     - 
   * - q-cts-3
     - ``f3dc3af``
     - clock tree as q-cts-2, from an empty build folder
     - -0.43
     - 
     - +0.02
     - 
     - 
     - 
     - 
   * - q-route-3
     - ``95d5364``
     - global route with hold repair past -0.2 ns only; detailed routing stopped at its 12th pass with 149 violations on clock root nets under the double-spacing rule
     - +0.019 (-0.451 after diodes)
     - 
     - -0.189 (2 endpoints)
     - 0
     - 149 (router, stopped)
     - 
     - 
   * - q-route-4
     - ``71966de``
     - clock tree with no double-spacing rule, route in 2,177 s on 6 threads
     - +0.010 (global route)
     - 
     - met (global route)
     - 0
     - 0 (router)
     - 43,753
     - 
   * - q-eco-4
     - ``71966de``
     - timing ECO against sign-off's parasitics, 663 s
     - -0.86 before, +0.052 after (ECO's own figure)
     - -22.51 before
     - -0.06 before, 3 hold buffers
     - 
     - 0 (router)
     - 
     - 
   * - signoff-2
     - ``1d390b6``
     - whole sign-off run of the ECO'd quadrant, ``--record``; SIGNOFF FAIL, 24 checks pass
     - -0.206 (2 endpoints)
     - -0.225
     - -0.024 (2 endpoints)
     - 0
     - clean (DRC and LVS)
     - 43,753
     - 
   * - top-g1
     - ``f861327``
     - route on q-cts-3's views; unit gates behind their taps; detailed routing held at 1 to 12 shorts between overlapping cells
     - 
     - 
     - -0.622 (flow SDC)
     - 0
     - 1 (router, pass 60, stopped)
     - 
     - 
   * - top-g
     - ``f3dc3af``
     - gate taps, legalized post-route repair, padding; routed in 299 s
     - +0.06 (global route, slow, sign-off SDC)
     - 
     - +0.11 at fast (global route)
     - 0
     - 0 (router)
     - 
     - 
   * - top-h
     - ``8ef1bf0``
     - repair margins of 0.8 ns setup and 0.2 ns hold, ring test clock two stages longer; sign-off's logic, layout and timing groups on quadrant views from its clock tree
     - -0.240 (6 endpoints)
     - -1.21
     - +0.024
     - 0
     - 0 (router)
     - 
     - 
   * - top-i
     - ``71966de``
     - tree roots over a fanout of 8 split, 50% slew and load margins; sign-off's logic, layout and timing groups on the quadrant's clock-tree views
     - +0.545
     - 0
     - +0.082
     - 0
     - 0 (router)
     - 
     - 
   * - top-j
     - ``1d390b6``
     - repeaters on nets over 500 um, on the rebuilt quadrant's views, timing ECO; sign-off's logic, layout, timing and LVS groups on signoff-2's views
     - +0.123
     - 0
     - +0.059
     - 0
     - 0 (router)
     - 3,576
     - 
   * - flat-3
     - ``1d390b6``
     - flat ``func`` timing and clock report of signoff-2 and top-j's extracted layouts, slow and fast
     - -0.206
     - -0.899
     - -0.022 at fast
     - 
     - 
     - 
     - 
   * - idle-power-3
     - ``f3dc3af``
     - idle-power report on netlists written from both levels' clock-tree databases, no wires
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - drc-2
     - ``de998bc``
     - top-e's DRC with extra rules, two flat parts stopped
     - 
     - 
     - 
     - 
     - 0 in 7 of 9 parts
     - 
     - 
   * - q-eco-5
     - ``8cfa973``
     - two ECO rounds on signoff-2's base; 4 clock buffers cloned
     - +0.065 (ECO's own)
     - 
     - +0.030 (ECO's own)
     - 
     - 0 (router)
     - 
     - 
   * - signoff-3
     - ``dcc64a7``
     - whole run of q-eco-5, stopped after 23 checks; hold failed on a register whose clock the ECO had read without wires
     - setup met
     - 
     - -0.022 (1 endpoint)
     - 
     - LVS clean
     - 
     - 
   * - q-eco-6
     - ``5325b7c``
     - two ECO rounds with the SPEF's names read in full; 4 clones, 73 hold buffers
     - +0.055 (ECO's own)
     - 
     - +0.031 (ECO's own)
     - 
     - 0 (router)
     - 
     - 
   * - signoff-4
     - ``5325b7c``
     - whole sign-off run of q-eco-6, ``--record``; SIGNOFF PASS, 29 checks pass
     - +0.055
     - 0
     - +0.031
     - 0
     - clean (DRC and LVS)
     - 43,753
     - 
   * - top-k
     - ``3c3aced``
     - top on signoff-2's routed views
     - +0.391 (own session of the sign-off SDC, func slow)
     - 
     - +0.262 (same)
     - 0
     - 0 (router)
     - 
     - 
   * - top-l
     - ``8cfa973``
     - q-eco-5's views, clk_rd gate 5 early; trial of sign-off's timing groups
     - +0.029
     - 0
     - +0.074
     - 0
     - 0 (router)
     - 
     - 
   * - top-m
     - ``8a97606``
     - q-eco-6's views, clk_rd 4 early, clk_arr on its tap; trial
     - +0.022
     - 
     - -0.079 (shift output hold)
     - 0
     - 0 (router)
     - 
     - 
   * - top-n
     - ``e8d6df5``
     - clk_arr back with the unit gates, trunk and H-tree at 0.63 um spacing; trial
     - +0.081
     - 
     - -0.020 (shift, ring inputs)
     - 0
     - 0 (router)
     - 
     - 
   * - top-o
     - ``7c03466``
     - ring test clock 2 buffers shorter; whole run top-signoff-1
     - all met
     - 0
     - all met
     - 0
     - 0 (router)
     - 
     - 
   * - flat-4
     - ``7c03466``
     - flat timing and clocks of signoff-4 and top-signoff-1, both modes
     - -0.146 (func, scan_out[7])
     - -0.146
     - -0.099 (shift, slow)
     - 
     - 
     - 
     - 
   * - release-q-1
     - ``c6513da``
     - ``signoff run --release`` of the quadrant on q-eco-6; SIGNOFF PASS, 30 checks pass (extra DRC rules left out above 10,000 cells)
     - +0.055
     - 0
     - +0.031
     - 0
     - clean (main rules and LVS)
     - 43,753
     - 
   * - top-signoff-2
     - ``47de32c``
     - whole run of the top on top-o, ``--record``, patience 2; SIGNOFF FAIL: 29 passed, DRC extra part 4 (LU.c) timed out after 360 min, every other part 0 markers
     - +0.066
     - 0
     - +0.047
     - 0
     - LVS clean; DRC part 4 not finished
     - 
     - 
   * - release-t-1
     - ``47de32c``
     - ``signoff run --release`` of the top on top-o, started beside top-signoff-2; SIGNOFF FAIL on ``record`` alone (no row for the top in ``runs/signoff.csv`` yet), the 30 other checks pass, extra DRC rules left out above 10,000 cells
     - all met
     - 0
     - all met
     - 0
     - clean (main rules and LVS)
     - 
     - 
   * - flat-5
     - ``47de32c``
     - flat timing and clocks of signoff-4 and top-signoff-2 (the layout of top-o again); figures equal to flat-4
     - -0.146 (func, scan_out[7])
     - -0.146
     - -0.099 (shift, slow)
     - 
     - 
     - 
     - 
   * - idle-power-5
     - ``47de32c``
     - idle power on the same netlists with typical-corner parasitics, 644 s: 3.91% (5.991 of 153.377 mW), 99.5% gated
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-t-2
     - ``27d17d0``
     - ``signoff run --release`` of the top on top-o, now with its record row; SIGNOFF PASS, 31 checks pass (extra DRC rules left out above 10,000 cells, DRC 1032 s)
     - +0.066
     - 0
     - +0.047
     - 0
     - clean (main rules and LVS)
     - 
     - 
   * - lu-flat, lu-deep, lu-scale
     - ``c3b7160``
     - trials, with an early form of ``scripts/latchup_top.py``, of the kit's LU.c and LU.c1 alone on the top's own cells (top-o's GDS without the quadrants): flat on one thread was stopped unfinished after 33 min, deep on four threads was still unfinished after 2 h 54 min; on strips of the full height, 400 um wide took 70 s and 800 um 287 s, so the time grows with the square of the rows' length
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - latchup-1
     - ``f00af12``
     - ``make latchup-top`` on top-o's GDS: 21 windows of 400 um with 20 um margins, 4 side by side, the slowest 124 s; LU.c 0 and LU.c1 0 markers, nearest top Activ 7.410 um from a quadrant outline
     - 
     - 
     - 
     - 
     - 0 (LU.c, LU.c1)
     - 
     - 
   * - signoff-5
     - ``f00af12``
     - release-2: the quadrant's whole run in ``make signoff`` from a clean checkout, q-eco-6's layout; SIGNOFF PASS, 30 checks pass, DRC with the extra rules 1,991 s
     - +0.055
     - 0
     - +0.031
     - 0
     - clean (main and extra rules, LVS)
     - 43,753
     - 
   * - top-signoff-3
     - ``f00af12``
     - release-2: the top's whole run, top-o's layout, extra DRC rules left out (``decks.extra_rules = false``); SIGNOFF PASS, 31 checks pass, ``levels`` and ``record`` among them
     - +0.066
     - 0
     - +0.047
     - 0
     - clean (main rules and LVS)
     - 
     - 
   * - latchup-2
     - ``f00af12``
     - release-2: ``make latchup-top``, 21 windows, the slowest 127 s; LU.c 0 and LU.c1 0 markers
     - 
     - 
     - 
     - 
     - 0 (LU.c, LU.c1)
     - 
     - 
   * - flat-6, idle-power-6
     - ``f00af12``
     - release-2: flat timing, clocks and idle power on signoff-5's and top-signoff-3's netlists and parasitics; figures equal to flat-5 and idle-power-5 (``clk_tdc`` skew 0.845 ns at slow, 3.91% idle, 99.5% gated)
     - -0.146 (func, scan_out[7])
     - -0.146
     - -0.099 (shift, slow)
     - 
     - 
     - 
     - 
   * - handoff-3
     - ``f00af12``
     - release-2: ``make handoff`` again with the checkout clean, 42 files, the manifest naming the commit as clean
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-q-2
     - ``f00af12``
     - ``signoff run --release`` of the quadrant after release-2's ``make signoff``; SIGNOFF PASS, 30 checks pass
     - +0.055
     - 0
     - +0.031
     - 0
     - clean (main rules and LVS)
     - 43,753
     - 
   * - release-t-3
     - ``f00af12``
     - ``signoff run --release`` of the top after release-2's ``make signoff``; SIGNOFF PASS, 31 checks pass
     - +0.066
     - 0
     - +0.047
     - 0
     - clean (main rules and LVS)
     - 
     - 
   * - q-cts-bl
     - ``42ee445``
     - trial: the quadrant's clock tree stage again on q-place-5's placement with ``-balance_levels`` added; the tool calls it obsolete and the tree comes out the same (``clk_tdc`` 1.472 to 1.929 ns at slow, placement parasitics)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - q-bal-1, q-bal-2
     - ``667137f``
     - trials: delay buffers ahead of early clock gates (143) or leaf buffers (1,378 and 2,012) on q-cts-bl's tree; spread 0.448, 0.473 and 0.423 ns against 0.457 ns; not taken into the flow
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - q-cts-5
     - ``69cf0b7``, ``a38af30`` (``QUADRANT_CLOCK_BALANCE=1``)
     - trial tree at the clock-tree stage on release 1.0's placement: long leaves split without a stage, leaves for sinks on inner nets, copies over a fanout of 8, buffers beside their clock gates, 2,343 delay cells ahead of early leaves; ``clk_tdc`` 1.972 to 2.127 ns (0.155 ns) at slow with placement parasitics, against 0.480 ns for release 1.0's tree (``runs/clock-4.rst``)
     - -0.00
     - 
     - +0.05
     - 
     - 
     - 
     - 
   * - q-route-5
     - ``69cf0b7``, ``a38af30`` (``QUADRANT_CLOCK_BALANCE=1``)
     - q-cts-5 routed; read with sign-off's extraction: 1.879 to 2.396 ns (0.517 ns) at slow, 0.277 ns at fast; worst setup on the descriptor table's register read port; not taken into the flow
     - -0.918
     - 
     - -0.19
     - 0
     - 0 (router)
     - 
     - 
   * - q-trim-1 to q-trim-5
     - one-off readings on q-route-5
     - master swaps of the delay cells in the timer against sign-off's slow extraction, five rules; best 0.457 ns (1st to 99th percentile 0.273 ns)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - q-eco-10
     - ECO script of this pass, not committed
     - first ECO round on q-route-5 with q-trim-4's trim: spread 0.534 to 0.473 ns, setup -0.991 to -0.470 ns by sizing, 22,524 routing violations after the router's first pass; stopped
     - -0.470
     - 
     - 
     - 
     - not finished
     - 
     - 
   * - q-eco-11
     - ECO script of this pass, not committed
     - q-eco-10 run to its end (82 min): routing violations 22,524, then 7,117, then 0; 1 antenna net left; not extracted, second round not run
     - 
     - 
     - 
     - 
     - 0 (router), 1 antenna net
     - 
     - 
   * - wl-1
     - bench of ``2b1966b``; before it, that bench on a copy of ``014f437``
     - bench runs ``workload`` and ``reset_ring``: random arrivals at 50% occupancy and the ring framing cases; depth 8 lost 12 of 655,182, depth 16 none in about 10.5 million over seven seeds
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - q-synth-2
     - ``2b1966b``
     - synthesis at ``LANE_FIFO_DEPTH`` 16, from an empty build folder
     - 
     - 
     - 
     - 
     - 
     - 45,435
     - 663,539
   * - q-place-6
     - ``2b1966b``
     - global placement and repair, depth 16, frozen outline: 55.8% of the core in logic and macros
     - 
     - 
     - 
     - 
     - 
     - 45,435
     - 759,194
   * - q-cts-6
     - ``2b1966b``
     - clock tree, placement parasitics
     - -0.13
     - 
     - +0.04
     - 
     - 
     - 
     - 
   * - q-route-6
     - ``2b1966b``
     - global and detailed routing, 22 min
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 
   * - signoff-6
     - ``61866c5``
     - release-3a: the quadrant's whole run on q-route-6 after release 1.0's ECO; SIGNOFF FAIL on electrical (14 slew pins, 2 load pins) and record
     - +0.053
     - 0
     - +0.026
     - 0
     - clean
     - 
     - 
   * - q-eco-12
     - ``8814029``
     - two ECO rounds on sign-off's parasitics, with the sizing step for slew and load (13 sizings in round 1, none in round 2)
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 
     - 
   * - signoff-7
     - ``8814029``
     - release-3: the quadrant's whole run, SIGNOFF PASS, 29 checks, figures recorded
     - +0.037
     - 0
     - +0.025
     - 0
     - clean (extra rules and LVS)
     - 45,435
     - 
   * - top-p
     - ``8814029``
     - release-3: the top flow on q-eco-12's views, to GDS, with its ECO
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 
     - 
   * - top-signoff-4
     - ``8814029``
     - release-3: the top's whole run, extra DRC rules left out, SIGNOFF PASS, 30 checks, figures recorded
     - +0.044
     - 0
     - +0.029
     - 0
     - clean (main rules and LVS)
     - 
     - 
   * - flat-7, idle-power-7
     - ``8814029``
     - release-3: flat timing, clocks and idle power on signoff-7's and top-signoff-4's netlists and parasitics (``clk_tdc`` skew 0.772 ns at slow, ``clk_tdc`` to ``clk_rd`` crossing skew 0.302 ns; idle power not computed, its Icarus replay leaving the window port unknown from 355.687 us; 99.5% of flops gated)
     - +0.037 (func)
     - 0
     - -0.009 (shift, slow)
     - 
     - 
     - 
     - 
   * - latchup-3
     - ``8814029``
     - release-3: ``make latchup-top`` on top-p's GDS, 21 windows, LU.c 0 and LU.c1 0 markers
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
   * - release-q-3
     - ``8814029``
     - ``signoff run --release`` of the quadrant after release-3's ``make signoff``; SIGNOFF PASS, 30 checks pass, ``record`` among them
     - +0.037
     - 0
     - +0.025
     - 0
     - clean (extra rules and LVS)
     - 
     - 
   * - release-t-4
     - ``8814029``
     - ``signoff run --release`` of the top after release-3's ``make signoff``; SIGNOFF PASS, 31 checks pass
     - +0.044
     - 0
     - +0.029
     - 0
     - clean (main rules and LVS)
     - 
     - 
   * - replay-dbg-1
     - ``464879e``
     - idle-power-7's replay image and stimulus cut at 355.9 us, every net dumped from 353 us: the window slices take the quadrants' new ``wprog_valid`` at the edge that launches it, a zero-delay race of the replay (``runs/release-4.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - idle-power-8
     - ``3ee888b``
     - the report with the mended replay on release-3's netlists: 106,305 samples compared, 0 mismatches, 0 unknown; its power step stopped on the timer's VCD reader ("Error: stoll"), mended in ``4b01348``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-q
     - ``464879e``
     - trial: the top laid out again with ``DIVIDED_EARLY_STAGES`` 5; crossings 0.162 to 0.187 ns at slow, flat ``shift`` hold -0.041 ns at slow; not taken in
     - +0.037 (flat func)
     - 0
     - -0.041 (flat shift, slow)
     - 0
     - 0 (router)
     - 
     - 
   * - top-p2
     - ``28eb239``
     - top-p's routed layout with the clock ECO (``clk_rd`` gate one hub-tap buffer earlier) and its timing ECO; crossings 0.169 to 0.198 ns at slow, 0.070 to 0.125 ns at fast
     - +0.036 (flat func)
     - 0
     - -0.010 (flat shift, slow)
     - 0
     - 0 (router)
     - 
     - 
   * - signoff-8, top-signoff-5
     - ``28eb239``
     - release-4a: the whole runs of both levels, SIGNOFF PASS (29 and 30 checks); the run was stopped in its idle-power step, whose power reading had to change
     - +0.037, +0.036
     - 0
     - +0.025, +0.069
     - 0
     - clean
     - 45,435
     - 
   * - signoff-9
     - ``4b01348``
     - release-4: the quadrant's whole run on q-eco-12, SIGNOFF PASS, 29 checks, figures recorded
     - +0.037
     - 0
     - +0.025
     - 0
     - clean (extra rules and LVS)
     - 45,435
     - 
   * - top-signoff-6
     - ``4b01348``
     - release-4: the top's whole run on top-p2, extra DRC rules left out, SIGNOFF PASS, 30 checks, figures recorded
     - +0.036
     - 0
     - +0.069
     - 0
     - clean (main rules and LVS)
     - 
     - 
   * - flat-8, idle-power-9
     - ``4b01348``
     - release-4: flat timing, clocks and idle power on signoff-9's and top-signoff-6's netlists and parasitics (``clk_tdc`` skew 0.772 ns at slow; crossings 0.169 to 0.198 ns at slow; idle 3.54% of full load, 6.296 against 178.025 mW; the replay equal to the RTL in all 106,305 samples; 99.5% of flops gated)
     - +0.036 (func)
     - 0
     - -0.010 (shift, slow)
     - 
     - 
     - 
     - 
   * - latchup-4
     - ``4b01348``
     - release-4: ``make latchup-top`` on top-p2's GDS, 21 windows, LU.c 0 and LU.c1 0 markers
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
   * - release-q-4
     - ``4b01348``
     - ``signoff run --release`` of the quadrant after release-4's ``make signoff``; SIGNOFF PASS, 30 checks pass, ``record`` among them
     - +0.037
     - 0
     - +0.025
     - 0
     - clean (extra rules and LVS)
     - 
     - 
   * - release-t-5
     - ``4b01348``
     - ``signoff run --release`` of the top after release-4's ``make signoff``; SIGNOFF PASS, 31 checks pass, ``record`` among them
     - +0.036
     - 0
     - +0.069
     - 0
     - clean (main rules and LVS)
     - 
     - 
   * - signoff-10, ant-q-1
     - ``0b1d011``
     - release-5: the quadrant with antenna diodes beside every bank input and every gate that a bank drives, two ECO rounds; SIGNOFF FAIL (slack and electrical: setup -0.042 ns into ``g_bank[0]``'s ``B_DIN[29]``, slew 0.655 ns against 0.595 ns on ``B_DIN[23]``); the GDS antenna check finds one gate at 200.18 against 200 (``u_descriptors/place25413/A``) and no bank net; the top's ECO stopped on its script, rewritten in the checkout during the run, and no top figure stands
     - -0.042
     - -0.066
     - +0.031
     - 0
     - 
     - 
     - 
   * - q-ant-1
     - ``fdef308``
     - the antenna repair of ``fdef308``'s ECO (90% of the kit's cumulative limits), run alone from a script outside the repository on signoff-10's layout with its fillers taken out: 20 nets, 26 diodes, then 2 nets and 2 diodes; stopped before its last check for the release run's cores
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - q-eco-14
     - ``fdef308``
     - a third ECO round on signoff-10's layout against its parasitics (3 threads): 1 slew sizing, 4 setup sizings, no diode beside a bank input, 20 then 2 antenna nets at 90%; sign-off's electrical check passes, setup -0.003 ns into ``g_bank[0]``'s ``B_DIN[29]`` (1 endpoint)
     - -0.003
     - -0.003
     - +0.032
     - 0
     - 
     - 
     - 
   * - signoff-11, ant-q-2
     - ``fdef308``
     - release-6: the quadrant's three ECO rounds (eco1, eco2, eco) with the antenna repair at 90% of the kit's limits; SIGNOFF PASS, 28 checks (``lock`` not applicable in that checkout), figures recorded; the GDS antenna check passes with 0 markers
     - +0.057
     - 0
     - +0.031
     - 0
     - clean (extra rules and LVS)
     - 45,435
     - 
   * - top-r, top-signoff-7
     - ``fdef308``
     - release-6: the top flow anew on signoff-11's views, with its ECO; SIGNOFF PASS, 30 checks, extra DRC rules left out, figures recorded; the GDS antenna check (ant-t-1) passes with 0 markers
     - +0.074
     - 0
     - +0.051
     - 0
     - clean (main rules and LVS)
     - 
     - 
   * - flat-9, latchup-5
     - ``fdef308``
     - release-6: flat timing and clocks on signoff-11's and top-signoff-7's netlists and parasitics (``clk_tdc`` skew 0.810 ns at slow; crossings 0.162 to 0.191 ns at slow, 0.077 to 0.127 ns at fast; ``func`` setup -0.011 ns at slow on ``scan_out[7]``; ``shift`` hold -0.088 ns at slow and -0.009 ns at fast on the ring node's inputs); the top's LU.c stand-in, 0 markers
     - -0.011 (func, slow)
     - -0.011
     - -0.088 (shift, slow)
     - 
     - 0
     - 
     - 
   * - release-q-6
     - ``fdef308``
     - ``signoff run --release`` of the quadrant after release-6's ``make signoff``, with its ``runs/signoff.csv`` and the lock beside the checkout; SIGNOFF PASS, 30 checks pass, ``lock`` and ``record`` among them
     - +0.057
     - 0
     - +0.031
     - 0
     - clean (extra rules and LVS)
     - 
     - 
   * - release-t-6
     - ``fdef308``
     - ``signoff run --release`` of the top after release-6's ``make signoff``, the same way; SIGNOFF PASS, 31 checks pass, ``lock`` and ``record`` among them
     - +0.074
     - 0
     - +0.051
     - 0
     - clean (main rules and LVS)
     - 
     - 
   * - signoff-12, ant-q-3
     - ``46c65cd``
     - release-7: the quadrant from an empty build folder, its final database equal to signoff-11's; SIGNOFF PASS, 29 checks (``lock`` among them), figures recorded; the GDS antenna check passes with 0 markers
     - +0.057
     - 0
     - +0.031
     - 0
     - clean (extra rules and LVS)
     - 45,435
     - 
   * - top-s, top-signoff-8
     - ``46c65cd``
     - release-7: the top flow and its ECO on signoff-12's views, its final database equal to top-r's; SIGNOFF PASS, 30 checks, extra DRC rules left out, figures recorded; the GDS antenna check (ant-t-2) passes with 0 markers
     - +0.074
     - 0
     - +0.051
     - 0
     - clean (main rules and LVS)
     - 
     - 
   * - flat-10, latchup-6, idle-power-10
     - ``46c65cd``
     - release-7: flat timing and clocks on signoff-12's and top-signoff-8's netlists and parasitics (``clk_tdc`` skew 0.810 ns at slow; crossings 0.162 to 0.191 ns at slow, 0.077 to 0.127 ns at fast; ``func`` setup -0.011 ns at slow on ``scan_out[7]``; ``shift`` hold -0.088 ns at slow and -0.009 ns at fast on the ring node's inputs); the top's LU.c stand-in, 0 markers; idle power 3.52% of full load (6.280 against 178.597 mW) and 99.5% of flops gated, the replay equal to the RTL
     - -0.011 (func, slow)
     - -0.011
     - -0.088 (shift, slow)
     - 
     - 0
     - 
     - 
   * - release-q-7
     - ``46c65cd``
     - ``signoff run --release`` of the quadrant after release-7's ``make signoff``, with the lock beside the checkout; SIGNOFF PASS, 30 checks pass, ``lock`` and ``record`` among them
     - +0.057
     - 0
     - +0.031
     - 0
     - clean (extra rules and LVS)
     - 
     - 
   * - release-t-7
     - ``46c65cd``
     - ``signoff run --release`` of the top after release-7's ``make signoff``, the same way; SIGNOFF PASS, 31 checks pass, ``lock`` and ``record`` among them
     - +0.074
     - 0
     - +0.051
     - 0
     - clean (main rules and LVS)
     - 
     - 

Logic area is after scan replacement and placement. Synthesis areas in
q-synth are before scan replacement.

Records
-------

.. toctree::

   q-synth
   q-place-3
   q-place-4
   q-place-5
   q-cts-1
   q-route-1
   q-eco
   top-1
   top-2
   top-3
   signoff-1
   reports-1
   bench-mutants
   clock-1
   reports-2
   clock-2
   clock-3
   release-1
   release-2
   clock-4
   wl-1
   q-route-6
   release-3
   release-4
   release-5
   release-6
   release-7
