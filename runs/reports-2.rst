Reports-2: the top's extra DRC rules, crossing skew and idle power on top-e
==========================================================================

Three runs on the routed top of top-e (``de998bc``) and the quadrant of
signoff-1, in a scratch clone of that commit.

DRC with the kit's extra rules (drc-2)
--------------------------------------

``signoff run --only drc`` with ``patience = 4`` in the top's configuration,
on 4 pinned cores. The main rules and four of the six extra-rule parts
finished with no marker:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Time
     - Markers
   * - front, back, wells
     - main rules, tiled
     - 64 min
     - 0
   * - extra 1, 2, 3, 5
     - extra rules
     - 27 to 47 min
     - 0
   * - extra 0
     - 179 front-end rules (well, active, gate, implant), flat, one thread
     - stopped after 2 h 13 min
     - not in
   * - extra 4
     - LU.c and LU.c1 (latch-up), flat, one thread
     - stopped after 2 h 13 min
     - not in

The two flat parts were stopped at 15:52 to free their cores for the
routing of the rebuilt levels, so the top's DRC verdict is still not in.
top-c had run them for 2.5 h as well. They run flat on one thread each,
whatever the cores, so the top's DRC needs a run of over 2.5 h of its own.

Crossing skew and insertion (flat-2)
------------------------------------

``scripts/flat_sta.py --check clocks`` on the final netlists and sign-off
parasitics of top-e and signoff-1, about 10 minutes a corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - ``clk_tdc`` at its registers (ns)
     - 2.928 to 6.395
     - 1.202 to 2.719
     - 5.1
   * - ``clk_tdc`` skew (ns)
     - 3.158
     -
     - 0.6
   * - crossing skew ``clk_tdc`` to ``clk_rd`` (ns)
     - 1.068
     - 0.431
     - 0.3

This is the clock structure from before clock-1, measured on its final
layout. The figures replace flat-1's, which came from an earlier top.

Idle power (idle-power-2)
-------------------------

``scripts/idle_power.py`` now reads the final netlists with their clock trees
(426 clock buffers in the top, trunk and H-tree included, and 2,064 in each
quadrant), and refuses a netlist in which one driver clocks more than 32
flops. Activity comes from the bench's ``workload`` run on the RTL in
Verilator, whose port stimulus is replayed into the netlists in Icarus. Full
load is 1,024 cycles of the coarse pass, idle is the laser-off interval after
the frame's last result word (6,598 cycles).

The replay matched the RTL on every known ``clk_tdc`` output bit, but
``win_clk``, ``win_valid`` and ``win_data`` stayed unknown, and so did the
root-gate enables. The report read 146.7 mW at full load and 135.3 mW idle
(92.2%), which is no figure, since half of the idle transitions were quadrant
clocks going to unknown. The cause is in the bench's reset: its one
``div_sync`` pulse comes in the cycle where ``rst_n`` falls, and the hub loads
its phase counter only once its reset synchronizer has seen the reset, so
the counter never loads. The interface asks only for a pulse during each
``rst_n`` assertion, so the RTL and the interface disagree for a pulse in the
first cycles of a reset. This is listed as a weakness in the README. The
RTL stays frozen, and the idle-power figure stays open.
