q-cts-1: quadrant clock tree with the banks on the register tree
==================================================================

The first clock tree of the quadrant, on ``e0c9adc`` (synthesis 68 s,
floorplan 24 s, placement 441 s, tree and repair 179 s on 6 threads). The
tree builder is the stock one with a cluster size of 8, for the fanout limit,
and 100 um between buffers.

Left to itself, the builder puts the eight bank clock pins on a macro tree
together with the 189 clock gates, and clocks them well ahead of the
registers. A trial on a stale netlist put bank 0 on an upper tree net at
1.33 ns, against 2.05 to 2.32 ns at the registers. The pre-tree hook now takes
the bank pins off the clock net, and the post-tree hook hangs each on the
nearest ungated leaf that drives registers and has room under the fanout
limit::

    [INFO CTS-0011]  Clock net "clk" for macros has 189 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1551 sinks.
    [INFO FLW-0942] g_bank\[2\].u_pipeline.u_sram/u_macro/B_CLK on clknet_leaf_1_clk_regs, 233.2 um from its buffer

Figures at the slow corner with placement parasitics, after the hook has read
the SDC again and repaired timing (302 hold buffers):

.. list-table::
   :header-rows: 1

   * -
     - q-cts-1
   * - register clock pins, 1st to 99th percentile (ns)
     - 2.22 to 2.49
   * - bank clock pins (ns)
     - 2.25 to 2.43
   * - func setup WNS (ns)
     - -0.18 (three history registers of bank 2)
   * - hold WNS (ns)
     - +0.05

The clock gates sit about 0.9 ns ahead of their registers, since each drives
17 to 43 registers through two or three buffer levels. OpenROAD's skew report
counts them as sinks and reads 1.33 ns of skew; the registers spread by
0.27 ns. Paths into gate enables lose that 0.9 ns. In the trial on the stale
netlist they were the worst paths (-0.36 ns, descriptor write enables); here
they meet, and the worst paths run into the forwarding history of bank 2.
