top-a and top-b: the top on views of the placed quadrant
=========================================================

The first top layouts ran on timing views and a LEF written from the placed
quadrant, before it had a clock tree, so every timing and insertion figure
here is an estimate. The placed quadrant's clock pin showed 5.24 pF in its
view, which the view script replaced by one ``sg13g2_buf_16`` input. Both
runs streamed the GDS without the quadrant's layout.

The stock tree builder skipped the 4 mm net from the west clock pin to the
hub (CTS-0041, one sink), and the repair after it read -12.8 ns at
``u_quad3/rst_n``. The top clock is therefore built by script before the
tree builder runs: the test clock muxes at the west pins, a buffered trunk to
the hub at the mean x of the four quadrant clock pins, an H-tree of equal
branches to the four root gates in the first strip row above each quadrant's
clock pin, and a hub tap with as many buffers as an H-tree path for the top's
own registers. The builder then works only on the tap, the clock-gate
outputs and the ``clk_ring`` root (``-clk_nets``).

With a strip of 36 rows, global routing overflowed at the west edge of the
centre fence, where the buses meet. 48 rows routed with no overflow.

.. list-table::
   :header-rows: 1

   * -
     - top-a
     - top-b
   * - change
     - first routed top
     - register file and packer moved into the centre fence
   * - func setup WNS / TNS, slow (ns)
     - -0.531 / -3.87
     - -1.151 / -28.9
   * - func hold, slow / fast (ns)
     - -0.118 / -0.173
     - +0.230 / +0.053
   * - shift hold, slow / fast (ns)
     - -2.302 / -1.099
     - -1.265 / -0.597
   * - ``clk_rd`` insertion, slow (ns)
     - 4.66 to 5.25
     - 3.01 to 3.40
   * - overflow, router violations
     - 0, 0
     - 0, 0

In top-a ``clk_rd`` reached the packer at the east end 5.25 ns after the pin,
over the 5.1 ns limit, which moved the register file and packer to the centre.
The merge had already moved there, because its done and load terms close a
loop through the hub within one cycle. Both moves depart from the plan's
strip, which puts them at the ends. The setup misses of top-b are at the
ingest ``lane_valid`` registers, the merge's ``raw_left`` and the reset
bound, whose input delay carried the whole clock insertion into a bound that
ignores latency. The shift hold misses are scan hops between clock domains,
which have no lockup latch.

A third trial added 28 buffers to the hub tap, so that the top's registers
would wait as long as the quadrant's registers behind their clock pin
(about 2.3 ns). Hold repair after global routing then crawled at -4.1 ns on
scan hops between domains, and the run was stopped. The tap stays level with
the root gates, and the top's registers run about 2.3 ns ahead of the
quadrants' (an open item).
