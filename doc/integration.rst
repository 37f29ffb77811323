Integration of Pattie-HZE
=========================

To the chip, ``hze_top`` is one hard block of 8,241.60 x 1,217.16 um that sits
under the TDC array. The four quadrant partitions fill its southern 1,020 um
in a row, and the top logic runs in a strip along the north edge. The
timestamp pins of each quadrant's lanes lie on the north edge straight above
that quadrant, the window-programming port sits at the centre of the north
edge, the ring, clocks, resets and test controls are on the west edge, and the
results and scan outputs on the east edge. It has one supply, ``VDD`` and
``VSS``, on TopMetal2.

Figures below name the run that made them, as listed in *Runs*. Layout
figures are from release-7 (the top's top-s and the quadrant after its
three ECO rounds, signed off in top-signoff-8 and signoff-12) where no
other run is named.
Pin positions were read from top-e; the top's pin and floorplan scripts
have not changed since. Both levels give ``SIGNOFF PASS`` in release-7, but
the design is not signed off: the open items, the requirements not yet met
among them, are listed at the end.

Pins
----

Positions are in um from the lower left corner of the die, along the edge
named. Each range covers the centres of the pins of the group, read from the
routed top database of top-e. Budgets are the maximum external delays that the
block's SDC sets. Minimum delays are 0 ns. They count from the mean clock
arrival at the block's own port registers, because the neighbours share the
clock root. Every input is characterized with an ``sg13g2_buf_4`` driver and
every output with a 20 fF load.

.. list-table::
   :header-rows: 1

   * - Pins
     - Side
     - Layer
     - Position (um)
     - Clock
     - Budget (ns)
   * - ``ts_valid[4q+3:4q]``, ``ts_zone``, ``ts_time`` of quadrant ``q``
     - north
     - Metal2, and Metal4 for part of ``ts_time``
     - q0: 724.32 to 1,020.00, q1: 2,789.28 to 2,934.24, q2: 4,855.20 to 4,972.32, q3: 6,920.16 to 7,035.36
     - ``clk_tdc``
     - input 3.75
   * - ``win_data[31:0]``, ``win_valid``
     - north
     - Metal2
     - 4,021.92 to 4,181.28
     - ``win_clk``
     - output 12.0
   * - ``win_clk``
     - north
     - Metal2
     - 4,174.56
     - forwarded clock
     -
   * - ``res_data[31:0]``, ``res_valid``
     - east
     - Metal3
     - 1,036.14 to 1,135.26
     - ``clk_rd``
     - output 7.5
   * - ``res_ready``
     - east
     - Metal3
     - 1,136.94
     - ``clk_rd``
     - input 6.8
   * - ``clk_tdc``, ``scan_clk``, ``clk_ring``
     - west
     - Metal3
     - 1,124.34, 1,134.42, 1,135.26
     - clocks
     -
   * - ``div_sync``
     - west
     - Metal3
     - 1,126.02
     - ``clk_tdc``
     - input 3.75
   * - ``rst_n``, ``rst_ring_n``
     - west
     - Metal3
     - 1,148.70, 1,045.38
     - asynchronous
     - 7.5 from pin to synchronizer
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - west
     - Metal3
     - 1,044.54 to 1,210.02
     - ``clk_ring``
     - input 40.0
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - west
     - Metal3
     - 1,112.58 to 1,207.50
     - ``clk_ring``
     - output 40.0
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - west
     - Metal3
     - 1,181.46, 1,208.34, 1,032.78 to 1,038.66
     - ``scan_clk`` in ``shift``
     - input 16.0 (40% of the period)
   * - ``scan_out[7:0]``
     - east
     - Metal3
     - 1,031.94 to 1,203.30
     - ``scan_clk`` in ``shift``
     - output 16.0

In ``func`` the test controls are held at 0, and the scan ports are timed on
``clk_tdc`` at half its period. The pin placement script (``flow/hze_top/pins.tcl``)
only gives each group its region, so the order of pins within a group can
change from one layout to the next. The chip should take the positions from
the LEF of the hand-off rather than from this table.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Source
     - Where it is seen at the boundary
   * - ``clk_tdc``
     - 7.5
     - west pin, the TDC reference divided by 4 in the chip clock generator
     - ``ts_*``, ``div_sync``
   * - ``clk_rd``
     - 15
     - clock gate at the hub on the ``clk_tdc`` branch
     - ``res_*``
   * - ``clk_arr``
     - 30
     - clock gate at the hub on the ``clk_tdc`` branch
     - forwarded as ``win_clk``
   * - ``clk_ring``
     - 100
     - west pin, asynchronous to all others
     - ``ring_*``
   * - ``scan_clk``
     - 40
     - west pin, in ``shift`` only
     - scan ports

