bench-mutants: testbench and mutants on the top
================================================

``signoff run signoff/hze_top.toml --only lock,design,bench,mutants`` on
commit ``0b2b064`` (8 threads). All eleven runs pass in 38 s, with
``bench_lane_occupancy_pct`` 50 and ``bench_lost_timestamps`` 0, and the
mutants check passes.

The first mutant run failed before any mutant was drawn: with no mutant on,
every run failed on the netlist that Yosys writes from the RTL, while passing
on the source. A comparison of the allocator read both ways under random
inputs found the width mask differing first. The RTL wrote one 8-bit row of
the mask with a variable part-select, and the written netlist turns that into
a select that starts below bit 0, which the simulator reads as zero::

    assign _0043_ = _1503_[$signed(_0042_) +: 32];

The rows are now written by constant selects in a loop. The scan engine's unit
bench then passed on the Yosys netlist too.

A second run added refusals of frame settings during a frame to the config
run, which caught the mutant that forced ``sequencer_idle`` high in the
register file.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - 30 over all modules
     - 26
     - 26 (85%)
   * - 20 in control logic
     - 16
     - 14 (70%)

Survivors, each owed a better test:

* ``hze_quadrant_regs``: the clear of ``LOST[1]`` in quadrant 0 stuck at 0, and
  the clock-gate enable of ``LOST[0]`` stuck at 1. No run clears a ``LOST``
  counter that holds a count in quadrant 0.
* ``hze_quadrant_regs``: the address match of a counter clear stuck at 0 in
  quadrant 2, for the same reason.
* ``hze_bank_arbiter``: one bit of the round-robin mask stuck at 0. No run
  holds four lanes on one bank long enough to show unfair grants (the
  ``lane_fixed_priority`` test of the model-checking document).
* ``hze_top``: the quadrant root gates held open. This changes only power,
  which no run observes.
* ``hze_clock_mux``: the ring root's test clock stuck at 1. Every run keeps
  ``test_mode`` at 0.
* ``hze_allocator``: ``ask_valid`` without reset, and the condition of the
  spare count in the last round inverted (pool exhausted exactly at round 8).

The quadrant's own configuration draws its mutants from the quadrant's modules
alone, and the top's testbench tests all four copies. Its first mutant run
caught 25 of 30: one survivor was a clock gate's test enable stuck at 0,
which only shows in scan shift. With ``test_mode`` held at 0 for functional
mode, as for ``scan_en``, the run passed (316 s on 7 threads). Its survivors,
each owed a better test:

* ``hze_bank_pipeline``: bit 25 of the port-B write data stuck at 0 (a high-half
  count of 512 or more in bank 0).
* ``hze_quadrant``: the lane terms of ``lanes_idle`` stuck at 1, so a scan could
  start before the lanes drain. No run keeps a lane busy across the end of a
  pass long enough to show it.
* ``hze_bin_compute``: the lookup stage's valid without reset.
* ``hze_lane_fifo``: the head-free term stuck at 0 in lane 3.
* ``hze_quadrant_regs``: a counter's gate enable stuck at 1.
* ``hze_peak_engine``: the zero-peak test of the magnitude field.

After the hazards run
---------------------

A twelfth run, ``hazards``, carries the directed tests of the Murphi
counterexamples and the tests that these survivors were owed. It clears every
``LOST`` and ``OUTWIN`` counter while it holds a count, holds four lanes on one
bank for 400 cycles in turn on each bank, fills a bin of bank 0 past 512, and
queues a timestamp behind out-of-window ones at the end of a pass. The
allocate run now has 17 zones that ask for 8 granules, so the pool runs out in
the last round, and the config run forwards a ring packet on ``scan_clk`` with
``test_mode`` at 1. Measured on the working tree of ``e0c9adc`` with 3 jobs:

.. list-table::
   :header-rows: 1

   * - Level
     - Before, all / control
     - After, all / control
   * - top
     - 26 of 30 / 16 of 20
     - 29 of 30 / 18 of 20
   * - quadrant
     - 25 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

