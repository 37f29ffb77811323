Project reports, first runs
===========================

The project's own scripts, run on the layouts of this pass. Each is seen to
fail on the bad inputs of its tests in ``tests/``.

scan-flush-1
------------

``make scan-flush-quadrant`` on the routed quadrant after its ECO
(``eco/6_final.v``, with the clock tree), in Icarus with 100 ps on every
flop's output::

    scan_flush: PASS hze_quadrant, chains of 742 743 743 743 742 743 743 743 flops (5942 scan flops), 5976 shifts, 57 s

The top's chains through the four quadrants have not been simulated on the
routed top yet. A trial on a hand-made four-quadrant netlist took 16 minutes.

four-state-1
------------

``make four-state`` on the RTL of ``hze_top``, turned into plain Verilog by
Yosys so that Icarus can read it, with every register unknown at the start::

    four_state: PASS hze_top, 8 outputs known in all 554 samples over 2000 ns after release, edges clk_tdc 267, clk_ring 20, win_clk 67, 19 s

flat-1
------

``make crossing-skew`` and ``make flat-timing`` on both levels' final
netlists and sign-off parasitics (top-c, and the quadrant after q-eco-2 on
each ``u_quad``). Arrivals compare late with late and early with early, so
the 5% derate does not count as skew. Functional mode:

.. list-table::
   :header-rows: 1

   * -
     - slow
     - fast
   * - setup WNS (ns)
     - -3.358
     - +0.653
   * - hold WNS (ns)
     - -0.143
     - -0.150
   * - ``clk_tdc`` insertion, earliest to latest (ns)
     - 3.36 to 7.00
     - 1.39 to 2.98
   * - ``clk_tdc`` skew (ns), limit 0.6
     - 3.28
     - 1.45
   * - ``clk_rd`` / ``clk_arr`` / ``clk_ring`` skew (ns)
     - 0.08 / 0.01 / 0.32
     - 0.03 / 0.01 / 0.13
   * - ``clk_tdc`` to ``clk_rd`` crossings, worst (ns), limit 0.3
     - 1.077
     - 0.433
   * - ``clk_rd`` to ``clk_tdc``
     - 2.103
     - 0.946
   * - ``clk_tdc`` with ``clk_arr``, both ways
     - 0.391
     - 0.152

In shift mode at the slow corner flat setup is +12.600 ns and hold
-4.437 ns (TNS -158.56 ns), worst from the ring node's shift register into
``u_quad0``'s first scan flop.

The quadrants' registers sit at up to 7.0 ns at the slow corner, over the
5.1 ns limit, and the top's ``clk_tdc`` registers 2 to 3 ns earlier. The top's
tap is not yet delayed to the quadrants' insertion (run top-1), and the
quadrant's own tree is 2.2 ns deep. Both have to come down and meet: a
shallower quadrant tree, and a tap that matches it.

idle-power-1
------------

``scripts/idle_power.py`` on the placed quadrant (placement parasitics, no
clock tree) and the top's synthesized netlist without wires, simulated at gate
level in Icarus over 800 cycles of the coarse pass and 1,600 idle cycles after
the frame, power at the typical corner:

.. list-table::
   :header-rows: 1

   * -
     - full load (mW)
     - idle (mW)
   * - standard cells, all
     - 56.04
     - 0.906 (1.62%)
   * - each quadrant
     - 13.19 to 13.42
     - 0.009
   * - the top's own cells
     - 2.84
     - 0.87

99.5% of the flops are behind a clock gate (100% in each quadrant, 89.3% in
the top, whose ungated flops are the 84 behind the ``clk_tdc`` root and the 53
of the ring node). SRAMs are left out. These figures are estimates: the top's
clock trunk and tree are missing from both windows, which would add an
estimated 0.5 to 0.7 mW to idle. The report has not yet run on the final
netlists.
