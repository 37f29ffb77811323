top-c: the top on the routed quadrant, and its sign-off run
===========================================================

The top flow of ``2a6c1a6`` ran on the timing views written from the routed
quadrant before its ECO (one corner per session, from sign-off's parasitics)
and merged the ECO'd quadrant's GDS: synthesis 12 s, floorplan 11 s,
placement 108 s, tree 82 s, routing 1,785 s and final 123 s on 6 threads. The
die is 8,241.60 x 1,217.16 um, global routing had no overflow (TopMetal2 at
23%), and the router finished with no violation.

The first sign-off run stopped at the final netlist: the structure buffers of
the clock and their output nets had the same names, which Yosys refuses and a
SPEF reads as a pin::

    ERROR: Cannot add cell `\clock_hub_tap_1' because a signal with the same name was already created

``rename_clock_nets.tcl`` renamed the 23 nets in the routed database, and
``clock.tcl`` now names them apart. The second run covered every group but
the decks (DRC and LVS of a GDS with four quadrants take longer than this
pass allowed). Nothing fails in lock, size, design, bench, coverage, mutants,
structure, placement, macros, grid, routing, antenna, power, IR drop (0.044%
of the 1% share), corners, parasitics, exceptions, sdc and goals, apart from
pending rows that the run found stale, which are now removed. What fails:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, func setup slow
     - -3.020 ns, 14 endpoints, merge ``raw_left``; -1.361 ns on ``scan_out``
     - the top's registers run about 2.3 ns ahead of the quadrants'
       registers, whose insertion sits inside the quadrant's view
   * - slack, shift hold
     - -3.348 ns on 346 scan hops
     - chains cross from the ring node's early ``scan_clk`` branch to the
       rest without a lockup latch
   * - slack, func hold fast
     - -0.144 ns into ``u_quad3/seq_phase``
     - a short path into the far quadrant
   * - clocks
     - port-register skew 0.758 ns func, 2.99 ns for ``scan_clk``
     - the same early ring branch
   * - electrical
     - 119 slew, 49 capacitance, 4 fanout misses at slow
     - antenna cells beside the quadrant inputs on long nets, hold buffers
   * - constrained
     - 8 unconstrained endpoints
     - bits 15:14 of the window slices, which the quadrant ties; both mode
       SDCs now hold those quadrant pins at 0 (after this run, checked by
       the early run only)
   * - equiv, rtl
     - 8 of 648 quadrant inputs differ
     - ``u_quad0/scan_in`` comes from the top's scan segments
   * - crossings
     - 108 unlisted in func, 12 in shift
     - no ``[[crossing]]`` entries written for the top yet
   * - gatesim
     - every run from an all-ones start
     - the synthesized netlist fires the SRAM wrapper's same-word assertion in
       ``u_quad1`` bank 0; the final netlist shows ``win_valid`` high at a
       ``win_clk`` edge while ``rst_n`` is asserted (168.75 ns). Not diagnosed
       yet.

The views came from the quadrant before its ECO, which resized 41 cells and
added 8 hold buffers inside it; the top was not rerun on the ECO'd views.
