q-place-4: threshold registered in the quadrant
================================================

Same outline as q-place-3, with ``seq_threshold`` registered inside the
quadrant and the allocator's mask rows written by constant selects. The
threshold path is gone. The worst paths now start at the ``seq_phase`` port
and end in the allocator's grant counters::

    Startpoint: seq_phase[1] (input port clocked by clk_tdc)
    Endpoint: u_scan_engine/u_allocator/ask_count[20]$_DFFE_PN0P_
                   3.750    3.750 ^ input external delay
                                     7.030   data arrival time
                                     6.907   data required time
                                    -0.123   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * -
     - q-place-3
     - q-place-4
   * - WNS / TNS (ns)
     - -0.366 / -0.376
     - -0.123 / -0.529
   * - failing endpoints
     - 2
     - 7, all in the allocator
   * - hold WNS (ns), before the tree
     - 0.010
     - 0.023
   * - shift setup WNS (ns)
     - 18.525
     - 18.853
   * - utilization after placement
     - 57.4%
     - 57.6%

This is within the 5% of the period (-0.375 ns) that placement allows. The
next fix is the same for ``seq_phase``: the scan engine detects phase changes
by comparing with the phase it saw last, so one more register at the quadrant
input delays every phase by one cycle and changes nothing else. Not yet run.
