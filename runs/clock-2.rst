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

What is not checked here
------------------------

The figures above come from global-route estimates, not extraction. Shift
mode on top-g's global route still has -0.05 ns of hold on ``ring_out_valid``
at the fast corner.
