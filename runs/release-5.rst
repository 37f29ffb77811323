Release-5: antenna diodes at the hardened blocks, stopped
========================================================

The antenna check of the GDS (``make antenna-quadrant``, ``make
antenna-top``) counts a driver or diode only from the metal that joins it,
and the metal and gates inside the SRAMs and the quadrants. On release-4's
layouts it found the quadrant's bank address nets at ratios of 221 to 270
and two top nets at 220 and 294, against 200. Commit ``87d56b7`` puts an
antenna diode beside every input of a hardened block and beside every gate
that a block output drives, before global routing and again after each
repair that adds gates; commit ``8408137`` set the ECO's antenna repair at
``-ratio_margin 20``.

Release run
-----------

release-5 was ``make signoff SIGNOFF_RECORD=--record`` from a clean
checkout of commit ``0b1d011``, 12 pinned threads, with an empty build
folder. Every stage of both levels ran anew.

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Result
   * - quadrant route
     - 
     - diodes before global routing: 1,232 beside bank inputs, 128 beside
       gates that the banks drive; after the repairs of global routing
       96 and 7 more; no overflow, 0 DRC
   * - quadrant ECO
     - 
     - round 1 from setup -2.14 ns on the first parasitics: 70 hold
       buffers, 126 and 5 diodes; round 2 from -0.44 ns: 18 hold buffers,
       148 and 11 diodes; 0 antenna nets in check_antennas
   * - quadrant-signoff
     - signoff-10
     - ``SIGNOFF FAIL hze_quadrant: 27 passed; failed: slack,
       electrical``. Setup -0.042 ns at slow in ``func`` (2 of 13,601
       endpoints, -0.066 ns in all), from
       ``g_bank[0].u_pipeline.history_word[0]`` to ``g_bank[0]``'s
       ``B_DIN[29]``, through two hold delay cells of round 2; slew
       0.655 ns against the SRAM's 0.595 ns on ``g_bank[0]``'s
       ``B_DIN[23]`` in both modes; hold +0.031 ns
   * - antenna-quadrant
     - ant-q-1
     - 1 gate over the limit, ``u_descriptors/place25413/A`` (an
       ``sg13g2_buf_1`` on a logic net): 200.18 against 200 from Metal4
       up (8 markers, on Metal4, Metal5, TopMetal1 and TopMetal2);
       check_antennas gives the same pin 199.46, without the Metal1 of the
       cell's own pin. No bank net over the limit. 1,050 s on 4 threads;
       exit 1
   * - views, four-state, scan-flush-quadrant
     - 
     - passed
   * - top-final
     - 
     - stopped in the top's ECO: its script was being rewritten in the
       checkout while the ECO read it, and it stopped on a garbled line.
       The top's sign-off run and every report after it had no finished
       top layout to read, and the run was stopped before its idle-power
       step ended. No top figure of this run stands.

Causes found on signoff-10
--------------------------

* ``B_DIN[23]``'s net carried four diodes: the one placed before global
  routing, 75 um from the pin, and three from the ECO rounds, 79 to 154
  um from it. ``block_pin_diodes`` counts a diode as beside a block input
  within 40 um, and legalizing had left the first diode of 159 bank inputs
  40 to 80 um away, so each ECO round gave those inputs another (148 in
  round 2), as far away again. The weak ``sg13g2_mux2_1`` that drives the
  net then missed the slew limit.
* The ECO's slew repair had not sized that driver: it looks up the pins
  that the timer prints, and the database keeps the bank instance's
  brackets escaped, so no bank pin was found.
* ``repair_antennas -ratio_margin`` found no net at all on the routed
  quadrant, even at 50, so the margin of ``8408137`` did nothing.

Commit ``fdef308`` mends all four: the ECO's antenna repair runs with each
layer's cumulative area limit at 90% of the kit's (and puts the kit's
limits back before its last check), the slew repair looks pins up with the
instance part escaped too, a diode within 100 um of a block input counts
in the ECO, and a third ECO round repairs against the second round's
parasitics.
