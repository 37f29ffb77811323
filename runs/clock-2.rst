Clock-2: the top's gate taps, and routing both rebuilt levels
==============================================================

This pass took the rebuilt levels of ``256e85e`` on from their clock trees.
The build folder started empty, so both levels were built again from the
checkout. The quadrant's clock tree (q-cts-3) came out as q-cts-2 (setup
-0.43 ns, hold +0.02 ns with placement parasitics).

Quadrant global route
---------------------

In q-route-2 the stock repair at global route spent over two hours in its
hold step and was stopped. Its setup step had already reached +0.019 ns. For
q-route-3 the route stage takes ``HOLD_SLACK_MARGIN = -0.2``, so hold repair
there only touches misses past -0.2 ns, and the scripted ECO mends the rest
against sign-off's parasitics, as it did in q-eco-2. A first try with the
whole repair moved into a hook of our own stopped at once on
``EST-0104 inconsistent parasitics state`` in ``repair_design`` after the
antenna step, so the stock repair was kept.

.. list-table:: q-route-3, global route on 8 threads
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - global route
     - 236
     - no overflow (Metal2 64%, Metal3 58%)
   * - ``repair_design``, 20% slew and 25% load margins
     - 842
     -
   * - ``repair_timing``, hold margin -0.2 ns
     - 1,138
     - setup +0.019 ns; 2 hold endpoints at -0.189 ns (scan inputs) left
   * - antennas, then the stage's last estimate
     -
     - 202, 37 diodes; setup -0.451 ns after the diodes

The stage then detailed-routed for 1 h 40 min and reached its twelfth pass
with 149 violations, nearly all spacing misses and shorts on the tree
builder's root nets (``clknet_0_*``), which carry a double-spacing rule by
default, in the descriptor table's corner of the logic band (x 1,000 to
1,200 um, y 300 to 500 um). The router had already dropped the rule from
some roots to clear overflow at global route. The run was stopped.

q-route-4 builds the same tree with ``-apply_ndr none``. Everything in the
route stage became faster, since the rule had also congested global routing.

.. list-table:: route stage, q-route-3 (8 threads) against q-route-4 (6 threads)
   :header-rows: 1

   * - Step
     - q-route-3
     - q-route-4
   * - global route
     - 236 s
     - 28 s
   * - ``repair_design``
     - 842 s
     - 13 s
   * - setup repair, then hold past -0.2 ns
     - 1,138 s, 2 hold misses left
     - 9 s, no hold miss
   * - setup after repair
     - +0.019 ns
     - +0.010 ns
   * - detailed routing
     - 149 violations at pass 12, stopped
     - no violation at pass 5, then two antenna rounds, 32 min in all

On sign-off's parasitics the routed quadrant starts its ECO at -0.86 ns of
setup (TNS -22.51 ns) and -0.06 ns of hold. Sizing and pin swaps bring setup
to +0.052 ns against the ECO's 0.05 ns margin, and 3 hold buffers bring hold
to the 0.03 ns margin (run q-eco-4, 663 s on 12 threads, including the
reroute of the touched nets and the antenna rounds, which left no
violation).

Top clock taps
--------------

The top went through three runs to global route on the rebuilt quadrant's
views. Figures are pin arrivals at the slow corner, func, on global-route
parasitics, read one corner a session.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top ``clk_tdc`` registers (ns)
     - ``clk_arr``, ``clk_rd`` (ns)
     - Quadrant pin (ns)
   * - top-g1
     - as top-f
     - ungated 4.19 to 4.23, gated up to 4.61
     - 3.63, 4.23 to 4.30
     - 2.38 to 2.40
   * - top-g2
     - unit gates three stages early, ``clk_arr`` gate at the tap's end
     - 4.08 to 4.54
     - 4.86, 4.22 to 4.28
     - 2.38 to 2.41
   * - top-g
     - ``clk_arr`` gate with the unit gates, one hub stage less
     - 3.97 to 4.30
     - 4.17, 4.08 to 4.14
     - 2.36