Every register of both levels sits within one insertion window from the
``clk_tdc`` pin, under the specification's 5.1 ns. The neighbours that share
the clock root must balance their own port registers to the same arrival.
The crossing-skew report on release-7's layouts (flat-10, functional mode)
gives these arrivals from the block's clock pins, earliest to latest, in
ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Slow corner
     - Fast corner
   * - ``clk_tdc``
     - 27,395
     - 3.357 to 4.521
     - 1.572 to 2.131
   * - ``clk_rd``
     - 68
     - 3.891 to 4.367
     - 1.780 to 1.993
   * - ``clk_arr``
     - 35
     - 3.944 to 4.368
     - 1.791 to 1.986
   * - ``clk_ring``
     - 173
     - 0.756 to 1.235
     - 0.320 to 0.533

The skew between ``clk_tdc`` and each divided clock at their crossing
registers is at most 0.191 ns at the slow corner and 0.127 ns at the fast
corner, within the specification's 0.3 ns. The ``clk_tdc`` skew over all
its registers is 0.810 ns at the slow corner against 0.6 ns, since the
quadrant's own registers spread over 0.713 ns (signoff-12); at the fast
corner it is 0.391 ns. ``hze_top_clock_insertion.rpt`` of the hand-off gives the same
figures by quadrant and for ``scan_clk`` in ``shift``.

``clk_rd`` is our own divide by 2 and must rise in step with the packetizer's
``clk_rd``. The chip clock generator marks the packetizer's phase with
``div_sync``, a pulse one ``clk_tdc`` cycle wide, high in the cycle before an
edge at which the packetizer's ``clk_rd`` rises. It must come at least once in
every 32 ``clk_tdc`` cycles, always at that phase, and at least once during
every ``rst_n`` assertion, on its second ``clk_tdc`` edge or later. A pulse in
the cycle where ``rst_n`` falls is not seen by the counter's load. When the block finds its phase off by one, it holds
its phase counter for one cycle, so ``clk_rd`` and ``clk_arr`` stretch once by
7.5 ns and never give a short pulse. During ``rst_n`` a pulse loads the whole
counter.

``clk_arr`` has no partner outside, so the block forwards it to the array as
``win_clk``. It is a 50% duty divide by 4 from a ``clk_tdc`` register beside
the pin, rising 15 ns after each ``clk_arr`` edge. The array must capture
``win_data`` and ``win_valid`` on the rising edge of ``win_clk``. They leave
the block on ``clk_arr``, half a ``win_clk`` period before that edge, and the
12 ns output budget is counted against ``win_clk``.

Resets
------

``rst_n`` resets the ``clk_tdc``, ``clk_rd`` and ``clk_arr`` domains and
``rst_ring_n`` the ring node alone. Both are asserted asynchronously and
released through the block's own synchronizers, so the chip needs no
synchronizer of its own. Either can be asserted alone and at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks that must run meanwhile
   * - ``rst_n``
     - 400 ns
     - ``clk_tdc``, ``clk_ring``, with at least one ``div_sync`` pulse
   * - ``rst_ring_n``
     - 200 ns
     - ``clk_ring``

At power-up, the clocks must run for at least 400 ns before either reset is
first asserted. The testbench asserts both resets together, releases
``rst_ring_n`` after 300 ns and ``rst_n`` after 700 ns, and that order is the
one that has been simulated on the netlists. Until ``rst_n`` is released the ring node
answers accesses to the block's registers with status ``01`` (in reset), and
after it is released the first access is carried out. Every other rule of the
resets is in *Interface*, section Resets.

Test mode and scan
------------------

