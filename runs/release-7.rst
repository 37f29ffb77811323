Release-7: make signoff to its end, idle power and hand-off included
====================================================================

Release-7 was ``make signoff SIGNOFF_RECORD=--record`` from a clean
checkout of commit ``46c65cd``, 12 pinned threads, in an empty build
folder. The flow and sign-off inputs of ``46c65cd`` are those of
``fdef308`` (release-6, ``runs/release-6.rst``); the commits between them
changed records, documents and the figure text of ``signoff/pending``. Every stage of both levels ran anew,
and each level's final database came out equal, by SHA-1 of
``6_final.odb``, to release-6's: the quadrant's routed base layout, its
three ECO rounds (``eco1``, ``eco2``, ``eco``) and the top's ECO'd layout.
The checkout had the lock beside it, so both levels' runs judged ``lock``.

Quadrant ECO rounds (each against sign-off's parasitics of the database
before it), as the flow's messages give them:

.. list-table::
   :header-rows: 1

   * - Round
     - Clock buffer clones, slew sizings
     - Diodes (beside block inputs, beside gates)
     - Nets routed again
     - Antenna nets over 90% after the repair
   * - eco1
     - 5, 14
     - 0, 5
     - 1,217
     - 0
   * - eco2
     - 0, 1
     - 3, 5
     - 245
     - 0
   * - eco
     - 0, 0
     - 2, 3
     - 76
     - 0

The top's ECO: 50 diodes beside quadrant inputs and 213 beside gates that
the quadrants drive, 562 nets routed again, 0 antenna nets over 90% after
the repair, and the ``clk_rd`` gate's clock moved from
``clock_hub_tap_18_out`` to ``clock_hub_tap_17_out``.

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Result
   * - quadrant-signoff
     - signoff-12
     - ``SIGNOFF PASS hze_quadrant: 29 passed`` (``lock`` among them,
       ``record`` not compared under ``--record``); setup +0.057 ns, hold
       +0.031 ns, 42,644 timed endpoints; 54,566 cells at synthesis
   * - antenna-quadrant
     - ant-q-3
     - ``PASS hze_quadrant, 0 markers in 26 cumulative metal and via
       rules``, 1,101 s on 4 threads
   * - views, four-state
     -
     - exit 0
   * - scan-flush-quadrant
     -
     - 8 chains of 823 and 824 flops (6,590), 6,624 shifts, 84 s
   * - top-final
     - top-s
     - the top flow and its ECO on signoff-12's views, exit 0
   * - top-signoff
     - top-signoff-8
     - ``SIGNOFF PASS hze_top: 30 passed``; setup +0.074 ns, hold
       +0.051 ns; the kit's extra DRC rules left out above 10,000 cells,
       as the ``tool:`` row ``hze_top:drc`` says
   * - latchup-top
     - latchup-6
     - 21 windows, LU.c 0 and LU.c1 0 markers
   * - flat-timing
     - flat-10
     - ``func`` setup -0.011 ns at slow (TNS -0.011 ns), hold +0.031 ns
       at fast; ``shift`` hold -0.088 ns at slow (TNS -0.173 ns) and
       -0.009 ns at fast (TNS -0.018 ns); exit 1, failed parts ``func slow
       setup slack``, ``shift slow hold slack`` and ``shift fast hold
       slack``, of which only the second is listed for ``make signoff``
   * - crossing-skew
     - flat-10
     - ``clk_tdc`` skew 0.810 ns at slow (registers from 3.357 to
       4.521 ns), 0.391 ns at fast; crossings at slow 0.189 (``clk_tdc``
       to ``clk_rd``), 0.191, 0.163 and 0.162 ns, at fast 0.111, 0.127,
       0.083 and 0.077 ns; exit 1, its one failed part ``func slow clk_tdc
       skew``, listed
   * - scan-flush-top
     -
     - 8 chains of 3,430 to 3,603 flops (27,639), 27,673 shifts, 1,862 s
   * - antenna-top
     - ant-t-2
     - ``PASS hze_top, 0 markers in 26 cumulative metal and via rules``,
       1,913 s on 4 threads, on the top's GDS with the quadrants merged in
   * - idle-power
     - idle-power-10
     - the replay's outputs equal the RTL's in 106,305 of 106,305
       ``clk_tdc`` samples, none unknown, and all 315 ring bytes in order;
       full load 178.597 mW, idle 6.280 mW, 3.52% (SRAMs apart: 65.633
       and 0.017 mW); each quadrant 0.6% of its own full load, the top
       34.0%; 99.5% of flops gated (27,502 of 27,639); 100% of pins
       annotated in both windows; ``idle power: PASS``, 11,238 s
   * - results
     -
     - every step ``pass`` but flat-timing, which fails (``'func slow
       setup slack' is not listed``; ``shift fast hold slack`` is not
       listed either, and only the first is named), and crossing-skew,
       ``listed`` under ``insertion_delay``; ``make signoff: FAIL
       (flat-timing)``, status 1
   * - handoff
     - handoff-6
     - 42 files of both levels; its manifest names commit ``46c65cd``
       as clean (the ``--record`` runs wrote figures equal to those
       already committed in ``runs/signoff.csv``) and records ``1 of 13
       steps of make signoff failed``; neither level's LEF carries
       ``ANTENNA`` statements

``make signoff`` ran from 19:38 to 01:45 on 12 pinned threads. Its
idle-power step took 11,238 s, against 5,204 s for idle-power-9 on
release-4's layouts; the replay image ran on one core while the other
steps and two ``--release`` runs shared the machine.

After release-7's steps had ended, ``signoff run --release`` of each level
from the same checkout, with the lock beside it and each with its own
output folder (3 threads): release-q-7 gave ``SIGNOFF PASS hze_quadrant:
30 passed`` and release-t-7 ``SIGNOFF PASS hze_top: 31 passed``, ``lock``
and ``record`` passing in both.
