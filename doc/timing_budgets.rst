Timing budgets
==============

Every clocked port of ``hze_top`` and ``hze_quadrant`` has a budget, split
between the outside and our logic. Budgets count from the mean clock arrival
at the port registers, which the clock plan puts near 4 ns after the clock
pin at the slow corner. The neighbours of the block share its clock root. Every
input is driven by ``sg13g2_buf_4`` and every output is loaded with 20 fF.

Top ports
---------

The maximum delays are the specification's. The minimum is 0 ns for every
port, and the next section explains why that is the right value. The last
column is what the period leaves for our side after the outside delay and the
setup uncertainty of the clock (3% of its period). It covers clock to output,
buffers and wire on an output, and wire, logic and setup on an input. The 5%
OCV derates that sign-off applies come out of it as well.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Period
     - Outside, max
     - Outside, min
     - Left inside
   * - ``ts_valid``, ``ts_zone``, ``ts_time``
     - ``clk_tdc``
     - 7.5 ns
     - 3.75 ns in
     - 0
     - 3.53 ns
   * - ``div_sync``
     - ``clk_tdc``
     - 7.5 ns
     - 3.75 ns in
     - 0
     - 3.53 ns
   * - ``res_data``, ``res_valid``
     - ``clk_rd``
     - 15 ns
     - 7.5 ns out
     - 0
     - 7.05 ns
   * - ``res_ready``
     - ``clk_rd``
     - 15 ns
     - 6.8 ns in
     - 0
     - 7.75 ns
   * - ``win_data``, ``win_valid``
     - ``win_clk``
     - 30 ns
     - 12 ns out
     - 0
     - 2.1 ns beyond the ``win_clk`` path
   * - ``ring_in_data``, ``ring_in_valid``
     - ``clk_ring``
     - 100 ns
     - 40 ns in
     - 0
     - 57 ns
   * - ``ring_out_data``, ``ring_out_valid``
     - ``clk_ring``
     - 100 ns
     - 40 ns out
     - 0
     - 57 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 40 ns
     - 16 ns (40%) in and out
     - 0
     - 22.8 ns

``test_mode`` is static. ``rst_n`` and ``rst_ring_n`` are asynchronous and are
bounded from the pin to their synchronizers like the ring handshake below.

Minimum delays
--------------

The minimum delay of an input is the earliest time the neighbour can change
the pin, measured from our mean clock arrival. With the neighbour's clock
arriving at ``L_n`` and ours at ``L``, it is
``L_n + t_cq,min + t_wire,min - L``. Both insertions are about 4 ns at the slow
corner. In the fast Liberty the buffers run at about 0.45 of their slow delay,
so both are about 1.8 ns at the fast corner.

Taken as independent bounds, as a plain min and max analysis takes them, the
neighbour at its fast value and we at our slow value give a minimum of about
-2.2 ns. Every input bit would then need about 2.2 ns of delay cells at the
fast corner. Those cells are more than twice as slow at the slow corner, about
4.9 ns, which is more than the 3.53 ns a timestamp has inside the block. That
pairing is a false violation, because the two trees hang from one root on one
die and always see the same corner. The reference document on interface
timing (*Interface Timing Verification Drives System Design*, section 2.1,
Temporal Information) treats such delays as correlated. When one is at its
upper bound, the other can be no lower than its upper bound less the
correlation value, and the hold slack is computed on that basis (section II,
Relative Path-Delay Equations). Here the correlation value is the mismatch
``f`` between the neighbour's mean arrival and ours at one corner, which the
chip keeps small by balancing both to the same insertion target. The minimum
then becomes ``t_cq,min + t_wire,min - f``.

We take 0 rather than that figure. A positive minimum would be a promise about
the neighbour's cells and wires that no requirement gives us, and a negative
one is the uncorrelated answer above. In the terms of the reference's
constraint allocation (section 3.1), a minimum allocation of 0 is met by any
real path without added interconnect outside, so every hold repair that the
boundary needs is made inside our block, where we can check it.

Both sides close hold against the same reference edge with 0 for the other
side. For an input, our reported hold slack is our pin-to-register delay less
the offset of the register from the mean, its hold time and the 0.05 ns
uncertainty. The neighbour's check of its output is the mirror image. Added
over the real path, the hold margin at the boundary is

