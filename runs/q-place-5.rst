q-place-5: phase registered in the quadrant
============================================

The quadrant now registers ``seq_phase`` at its input, as q-place-4 proposed.
This run is the placement stage of a clean-checkout CI run on ``df43f22``
(synthesis 68 s, floorplan 27 s, placement 529 s on 6 threads), reported with
``make quadrant-report``. Setup repair after placement found nothing to do::

    repair_timing -repair_tns 100
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 17 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 22 hold buffers.

.. list-table::
   :header-rows: 1

   * -
     - q-place-4
     - q-place-5
   * - func setup WNS / TNS (ns)
     - -0.123 / -0.529
     - +0.132 / 0
   * - hold WNS (ns), before the tree
     - 0.023
     - 0.002
   * - shift setup WNS (ns)
     - 18.853
     - 18.803
   * - logic cells
     - 43,750
     - 43,753
   * - utilization after placement
     - 57.6%
     - 57.5%

All eleven bench runs and both mutant checks passed on the same commit in that
CI run. Timing is with ideal clocks: the SRAM write-data pins need hold
buffers already here, and the clock tree will move both setup and hold.