In top-g1 the top's gated flops sat 0.35 ns behind the ungated ones: a gate
and a small tree below a tap that the ungated flops share. ``clk_arr``, whose
gate drives the window port's flops directly, sat 0.6 ns ahead of its
``clk_tdc`` partners, since it had the ``clk_rd`` gate's early tap without
the packer's second gate. In top-g every unit clock gate and the ``clk_arr``
gate take their clock three stages before the end of their chain, and the
hub tap is one stage shorter. With the quadrant's own 1.55 to 2.03 ns this
puts every ``clk_tdc`` sink between 3.91 and 4.39 ns at the slow corner
(spread 0.48 ns) and between 1.89 and 2.31 ns at the fast one (0.42 ns). The
crossing partners lie within 0.23 ns of each other at both corners. These
are estimates. The routed and extracted figures are in the sign-off records.

Generated clocks with two corners in one session
------------------------------------------------

The flow times both corners in one session. In that setting the timer takes
a divided clock's source latency from the other corner: a fast-corner hold
check from ``clk_tdc`` into ``clk_rd`` captured on the slow corner's
insertion (3.77 ns against 2.03 ns for the same pin in a fast session alone),
and a slow-corner setup check captured on the fast one. In top-g1 hold repair
strung four ``sg13g2_dlygate4sd3_1`` on each of the packer's crossing inputs
and still reported -0.622 ns. In a first try of top-g2, with ``clk_arr``
later, it added 900 delay cells at the clock tree (that try also failed its
placement check, because the fixed chain buffers abutted and left no room
for the padding described below). The flow
SDC now leaves hold from ``clk_tdc`` into the divided clocks to sign-off,
which times one corner a session. On top-g's global route those crossings
hold with +0.11 ns at the fast corner without any delay cell.

Top detailed routing
--------------------

top-f and top-g1 both stopped improving at 5 to 12 Metal2 shorts in the
strip's first rows above the quadrants, and each ran to the router's last
pass. The shorts were between cells that overlapped: ``flow/hze_top/post_grt.tcl``
repaired slew and load once more after the antenna step and left its new
buffers where it put them, with no legalization (for example ``fanout4080``
inside ``u_config_stage/cfg_wdata[22]``). The script now legalizes and checks
the placement before the incremental route. Placement padding of one site
went in as well, with the clock chains spaced 12.96 um apart to leave room
for it. top-g then routed with no violation in its third pass, in 299 s for
global and detailed routing together on 6 threads.

Top timing on sign-off's extraction
-----------------------------------

Three more top runs were timed by sign-off's logic, layout and timing groups,
with the quadrant's timing views written from its clock-tree database (so
paths through a quadrant are estimates) and without the quadrant's GDS.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, hold (ns)
     - Electrical misses
   * - top-g (trial copy on 3 threads)
     - as above
     - -1.14 at slow (record slice 3 from the result merge), -0.10 at fast on lane inputs
     - not read
   * - top-h
     - repair margins of 0.8 ns setup and 0.2 ns hold, ring chain two stages longer
     - -0.240 (6 endpoints), +0.024
     - 52 slew at antenna cells beside quadrant inputs, 19 load at slice outputs, 4 fanout of 16 on quadrant-tap tree roots
   * - top-i
     - tree roots over a fanout of 8 split, slew and load margins 50%
     - +0.545, +0.082 (both modes, all corners)
     - 2 slew, 2.838 ns against 2.507 ns, on ``quad_scan[11]``, a scan hop from ``u_quad0`` to ``u_quad1`` with no top cell on it

In top-i the port-register skew is 0.308 ns at slow in ``func`` (limit
0.5 ns) and 0.549 ns for ``scan_clk`` in ``shift`` (limit 1.2 ns), and the
``clocks`` check passes. top-j adds repeaters on nets over 500 um after
global route, for that scan hop. It was built on the rebuilt quadrant's
views and is timed in the sign-off records that follow.

Sign-off of the rebuilt levels
------------------------------