``margin = our hold slack + neighbour's hold slack + 0.1 ns - f``

and the same holds for an output with the roles swapped. A neighbour that
drives its port straight from a register at its mean arrival has a hold slack
of its clock to output plus its output buffer, less 0.05 ns. For a scan flop
and a ``sg13g2_buf_4`` at the fast corner that is between 0.1 and 0.15 ns.
Even with our own slack at 0, the boundary then keeps between 0.2 and 0.25 ns
less ``f``. So 0 is safe as long as ``f`` stays below about 0.2 ns at the fast
corner. A mismatch of 0.3 ns at the slow corner shrinks to about 0.14 ns at
the fast corner, because both trees scale together.

This puts two conditions on chip integration:

* every neighbour's port registers are balanced to the same insertion target
  from the shared root, at both corners
* the packetizer's ``clk_rd`` reaches its registers at the insertion of its
  ``clk_tdc``, with the phase that ``div_sync`` marks

Crossings between ``clk_tdc`` and the divided clocks
----------------------------------------------------

``clk_rd`` and ``clk_arr`` are timed against ``clk_tdc`` as synchronous
clocks. STA checks every crossing at its tightest pair of edges, 7.5 ns launch
to capture for setup and 0 ns (the shared edge) for hold. The ``clk_tdc`` side
loads a crossing register only when the next divided edge will capture it, so
no word is lost or taken twice, and the 7.5 ns check covers whichever
``clk_tdc`` edge does the load.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Setup relation
     - Hold relation
     - Skew limit
     - Setup uncertainty
     - Left for the data path
   * - ``clk_tdc`` to ``clk_rd``
     - 7.5 ns
     - 0 ns
     - 0.3 ns
     - 0.45 ns
     - 6.75 ns
   * - ``clk_tdc`` to ``clk_arr``
     - 7.5 ns
     - 0 ns
     - 0.3 ns
     - 0.9 ns
     - 6.3 ns
   * - ``clk_rd`` to ``clk_tdc``
     - 7.5 ns
     - 0 ns
     - 0.3 ns
     - 0.225 ns
     - 6.98 ns
   * - ``clk_arr`` to ``clk_tdc``
     - 7.5 ns
     - 0 ns
     - 0.3 ns
     - 0.225 ns
     - 6.98 ns

The uncertainty is that of the capturing clock. A crossing path is a move from
one register to the next with no logic, so 6.3 ns is ample. The 5% derates on
the clock branches past the hub (about 3 ns at the slow corner) take a further
0.3 ns. For hold the data path must exceed the skew at the pair, its hold time
and 0.05 ns. A scan flop's clock to output at the fast corner is about
0.12 ns, so the hold repair will add delay on most crossing paths.

The skew limit of 0.3 ns holds at both corners only because the two clocks are
correlated. The path from the pin through the trunk to the hub is common and
cancels. Past the hub the divided clock runs through its gate and a branch
laid beside the ``clk_tdc`` branch that reaches the same registers. Each
branch is about 3 ns at the slow corner and about 1.35 ns at the fast corner.
Taken independently they could differ by 1.65 ns. Built as a matched pair and
seen at one corner, they differ only by their mismatch, which the clock tree
must hold to 0.3 ns. The crossing-skew report measures it at the slow and fast
corners. It has not been run yet.

Window port against ``win_clk``
-------------------------------

``win_data`` and ``win_valid`` are launched on ``clk_arr`` (``clk_tdc`` edges
1, 2 and 9, rising at 0 ns). ``win_clk`` is a generated clock on its port,
made from ``clk_tdc`` edges 5, 9 and 13, so it rises 15 ns after each
``clk_arr`` edge and falls with the next one. Let ``d_data`` be the delay from
the mean clock arrival to the data at the pin, and ``d_clk`` the same for
``win_clk``. With 12 ns before the capture edge for the array, 0.9 ns setup
uncertainty, 0 ns minimum and 0.05 ns hold uncertainty:

.. list-table::
   :header-rows: 1

   * - Check
     - Launch
     - Capture
     - Condition
   * - setup
     - ``clk_arr`` at 0 ns
     - ``win_clk`` at 15 ns
     - ``d_data - d_clk <= 15 - 12 - 0.9 = 2.1 ns``
   * - hold
     - ``clk_arr`` at 30 ns
     - ``win_clk`` at 15 ns
     - ``d_clk - d_data <= 30 - 15 - 0.05 = 14.95 ns``

