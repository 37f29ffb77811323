q-route-1: quadrant routed, and its first whole sign-off run
=============================================================

The tree of q-cts-1 went through global routing, detailed routing, fill and
GDS on ``e0c9adc``, and ``signoff run signoff/hze_quadrant.toml`` then ran
every check on it (59 minutes on 6 threads). Global routing had no overflow,
and its repair left setup at +0.046 ns with 36 hold buffers. Detailed routing
took 1 h 45 min on 6 threads, from 21,545 violations after the first pass to
none after the fourth, and one antenna violation was mended by a diode and a
short reroute::

    Metal2   62.47%   Metal3   54.04%   Metal4   41.13%   Metal5   24.37%   TopMetal1 6.82%
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Sign-off passes design, size, bench, coverage, mutants, gatesim, equivalence,
rtl, crossings, placement, macros, grid, routing, antenna, power, IR drop,
DRC and LVS on this layout. What fails:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup func slow
     - -1.069 ns, 110 of 12,273 endpoints, TNS -27.46 ns
     - register read ports of the descriptor table (``request_address`` to
       ``register_fstart``) and lane lookups: weak drivers on long select
       nets that global routing estimated about 1.1 ns shorter
   * - slack, hold slow and fast
     - -0.087 ns slow, -0.063 ns fast, on bank port-B data pins
     - the bank's hold requirement on ``B_DIN`` against extracted wires
   * - clocks
     - clock-pin slew 264 ps at typical on 42 of 5,942 pins (at most 150)
     - registers behind a clock gate (``sg13g2_slgcp_1``) with a long
       leaf wire
   * - electrical
     - 10 slew and 6 capacitance misses at slow
     - descriptor select nets
   * - structure
     - 5 constant outputs, 14 unread inputs
     - reserved bits of the word formats, now listed with reasons

Figures of the run: 43,753 logic cells, 58,089 placed cells, utilization
62.6% of the core with the banks, insertion 2.20 ns at the slow corner with
0.41 ns of skew, power 17.40 mW on the workload, IR drop 0.039% (limit 2%),
wire length 3.52 m, no DRC or router violation.
