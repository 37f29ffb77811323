q-eco-1 and q-eco-2: timing ECO on the routed quadrant
======================================================

The ECO stage (``flow/hze_quadrant/eco.tcl``, ``make quadrant-eco``) loads the
routed quadrant with the slow and fast parasitics that sign-off extracted from
it, repairs timing, and reroutes only the nets of cells that were added,
resized or moved. Before any change it reads exactly what sign-off read::

    worst slack max -1.07
    worst slack min -0.09
    tns max -27.46

q-eco-1 ran ``repair_design`` and the full ``repair_timing``. Its repair
reported setup +0.045 ns and hold +0.030 ns, but sign-off read setup
-2.201 ns afterwards (86 endpoints, TNS -51.72 ns). ``repair_design`` had
strung ``sg13g2_buf_1`` fanout buffers on the lane select nets, and a net
created in that session has no parasitics, so the repair judged them as
ideal wires::

    fanout29533/X (sg13g2_buf_1)   203.6 fF   slew 1.285 ns   delay 1.026 ns

q-eco-2 mends setup by sizing and pin swaps alone, which keep every net and
so every extracted parasitic, and mends hold with buffers beside their loads
(41 cells sized up, 7 pin swaps, 8 hold buffers). The reroute of the touched
nets took four passes to no violation. Timing from ``signoff run --only
timing`` on each database:

.. list-table::
   :header-rows: 1

   * -
     - before (q-route-1)
     - q-eco-1
     - q-eco-2
   * - setup WNS, func slow (ns)
     - -1.069
     - -2.201
     - -0.114
   * - setup TNS, func slow (ns)
     - -27.46
     - -51.72
     - -0.177
   * - failing setup endpoints
     - 110
     - 86
     - 2
   * - hold WNS, slow / fast (ns)
     - -0.087 / -0.063
     - met
     - met
   * - clock-pin slew at typical, over 150 ps
     - 42 pins, 264 ps
     - 42 pins, 266 ps
     - 42 pins, 264 ps

The two setup misses left run from ``u_regs/request_address`` into the
descriptor table's register read port. Sizing has run out on that path; it
needs a buffered select net, which the next ECO round can add once new nets
get parasitics in the session. The clock-pin slew comes from registers behind
``sg13g2_slgcp_1`` gates with long leaf wires, which no ECO here touches.