With ``test_mode`` at 1 the test clock muxes at the ``clk_tdc`` and ``clk_ring``
roots select ``scan_clk``, and every clock gate is held open, the divided
clocks' and the root gates included. Every flop then shifts on ``scan_clk`` at
25 MHz, with ``scan_en`` high. The block has 8 chains. Chain ``k`` runs from
``scan_in[k]`` through chain ``k`` of each quadrant, west to east, and then
through the top's own flops to ``scan_out[k]``. The scan flush of top-s's final netlist (with
release-7's quadrants) shifts cleanly through all of them:

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Flops
     - 3,603
     - 3,434
     - 3,434
     - 3,435
     - 3,430
     - 3,434
     - 3,434
     - 3,435

That is 27,639 scan flops, every flop of the block. There are no lockup
latches at the ends of the chains, so the chip's scan muxes must time
``scan_in`` and ``scan_out`` against ``scan_clk`` within 40% of its period, as
the ``shift`` constraints do.

Power
-----

``VDD`` and ``VSS`` are the block's only supplies (1.2 V nominal). Their pins
are the top's TopMetal2 straps, 4.8 um wide, in pairs every 60.48 um, 20 of
each net. They run east to west over the whole core, from x = 4.80 to
8,236.80 um, and the chip joins them at both ends. Inside the block the straps
feed the strip's cell rails through TopMetal1 and hang each quadrant from its
TopMetal1 supply pins. The quadrant carries its current on Metal5 and
TopMetal1 straps of 3.2 um every 50.4 um.

The static IR-drop limit of 3% per rail is shared out as 2% in the quadrant
and 1% at the top, since the drops of the two levels add. The chip's own grid
must then hold its drop to the block's supply pins within whatever is left of
its budget for the die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - static IR drop, quadrant
     - 2%
     - 0.038%
     - signoff-12
   * - static IR drop, top
     - 1%
     - 0.078%
     - top-signoff-8
   * - standard-cell power at full load (typical corner)
     -
     - 178.597 mW
     - idle-power-10
   * - standard-cell power between frames
     - 15% of full load
     - 6.280 mW, 3.52%
     - idle-power-10
   * - flops behind a clock gate
     - 90%
     - 99.5% (27,502 of 27,639)
     - idle-power-10

idle-power-10 reads the final netlists of both levels, clock trees included,
with their typical-corner parasitics, and replays into them the port
stimulus of the testbench's workload run, whose outputs it compares with the
RTL's (all 106,305 samples equal). Full load is a window of 1,024
``clk_tdc`` cycles inside the coarse pass of that workload (each lane
carrying a timestamp at each edge with probability 1/2), and idle the
laser-off interval that follows the frame's last result word, with the
testbench's status and counter reads on the ring. The SRAMs are not counted
in either figure (65.633 mW at full load, 0.017 mW idle), and their models
are typical-only.

Antennas
--------

Inside the block every signal input of an SRAM and of each quadrant has an
``sg13g2_antennanp`` diode on its net, placed before global routing, and so
does each gate that an SRAM or quadrant output drives. The ECO's antenna
repair works to 90% of the kit's cumulative area ratios, since the router's
check leaves out the Metal1 of a cell's own pin. ``make antenna-quadrant``
and ``make antenna-top`` read each level's final GDS with the metal and
gates inside the SRAMs and quadrants, counting a driver or diode only from
the metal that joins it, and fail at the kit's limit of 200.

The block's LEF states no antenna figures on its pins (no
``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA``): the quadrant's and the top's LEFs of
release-7's hand-off, both from ``write_abstract_lef``, carry none (read
in handoff-6). The chip's router therefore sees no gate behind the block's inputs,
and no diode is placed at the block's own ports for the chip's wires (the
router's repair adds one only where its check finds a fault inside the
block). The chip must check the
antenna ratios of its wires into the block's pins on the merged GDS, with
the block's gates, or put a diode beside each of those pins outside the
block.

Placement
---------

The block is placed unrotated (R0), with its north edge toward the array,
because each quadrant's timestamp pins lie under its own quarter of the array.
Nothing of the chip may route over the block. The block uses every layer
through TopMetal2 itself, for its strip and its straps, and its abstract
blocks all of them over the whole outline. The chip routes to the pins from
outside the outline on the pin's own layer. Inside, the four quadrants sit
in R0 at x = 4.80, 2,070.24, 4,135.68 and 6,201.12 um, with plain channels of
29.76 um between them.

Hand-off views
--------------