The quadrant's whole run on its ECO'd layout (signoff-2, ``1d390b6``,
recorded with ``--record``, 25 min on 8 threads for its slowest check, the
DRC) gives ``SIGNOFF FAIL`` with 24 checks passing. From its report::

    FAIL  antenna      1 of 2 items passed   (pending row stale, removed)
    OPEN  electrical   13 of 19 items passed (4 fanout of 16 on history_clk tree roots)
    OPEN  slack        35 of 42 items passed (setup -0.20612 ns, hold -0.024166 ns)
    FAIL  clocks       10 of 11 items passed (pending row stale, removed)
    FAIL  gatesim      22 of 24 items passed (test=allocate from seed2 and ones)
    PASS  drc          3 of 3 items passed, 1503 s
    PASS  lvs, routing, power (16.21 mW), ir (0.036%), mutants, coverage, bench

The setup misses are inside lane 2 (``head_zone`` to ``lookup_start``),
where the ECO had met its own 0.05 ns margin before it rerouted the nets it
touched. The hold misses are scan inputs of the descriptor table. The
gate-level failure has not been looked into. It is the first whole run
after the bench's power-up ``div_sync`` pulse moved eight edges into the
reset, and the RTL passes every run.

The top was then built again on the rebuilt quadrant's clock-tree views,
with repeaters on nets over 500 um, and its ECO ran against sign-off's
parasitics (top-j). Sign-off's logic, layout, timing and LVS groups, with
the quadrant's views from signoff-2, pass slack (+0.123 ns setup,
+0.059 ns hold over both modes and all corners), clocks (port-register skew
0.245 ns in ``func``, 0.258 ns for ``scan_clk``), electrical, antenna,
power (9.45 mW), IR drop (0.084%) and routing. ``macros`` fails because the
top was laid out on the quadrant's abstract from its clock-tree database,
whose obstructions differ from the routed one, and ``lvs`` cannot take the
quadrant as clean while its own run fails.

Flat clocks (flat-3)
--------------------

``make crossing-skew`` on signoff-2's and top-j's extracted layouts, with
the top's parasitics from its partial run::

    slow  clk_tdc  24803 sinks  early min 3.546  late max 4.768  skew 0.842  FAIL
          clk_tdc to clk_rd 0.269  clk_rd to clk_tdc 0.394 FAIL
          clk_tdc to clk_arr 0.276  clk_arr to clk_tdc 0.185
    fast  clk_tdc  skew 0.405  PASS; crossings 0.095 to 0.248  PASS

Insertion now meets 5.1 ns with 0.33 ns to spare, against 6.40 ns in flat-2.
At slow the quadrants' registers spread from 3.93 to 4.67 ns by themselves,
with the lane FIFO rows earliest, against 1.55 to 2.03 ns from the pin
(0.48 ns) that the clock-tree stage estimated. The top's registers sit at
4.25 to 4.77 ns. The quadrant's tree is now the larger part of the skew.
Flat setup is -0.206 ns at slow, the quadrant's own lane path, and flat hold
-0.022 ns at fast.

Idle power on clock-tree netlists (idle-power-3)
-----------------------------------------------

In idle-power-2 the replay left the hub's phase counter unknown, because the
bench's only ``div_sync`` pulse of its power-up reset was captured on the
reset's first edge, before the hub's own synchronizer showed the reset. The
bench now places that pulse eight edges into the reset, as its other resets
already did, and the interface states the rule. On netlists written from
both levels' clock-tree databases, with pin loads and no wires, the report
reads 139.337 mW at full load and 4.859 mW idle (3.49%, limit 15%), with
99.5% of flops gated. The replay matched the RTL on all 25,463 ``clk_tdc``
samples, and no root-gate enable was unknown. It is an estimate until it
runs on the final netlists with their parasitics.

What is not checked here
------------------------

The tap figures come from global-route estimates. The flat timing and
crossing-skew scripts, the top's DRC, its function group and its whole run,
the scan flush of the rebuilt top, the idle-power report on the final
netlists and ``make handoff`` were not run on these layouts.