The data registers and the ``win_clk`` register sit beside the pins, on the
``clk_arr`` and ``clk_tdc`` branches of one matched pair, so ``d_data - d_clk``
is their skew (at most 0.3 ns) plus the difference of two short
register-to-pin paths. Both move together across corners, and even the
uncorrelated spread of those paths stays well inside the 2.1 ns. A
``div_sync`` correction stretches ``clk_arr`` and ``win_clk`` together by one
``clk_tdc`` period, which only adds margin to that cycle.

Result port
-----------

``res_data`` and ``res_valid`` leave the packer's registers on a ``clk_rd``
edge and must be at the east pins 7.5 ns before the next one, which leaves
7.05 ns for clock to output, the output buffer and the short wire from the
packer at the east end. ``res_ready`` arrives 6.8 ns after the edge. The
remaining 7.75 ns must cover the input buffer, the wire and the hold enable of
all 33 output registers, because ``res_valid`` and ``res_data`` hold while
``res_ready`` is 0. Both budgets fit in one 15 ns period of the ``clk_rd``
that ``div_sync`` aligns with the packetizer's.

Register ring and its handshake
-------------------------------

``ring_*`` leave 57 ns of the 100 ns ``clk_ring`` period in each direction,
which the ring node uses with little logic between its registers and the
pins.

The ring node reaches the register file through a four-phase handshake. The
request and its held bus (address, write flag, write data) go to
``clk_tdc``, and the acknowledge, status and read data come back to
``clk_ring``. These paths are asynchronous, so the SDC bounds each one with
``set_max_delay -ignore_clock_latency`` of 7.5 ns, one ``clk_tdc`` period, and
removes only its hold check with ``set_false_path -hold``. The top's limits
allow no longer bound.

One period is enough because of the order in which the sides look. The bus is
launched no later than the request, at a ``clk_ring`` edge ``T``, and has
settled by ``T + 7.5 ns``. The first synchronizer stage can catch the request
at an edge ``E`` no earlier than ``T``. The ``clk_tdc`` side samples the bus
only at an edge at which the synchronized request is already high, which is
``E + 15 ns`` at the earliest. That leaves at least 7.5 ns of margin. On the
way back the ``clk_ring`` side samples read data one edge after its
synchronized acknowledge, and the 100 ns period leaves far more. The same
7.5 ns bound applies from ``rst_n`` and ``rst_ring_n`` to their synchronizers.

Quadrant ports
--------------

Every quadrant port other than scan is on ``clk``, the root-gated
``clk_tdc``. Each is fed by, or feeds, a register in the top's north strip
that sits above the quadrant's pin gap. The last stage of each pipelined bus
is placed there too. The 7.5 ns path from that register to the first register
inside the quadrant, or back, is split in half.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Outside, max
     - Outside, min
     - Left inside
   * - ``lane_*``, ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``seq_*`` inputs, ``rslt_ready``, ``wprog_ready``, ``rst_n``
     - in
     - 3.75 ns
     - 0
     - 3.53 ns
   * - ``cfg_ack``, ``cfg_status``, ``cfg_rdata``, ``seq_done``,
       ``rslt_valid``, ``rslt_data``, ``wprog_valid``, ``wprog_data``
     - out
     - 3.75 ns
     - 0
     - 3.53 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in and out
     - 16 ns (40% of ``scan_clk``)
     - 0
     - 22.8 ns

Inside the quadrant, 3.53 ns covers the input buffer and about 450 um from the
pin gap to the lanes and descriptors at the centre. ``rst_n`` comes released
on ``clk``, so its 3.53 ns is a recovery budget for a reset tree over about
5,500 flops, about five levels at a fanout of 8. Each half pays the setup
uncertainty, which costs 0.225 ns of the joined path, and we accept that.

Both sides are clocked from the same H-tree and balanced to one target, since
the top delays its flops to the insertion in the quadrant's timing view. The
minimum of 0 therefore rests on the same argument as for the top ports, with
``f`` limited to the mismatch between a quadrant and the strip above it. The
top's sign-off times the quadrant by its Liberty, so the joined paths are
checked by the project's flat timing across the hierarchy.