Coverage was above the 90% bar before the new run and rose a little at the
top: lines 99.42% (1,362 of 1,370) and branches 99.01% (599 of 605) at the
top, lines 99.78% and branches 99.72% in the quadrant.

These survivors stay, each because no port can see it:

* the root gates held open (``sequencer_busy`` stuck at 1) changes power
  only, which the idle-power report measures,
* a counter's gate enable stuck at 1 clocks the counter every cycle, but it
  reloads the same value,
* ``ask_valid`` and ``lookup_valid`` without reset reload from reset
  registers at the first clock edge inside ``rst_n``, since the root gates
  are open during a reset of at least 53 edges,
* the head-free term of lane 3 only moves an entry between the head and the
  FIFO during a stall of at most 3 retries, with order and counts unchanged,
* the zero-peak test of the peak engine is overwritten before any record
  uses the magnitude.

Lines left uncovered: the saturation of the 32-bit counters (about 4.3e9
events), a request still high after ``rst_n`` is released (the ring node
drops it within three ``clk_ring`` edges, less than the minimum reset), a new
ring request while the previous acknowledge is still seen (at least 14 ring
cycles separate two answers), and the ``default`` arms of three case
statements.

After the lane model
--------------------

The survivors above were looked at again, one by one, for anything that a port
can show. Only one can be seen there: the head-free term of lane 3 stuck at 0.
With it, an arrival during a stall goes into the FIFO when the head is empty,
against the rule that the head is filled first. The lane then falls one cycle
behind, which shows in the ``LOST`` counters once its bank is flooded. The
other survivors change no port in any cycle:

* ``sequencer_busy`` stuck at 1 holds the root gates open between frames,
  which changes power only,
* a counter's gate enable stuck at 1 reloads the same count,
* ``ask_valid`` and ``lookup_valid`` without reset reload 0 at the first edge
  inside ``rst_n``, since the root gates open asynchronously with the reset
  and the reset synchronizer holds ``rst_tdc_n`` for at least one edge after
  even the shortest pulse,
* the zero-peak constant of the peak engine only sets the magnitude of a
  record with no peak, and that record does not carry the field.

A bench assertion on the root gate or on a counter's gate enable would have to
reach inside the design, which the design check refuses, so these stay.

The testbench now holds a model of the lanes as the interface specification
states them: a FIFO of ``LANE_FIFO_DEPTH`` entries, the head, lookup and bin
stages, a stall that holds all three, and a round-robin pointer per bank. It
steps once per ``clk_tdc`` edge on the timestamps taken in each pass, and every
run compares each ``LOST`` counter with it exactly. The ``hazards`` run now
writes the Murphi counterexamples ``bank_one_entry_history``,
``lane_fixed_priority`` and ``lane_head_not_stalled`` as tasks of those names,
each printing its plan and then ``passed`` or ``failed``. The last one gained a
second case, a stall with an empty head, in every quadrant. The head-free
mutant (number 24 of the quadrant's draw) now fails the run::

    ERROR at 69123.570 ns, clk_tdc edge 9216: LOST[2] of quadrant 0 is 10, the lane model gives 11

The figures come from the working tree after ``1a23566``, with
``signoff run signoff/hze_top.toml --only lock,design,bench,mutants,coverage``
and the same for ``hze_quadrant.toml``, both on 4 cores at the same time.
Before is the last table of the previous section.

.. list-table::
   :header-rows: 1

   * - Level
     - Before, all / control
     - After, all / control
   * - top
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - quadrant
     - 28 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

Coverage did not move: lines 99.42% (1,362 of 1,370) and branches 99.01% (599
of 605) at the top, lines 99.78% (887 of 889) and branches 99.72% (357 of 358)
in the quadrant. The model costs simulation time. The twelve runs took 34.4 s
of CPU time at the top (``rtl_simulation_s``), against 26.9 s before, and
``hazards`` alone went from 1.5 s to 3.2 s. The bench check took 216 s of wall
time at the top and 305 s in the quadrant, with both runs sharing the cores.
Gate-level simulation was not run for this change.