``make handoff`` collects the views of both levels into
``build/handoff/hze_quadrant`` and ``build/handoff/hze_top``, with a
``manifest.tsv`` that gives the size, SHA-256 and producing run of every file,
and the commit of the checkout with whether its tree was clean. It fails and
names every missing or stale input rather than hand off an incomplete set.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Source
   * - layout
     - ``NAME.gds``
     - the quadrant after its timing ECO, the top with the quadrants merged in
   * - abstract
     - ``NAME.lef``
     - the quadrant's views, and for the top ``write_abstract_lef`` on its sign-off layout
   * - timing
     - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - ``write_timing_model`` on the sign-off parasitics, one corner a session
   * - netlist
     - ``NAME.v``, ``NAME.pg.v`` (with supply pins)
     - the final netlist of each level's sign-off run
   * - parasitics
     - ``NAME_slow_1p08V_125C.spef``, ``NAME_typ_1p20V_25C.spef``, ``NAME_fast_1p32V_m40C.spef``
     - each level's sign-off run
   * - constraints
     - ``NAME.MODE.CORNER.sdc`` for ``func`` and ``shift`` at ``slow``, ``typ`` and ``fast``; ``NAME.MODE.source.sdc``
     - the SDCs of ``constraints/`` read on the final layout with that corner's parasitics and written back by
       ``write_sdc`` (``flow/lib/handoff_sdc.tcl``), so that each port budget names its reference register and the
       file needs nothing else; the register nearest the mean arrival differs between corners, hence a file for
       each. The ``.source.sdc`` files are the checkout's own, which source the sign-off tool's procedures
   * - clocks
     - ``NAME_clock_insertion.rpt``
     - earliest and latest arrival of each clock at its registers, slow and fast, both modes
   * - reports
     - ``hze_top_crossing_skew.rpt``, ``hze_top_crossings_slow.csv``, ``hze_top_crossings_fast.csv``, ``hze_top_idle_power.rpt``
     - ``make crossing-skew`` and ``make idle-power`` on the final netlists

Open items
----------

* The design is not signed off. Both levels give ``SIGNOFF PASS`` in
  release-7, a ``make signoff`` from a clean checkout (signoff-12,
  top-signoff-8), but the requirements below stay missed. The top's runs leave out the kit's extra DRC rules,
  whose LU.c part never finished on its die. A stand-in check runs the
  kit's LU.c and LU.c1 on the top's own cells in windows and finds no
  marker (latchup-6). This stays open as a ``tool:`` row. The quadrants
  pass every extra rule in their own runs.
* Not met: the flat checks leave ``clk_tdc`` skew at 0.810 ns against
  0.6 ns at the slow corner. The port budgets on the ring node's inputs
  (``shift`` hold -0.088 ns at slow and -0.009 ns at fast) and on
  ``scan_out[7]`` (``func`` setup -0.011 ns at slow) come out short when
  counted from the flat mean arrival (flat-10). Every crossing is within
  0.3 ns at both corners.
* The quadrant's starting utilization is 55.8% against 53%, in the outline
  frozen before its lane FIFOs went from 8 to 16 entries.
* The flat-timing step of ``make signoff`` fails on the ``func`` slow
  setup and ``shift`` fast hold parts above, so ``make signoff`` ends with
  status 1 and the hand-off manifest of release-7 (handoff-6, commit
  ``46c65cd``, clean) records that step as failed.
* The top's Liberty views have no timing arcs on ``res_*``, ``res_ready``,
  ``win_data`` and ``win_valid``. ``write_timing_model`` relates arcs to the
  block's clock pins only, and ``clk_rd`` and ``clk_arr`` are made inside the
  block. Until the views carry them, the chip must time those ports from the
  block's netlist, parasitics and SDC.
* The project's SDCs source the sign-off tool's procedures
  (``/opt/signoff/sdc.tcl``) for the mean arrival at the port registers. The
  hand-off's ``NAME.MODE.CORNER.sdc`` files are written out on the final
  layout, one for each corner, and need no such file.
* The TopMetal2 straps stop 4.80 um inside the die edge. Whether the chip or
  the block extends them to the edge is not agreed yet.
* The SRAMs' power is not in the power figures, and the chip's IR-drop
  analysis needs the block's current map, which no run has written yet.
