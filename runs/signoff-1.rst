signoff-1: make signoff from a clean checkout
=============================================

``make signoff FLOW_THREADS=12 THREADS=6`` ran in a fresh clone of
``e3ad4d5`` with an empty build folder and an empty HOME, pinned to CPUs 0 to
12, from 06:46. It built the quadrant to GDS, ran its timing ECO against
sign-off's parasitics, the quadrant's whole sign-off run, its timing views
(one corner a session), the four-state simulation and the quadrant's scan
flush. The top's synthesis then failed, and with it every step that needs the
top. The make ended after 9,559 s with the quadrant's steps done.

Quadrant stages, 12 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 75
   * - floorplan, scan swap
     - 21
   * - placement, scan stitching, timing repair
     - 434
   * - clock tree
     - 138
   * - global and detailed routing
     - 3,966
   * - final, GDS
     - 187
   * - parasitics for the ECO, ECO, report, GDS
     - about 1,260
   * - whole sign-off run (6 threads)
     - about 3,500

The routed quadrant came out exactly as in q-route-1 (setup -1.07 ns, TNS
-27.46 ns, hold -0.09 ns before the ECO, 1,001 nets rerouted by it), and the
sign-off run gives the figures of q-eco-2: ``SIGNOFF OPEN``, 25 checks pass,
open are antenna (3 nets, worst ratio 231.65), slack (-0.114 ns on 2
endpoints), clocks (264 ps clock-pin slew on 42 registers) and electrical (9
slew and 3 capacitance misses). The quadrant's 8 chains of 742 and 743 flops
flush cleanly, and the four-state simulation passes::

    four_state: PASS hze_top, 8 outputs known in all 554 samples over 2000 ns after release, edges clk_tdc 267, clk_ring 20, win_clk 67, 19 s
    scan_flush: PASS hze_quadrant, chains of 742 743 743 743 742 743 743 743 flops (5942 scan flops), 5976 shifts, 71 s

The top's synthesis failed because the stock flow's make joined the job
server of the parallel make above it (``make -k -j 4 signoff-steps``) and ran
canonicalization and synthesis at once::

    ERROR: File `.../hze_top/base/1_1_yosys_canonicalize.rtlil' not found or is a directory

Every call of the stock flow now runs with ``-j1`` (``e0c7d28``). The clone
was then brought to ``de998bc`` and the top's steps of ``make signoff`` were
run on the quadrant results above (top-e below). ``de998bc`` changes none of
the quadrant's flow inputs, so its stage keys still match. It does change the
bench and a comment in ``rtl/hze_top.sv``, which the quadrant's bench also
reads, so the top's ``levels`` check finds the quadrant's run older than
those files.
