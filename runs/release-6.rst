Release-6: the ECO's antenna repair inside the kit's limits, three ECO rounds
=============================================================================

This round mended what release-5 (``runs/release-5.rst``) left: one gate
at 200.18 against 200 on the quadrant's GDS, and a quadrant that missed
setup and slew at a bank input. Commit ``fdef308`` changed the ECO
(``flow/lib/eco.tcl``) and added a third ECO round.

Trials
------

q-ant-1
   The antenna repair of ``fdef308``'s ECO, run alone from a script
   outside the repository on signoff-10's layout with its fillers taken
   out (3 threads): with every layer's cumulative area limit at 90% of the
   kit's, check_antennas found 20 nets, repair_antennas put in 26 diodes,
   and after the router's pass 2 nets and 2 diodes more. With the kit's
   own limits the same layout had 0 nets. It was stopped before its last
   check, when the release run needed its cores.

q-eco-14
   A third ECO round of ``fdef308`` on signoff-10's layout, against its
   sign-off parasitics (3 threads): 1 slew sizing (``g_bank[0]``'s
   ``B_DIN[23]`` driver), 4 setup sizings, no hold buffer, no diode beside
   a bank input and 9 beside gates, 279 nets routed again, then 20 and 2
   antenna nets at 90%. Sign-off's ``slack`` and ``electrical`` checks on
   it (``--only``, 2 threads): electrical passes, setup -0.003 ns at slow
   into ``g_bank[0]``'s ``B_DIN[29]`` (1 of 13,601 endpoints), hold
   +0.032 ns. The GDS antenna check: 0 markers (1,070 s on 2 threads).
   It showed that the round mends the slew and nearly the setup, and the
   release ran all three rounds from the routed layout.

Release run
-----------

release-6 was ``make signoff SIGNOFF_RECORD=--record`` from a clean
checkout of commit ``fdef308``, 12 pinned threads, in a build folder that
held release-5's quadrant stages up to ``final`` (their keys unchanged) and
the sign-off parasitics of that layout. Every ECO round, every later stage
and all of the top ran anew. The checkout had no lock folder beside it, so
the quadrant's run reports ``lock`` as not applicable.

Quadrant ECO rounds (each against sign-off's parasitics of the database
before it):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at its start
     - Repairs
     - Diodes (beside block inputs, beside gates)
     - Antenna repair at 90%
   * - eco1
     - -2.14 ns
     - 5 clock buffer clones, 14 slew sizings, 45 setup sizings, 70 hold
       buffers; 1,217 nets routed again
     - 0, 5
     - 21 nets, 27 diodes; then 1 net, 1 diode
   * - eco2
     - -1.44 ns
     - 1 slew sizing, 12 setup sizings, 17 hold buffers; 245 nets
     - 3, 5
     - none over
   * - eco
     - -0.31 ns
     - 2 setup sizings; 76 nets
     - 2, 3
     - none over

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Result
   * - quadrant-signoff
     - signoff-11
     - ``SIGNOFF PASS hze_quadrant: 28 passed``; setup +0.057 ns, hold
       +0.031 ns; IR 0.038%; 45,435 cells; coverage 99.78% of lines and
       99.72% of branches; mutants 29 of 30, 18 of 20 in control logic
   * - antenna-quadrant
     - ant-q-2
     - ``PASS hze_quadrant, 0 markers in 26 cumulative metal and via
       rules``, 1,145 s on 4 threads
   * - views, four-state, scan-flush-quadrant
     -
     - passed
   * - top-final
     - top-r
     - the top flow anew on signoff-11's views: diodes before global
       routing 640 beside quadrant inputs and 408 beside gates that the
       quadrants drive, after the repairs of global routing 310 and 289
       more (the first ones legalized beyond the 40 um and 15 um that
       count as beside); no overflow, route 1,162 s, 0 DRC; its ECO from setup -2.42 ns on the first parasitics: 90
       setup sizings, 3 hold buffers, 50 diodes beside quadrant inputs and
       213 beside gates that the quadrants drive, then 30 antenna nets at
       90% and 39 diodes; 613 s
   * - top-signoff
     - top-signoff-7
     - ``SIGNOFF PASS hze_top: 30 passed`` (``lock`` among them); setup
       +0.074 ns, hold +0.051 ns, IR 0.078%; the kit's extra DRC rules
       left out above 10,000 cells, as before
   * - latchup-top
     - latchup-5
     - 21 windows, LU.c 0 and LU.c1 0 markers
   * - flat-timing
     - flat-9
     - ``func`` setup -0.011 ns at slow on ``scan_out[7]``'s output budget
       (from ``u_config_stage/cfg_req[3]``), hold +0.031 ns at fast;
       ``shift`` hold -0.088 ns at slow (TNS -0.173 ns) and -0.009 ns at
       fast on ``ring_in_data[4]`` and ``[5]`` into ``u_ring_node/in_data``;
       exit 1, failed parts ``func slow setup slack``, ``shift slow hold
       slack`` and ``shift fast hold slack``, of which only the second is
       listed
   * - crossing-skew
     - flat-9
     - ``clk_tdc`` skew 0.810 ns at slow (registers from 3.357 to 4.521 ns),
       0.391 ns at fast; insertion 4.521 ns; crossings at slow 0.189
       (``clk_tdc`` to ``clk_rd``), 0.191, 0.163 and 0.162 ns, at fast
       0.111, 0.127, 0.083 and 0.077 ns; exit 1, its one failed part
       ``func slow clk_tdc skew``
   * - scan-flush-top
     -
     - 8 chains of 3,430 to 3,603 flops (27,639), 2,041 s in Icarus
   * - antenna-top
     - ant-t-1
     - ``PASS hze_top, 0 markers in 26 cumulative metal and via rules``,
       2,258 s on 4 threads, on the top's GDS with the quadrants merged in

After release-6's steps had written ``runs/signoff.csv``, ``signoff run
--release`` of each level from the same checkout, with the lock beside it:
release-q-6 gave ``SIGNOFF PASS hze_quadrant: 30 passed`` and release-t-6
``SIGNOFF PASS hze_top: 31 passed``, ``lock`` and ``record`` passing in
both.

The idle-power step had replayed for 91 minutes, past the 87 of
idle-power-9, when the run was stopped, so release-6 has no power figures
and never reached its results and hand-off steps. Its step logs show the
gated share unchanged, 99.5% (27,502 of 27,639 flops).
