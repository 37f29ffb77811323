q-place-3: outline from the first synthesis
===========================================

q-place-2 ran depth 8 on the outline sized for depth 16, and the floorplan
checker failed it::

    note: utilization 50.6% of logic and macros, 54.7% with buffers and ties
    FAIL: utilization 50.6% is not 53% within 2 points

The core was re-derived for 53%: (706,587 + 385,067) um2 / 0.53 gives
2,059,724 um2, which on the row and site grid is 268 rows of 3.78 um by 4,221
sites of 0.48 um, a core of 2,026.08 x 1,013.04 um and a die of
2,035.68 x 1,020.60 um. The checker then passed at 53.2%.

The smaller core cost setup slack. The worst path ran from the
``seq_threshold`` port (3.75 ns input budget) through the allocator's peak
comparison::

    Startpoint: seq_threshold[0] (input port clocked by clk_tdc)
    Endpoint: u_scan_engine/u_allocator/ask_return$_DFFE_PN0P_
                                        -0.366   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * -
     - q-place-2
     - q-place-3
   * - core (um)
     - 2,076.48 x 1,039.50
     - 2,026.08 x 1,013.04
   * - starting utilization
     - 50.6%
     - 53.2%
   * - WNS / TNS (ns)
     - -0.008 / -0.014
     - -0.366 / -0.376

Fix: the threshold is steady within a frame, so the quadrant now registers it
at its input (16 flops), see q-place-4.
