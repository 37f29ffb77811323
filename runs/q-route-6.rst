Q-route-6: the quadrant at LANE_FIFO_DEPTH 16, from synthesis to sign-off
=========================================================================

The lane FIFOs went from 8 to 16 entries, so the quadrant was laid out
again from synthesis, in the outline frozen at RTL freeze, with the flow
and settings of release 1.0 (12 pinned threads). Every stage ran from an
empty build folder at commit ``2b1966b``. The ECO then gained a sizing step
(commit ``8814029``), and its two rounds ran again.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Result
   * - q-synth-2
     - synthesis, scan replacement
     - 45,435 logic cells (663,539 um², 759,194 um² with scan), 6,590
       flops, 54,566 cells with buffers and ties
   * - q-place-6
     - placement
     - 55.8% of the core in logic and macros, 60.4% with buffers and ties;
       8 chains of 823 and 824 flops
   * - q-cts-6
     - clock tree, placement parasitics
     - setup -0.13 ns, hold +0.04 ns
   * - q-route-6
     - global and detailed routing, 22 min
     - 0 overflow (Metal2 65%, Metal3 57%), 0 violations after the
       router's passes
   * - q-eco-12
     - first ECO round on sign-off's parasitics of q-route-6
     - setup -1.855 ns on a descriptor clock gate's enable
       (``g_zone[28].u_coarse_gate``) mended by sizing; 13 drivers sized
       for slew and load; round 2 read setup -0.10 ns and hold -0.04 ns
       on round 1's extraction, and left setup +0.03 ns
   * - signoff-6
     - the quadrant's whole run inside release-3a (commit ``61866c5``)
     - ``SIGNOFF FAIL``: electrical and record
   * - signoff-7
     - the quadrant's whole run inside release-3 (commit ``8814029``)
     - ``SIGNOFF PASS``, 29 checks; setup +0.037 ns, hold +0.025 ns
       (fast)

The utilization is 2.8 points above the 53% target. The outline was sized
for 53.2% at depth 8 and stays frozen, so the miss is listed in
``signoff/pending`` as ``starting_utilization``. The floorplan check reports
it as a listed miss.

signoff-6, the first whole run of this layout, before the sizing step,
failed electrical at the slow corner::

   fail slew/func/slow_1p08V_125C: 14 pins over; worst u_descriptors/g_zone[33].u_fine_gate.u_cell/GATE 3.03 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_descriptors/place22702/X 314.1 fF (at most 300)

Six ``sg13g2_nor2_1`` cells drive the enables of fine clock gates over
long wires, and two ``sg13g2_buf_1`` placement buffers drive 7 and 8 loads.
Placement had met both limits on its estimate. The ECO now reads the
violators once sign-off's parasitics are loaded and doubles each driver's
strength, so every net keeps its wires and parasitics. That run also failed
its record check, since the figures moved from the recorded depth-8 layout
(power 45.89 mW against 16.22 mW, with the random workload's activity).
release-3 therefore ran with ``SIGNOFF_RECORD=--record``.

signoff-7, from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, slow corner
     - +0.037 ns, ``g_lane[0].u_fifo.head_zone[2]`` to ``g_lane[0].u_bin.lookup_base[0]``
   * - hold, fast corner
     - +0.025 ns
   * - logic cells
     - 45,435 (at most 54,000)
   * - coverage
     - lines 99.78%, branches 99.72%
   * - mutants
     - 96.7% of all, 90% in control logic
   * - IR drop
     - 0.039% (VDD)
   * - power, typical corner, workload
     - 45.89 mW
   * - clock skew figure
     - 0.664 ns (``clock_skew_ns``, which the checks do not bound); port skew 0.364 ns at slow
   * - DRC, LVS
     - 0 markers with the extra rules; 134,481 instances compared
