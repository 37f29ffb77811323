Clock-1: one clock structure across both levels, judged at the clock tree
========================================================================

Before this pass a quadrant register saw 7.00 ns of flat insertion at the
slow corner, against the 5.1 ns limit, and the top's own registers were 2 to
3 ns ahead of the quadrants' (flat clk_tdc skew 3.28 ns, run flat-1). Both
trees were set by wire repeaters. The quadrant's tree builder put a buffer
every 100 um, which gave 11 to 12 levels of ``sg13g2_buf_16`` from the pin to
the registers. The top's trunk and H-tree had ``sg13g2_buf_8`` every 700 um
on the default clock estimate (2.49 ohm/um), at about 0.27 ns a stage.

All figures below are estimates at the clock-tree stage, with placement
parasitics, read one corner and one mode a session by ``report_checks`` and
pin arrivals in OpenSTA. The quadrant figures are from its own clock pin.
The top's figures use timing views of the quadrant written from its
clock-tree database, and the quadrant registers are given as the top's
arrival at the quadrant clock pin plus the quadrant's own range.

Quadrant
--------

Four trials on the placed quadrant of signoff-1 (``d100`` is its own tree)
and then the rebuilt quadrant (q-cts-2, ``256e85e``). Each trial
changed ``CTS_BUF_DISTANCE``. From 300 um on, a leaf whose sinks spread over
more than 200 um of half perimeter is split in two, each half on its own
buffer. The first try of that split also caught the tree's inner nets and
added 1,424 buffers in the middle of the tree, so it was limited to leaves.

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffer distance (um)
     - Register clock pins, min to max (ns)
     - 1st to 99th percentile (ns)
     - Pins over 130 ps slew
     - Setup WNS after repair (ns)
   * - signoff-1 base
     - 100
     - 2.11 to 2.51
     - 2.22 to 2.49
     - 196
     - -0.18 (q-cts-1)
   * - e300
     - 300
     - 1.48 to 2.06
     - 1.60 to 2.02
     - 3
     - -0.37
   * - e400
     - 400
     - 1.51 to 2.16
     - 1.61 to 2.02
     - 3
     - -0.56
   * - e550
     - 550
     - 1.44 to 2.07
     - 1.46 to 1.95
     - 4
     - -0.66
   * - q-cts-2 (rebuilt)
     - 300
     - 1.55 to 2.03
     - 1.57 to 1.95
     - 3
     - -0.43

At the fast corner q-cts-2's registers see 0.74 to 1.06 ns. Setup misses
grow with the buffer distance, so 300 um was kept. The worst path in q-cts-2
runs inside bank 2's pipeline (``modify_word`` to ``history_data``), launched
at 2.02 ns and captured at 1.51 ns, with two hold buffers on it. A trial that
added buffers at the root of the register tree, to bring the ungated
registers to the gated ones, measured the two groups at 1.71 and 1.66 ns
mean and added none. That step was taken out of the flow again after this
run, since it had nothing to close. The spread is inside the ungated tree, not between the
gated and free halves.

Top
---

The top keeps its own structure (*Pattie-HZE specification*, section Clock
structure). The changes: a buffer beside the test clock mux, ``sg13g2_buf_16``
stages 1,400 um apart, clock nets routed on Metal4 and Metal5 and estimated
on Metal5, a buffer after each root gate for the quadrant's pin alone, a
chain behind each root gate for the top's flops on that quadrant's clock, a
hub tap as long as the path through the H-tree, a root gate and such a
chain, the divided-clock gates tapped six stages before the hub tap's end,
and a chain on the ring's ``scan_clk`` input as long as the trunk and the hub
tap. The chain lengths were set over three trials, each a full top run to
the clock tree.

.. list-table:: slow corner, func
   :header-rows: 1

   * - Trial
     - Quadrant pin (ns)
     - Quadrant registers (ns)
     - Top ``clk_tdc`` registers (ns)
     - Packer on ``clk_rd`` (ns)
   * - flat-1 (before)
     - about 4.8
     - 5.69 to 6.33
     - 3.36 to 3.70
     -
   * - trial 1 (Metal4 estimate, 13 quadrant-chain stages)
     - 2.84
     - 4.39 to 4.87
     - 4.13 to 4.98
     - 5.14 to 5.72
   * - trial 2 (Metal5 estimate, 16 stages)
     - 2.30
     - 3.85 to 4.33
     - 4.00 to 4.71
     - 3.65 to 4.20
   * - top-f (14 stages, divided gates 6 early)
     - 2.30
     - 3.85 to 4.33
     - 3.80 to 4.50
     - 3.65 to 4.20

Trial 1 used the signoff-1 quadrant's views, so its quadrant registers are
given with the rebuilt quadrant's range for comparison. In top-f every
``clk_tdc`` sink lies between 3.80 and 4.50 ns at the slow corner and between
1.87 and 2.26 ns at the fast one (quadrant registers 1.94 to 2.26 ns). In
shift mode the ring node's flops see 4.16 to 4.72 ns against 4.09 to 4.79 ns
for the rest of the top at the slow corner, and 1.84 to 2.09 against 1.99 to
2.29 ns at the fast one, where the ring is a little early as expected of a
compact chain that stands in for the trunk's wire.

What is still short: the top's own trees spread over 0.6 to 0.7 ns at the
slow corner (the window and record slices and the configuration stage run
the length of the strip), so the flat skew estimate is 0.70 ns against the
0.6 ns limit. The flat scripts on the routed and extracted layouts decide it
(runs below in *Runs*).

In top-f the flow's constraints also stop timing setup from ``test_mode``.
Sign-off holds ``test_mode`` by case analysis in both modes, and the views
written from the quadrant's tree clock its gate enables a whole tree earlier
than its registers, so setup repair spent its time on 544 endpoints that
sign-off never times.

Global route
------------

Both levels went on from these trees, the quadrant on 8 threads (q-route-2)
and the top on 7 (top-f), side by side. The top used the quadrant's views of
q-cts-2, which ``flow/top.mk`` now writes from the quadrant's clock-tree
database, so that the top no longer waits for the routed quadrant.

.. list-table:: after the flow's repair at global route, flow constraints
   :header-rows: 1

   * - Run
     - Overflow
     - Setup WNS (ns)
     - Hold
     - Note
   * - q-route-2
     - 0 (Metal2 64%, Metal3 58%)
     - -0.882 before repair, +0.019 after
     - 103 endpoints, worst -0.036 ns when the stage was stopped
     - 58,299 nets; the router took the double-spacing rule off a few clock
       roots to clear overflow; repair_design with the new 20% slew and 25%
       load margins took about 25 minutes of the stage
   * - top-f
     - 0 (Metal3 37%, Metal5 37%)
     - -1.318 before repair, -0.021 after (5 outputs ``win_data``)
     - -0.622 ns left on the packer's scan-enable and data pins, -0.53 ns
       on ``win_data`` scan inputs
     - detailed routing at its 41st pass with 12 violations at landing

These are the flow's own figures on global-route parasitics with the flow
SDC, which keeps ``scan_en`` free in ``func``. The hold paths left at the top
are scan inputs (SCE, SCD) that sign-off times only in ``shift`` and the
packer's paths from the ``clk_rd`` reset synchronizer. Neither level reached
sign-off in this pass: the quadrant's global-route stage took over two hours
(repair with the new margins, then hold repair at a few buffers a minute),
and it was stopped after 2 h 35 min to free the cores for the checks
before landing. Its clock-tree stage is saved, so the next run starts at
global route.
