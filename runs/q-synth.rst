q-synth: first synthesis and the FIFO depth
===========================================

The quadrant was synthesized at full size at three lane FIFO depths (ORFS with
``SYNTH_HIERARCHICAL``, ``ABC_AREA``, slow library). Logic cells exclude
buffers and tie cells.

.. list-table::
   :header-rows: 1

   * - ``LANE_FIFO_DEPTH``
     - Logic cells
     - Logic area (um2)
   * - 8
     - 43,777
     - 620,654
   * - 16
     - 45,351
     - 662,762
   * - 24
     - 47,256
     - 705,630

The plan expected about 18,000 cells. The depth moves the count by only 3.5%,
and the descriptor table is 35,528 of the 54,492 cells that synthesis gives
at depth 16 (buffers and ties included). Its 2,688 flops are read by six
64:1 ports of 28 to 42 bits: four lanes, the scan engine and the register
port. The plan counted four.

We chose depth 8, the setting nearest 18,000 cells. The sustained workload
at 50% lane occupancy (bench run ``test=workload``) lost no timestamp at
depth 8 on three seeds.

Open: the cell count stays 2.4 times the plan. Merging the register read port
into the scan engine's service port and reading only the current pass's fields
on the lane ports would take off an estimated 6,000 to 7,000 cells. The
quadrant's size limit (1.5 times the 36,000 cells in the limits) is not
exceeded.
