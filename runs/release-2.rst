Release-2: release 1.0, from a clean checkout
=============================================

This pass changed no layout. It left the kit's extra DRC rules out of the
top's runs and put a stand-in check for their LU.c part in their place, then
ran ``make signoff`` from a clean checkout of commit ``f00af12``, with
``make handoff``, and ``signoff run --release`` on each level. The verdicts
below are as the tool printed them.

The top's extra DRC rules
-------------------------

On the top's whole die, part 4 of the kit's extra rules (LU.c and LU.c1)
has never finished: 360 min in top-signoff-2, unfinished in top-signoff-1,
top-e and top-c. The top's DRC reads the quadrants as black boxes, since
they pass in their own runs, so part 4 reads only the top's own cells. In
top-signoff-2's checked GDS those are 13,258 standard cells and 342,504 fill
cells, in rows 8.2 mm long. Three trials ran LU.c and LU.c1 alone on those
cells (top-o's GDS without the quadrants), with the kit's rule text and layer
derivations cut out of its maximal deck:

- lu-flat: flat, one thread, as sign-off runs it; stopped unfinished after
  33 min.
- lu-deep: deep, four threads, the kit's own default mode. A stop
  signal after 38 min did not end it. It was still unfinished after
  2 h 54 min, and was then ended.
- lu-scale: flat on strips of the die's full height from its west edge.
  400 um took 70 s and 800 um took 287 s. The time grows with the square of
  the rows' length, so the whole top would take about 8 h.

The fill cells carry the well and substrate ties, so each row's ties merge
into one polygon as long as the row. The top's configuration now sets
``decks.extra_rules = false``, which the tool allows above 10,000 cells and
notes on every run. The release bars do the same. ``make latchup-top``
(``scripts/latchup_top.py``) stands in for part 4:

- It deletes the quadrant instances from the top's GDS.
- It measures how near the top's Activ comes to a quadrant outline.
- It cuts the kit's maximal deck, at run time, down to LU.c, LU.c1 and the
  29 layers that they use. That is the same set as the tool's part 4.
- It runs that deck flat on windows of 400 um along the die, each read with
  20 um on either side. A marker counts in each window whose core it
  reaches.

Its tests (``tests/test_latchup_top.py``, in ``make check``) build small
layouts and pass them through the check. An 18 um abutted n-well tie fails
LU.c, and an 18 um substrate tie fails LU.c1. The same ties of 3 um pass, as
does a long tie with a contact of its own. A long tie in a later window
fails. A quadrant cell is left out whatever it holds, and a top device that
touches a quadrant's outline fails the split.

Weakness: the deck picks abutted ties, gate-touching active and own
contacts polygon by polygon. A window can therefore judge otherwise than the
whole die where the tie, gate or contact that decides a marker lies more
than 20 um beyond the window's core. The row ``hze_top:drc`` stays open in
``signoff/pending`` as a ``tool:`` row. The tool notes on each run that
nothing fails under it.

latchup-1 (``f00af12``'s script on top-o's GDS, run by hand) and latchup-2
(inside release-2's ``make signoff``) both printed::

    left out: 4 instances of hze_quadrant
    windows: 21 of 400 um along the long side, each read with 20 um on either side; a marker counts in the window whose core it reaches
    nearest top Activ to a partition outline: 7.410 um
    LU.c: 0 markers in window cores
    LU.c1: 0 markers in window cores
    latchup: PASS

The slowest window took 124 s and 127 s.

The flows' keys
---------------

``flow/lib/handoff_sdc.tcl``, added at ``42ee445``, was hashed into both
levels' floorplan and placement keys, because those keys take in every
script of ``flow/lib`` except the views and ECO scripts. A clean checkout
with the build cache would have sent both flows back to the floorplan.
Commit ``c3b7160`` leaves the hand-off script out of those keys. Every
stage key then matched the cache's, and ``make signoff`` below rebuilt no
stage.

release-2: ``make signoff`` from a clean checkout
-------------------------------------------------

``git clean -xdf`` on commit ``f00af12``, ``build/`` linked to the build
cache again, then ``make signoff THREADS=7`` from 16:16 to 17:20. Every flow
stage of both levels printed ``up to date``: synthesis to the ECO of the
quadrant, and synthesis to the ECO of the top. Its steps ran as follows:

- signoff-5, the quadrant's whole run, ended in 1,991 s. As printed::

      PASS  drc          3 of 3 items passed, 1991 s
      PASS  record       16 of 16 items passed, 0 s
      figures: ... setup_slack_ns=0.055416 hold_slack_ns=0.030812 timed_endpoints=39324 ...
      SIGNOFF PASS hze_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults

- The quadrant's views were written again from its parasitics, one corner
  a session. The top's flow keys, which hash those views, matched.
- top-signoff-3, the top's whole run, ended with DRC in 828 s and mutants
  in 906 s. As printed::

      PASS  drc          3 of 3 items passed, 828 s
              note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
              note: nothing fails under the pending row hze_top:drc in signoff 1.6d: remove the row if its fault is mended
      PASS  levels       1 of 1 items passed, 0 s
      PASS  goals        3 of 3 items passed, 0 s
      PASS  record       17 of 17 items passed, 0 s
      figures: ... setup_slack_ns=0.065944 hold_slack_ns=0.046938 timed_endpoints=8211 ...
      SIGNOFF PASS hze_top: 31 passed; not applicable: frozen, rebuilt, faults

- four-state: PASS, 8 outputs known in all 554 samples.
- Scan flush: PASS on both levels. The quadrant has 8 chains of 742 and
  743 flops. The top has 8 chains of 3,106 to 3,279 flops, 25,047 in all.
- latchup-2: PASS, as above.
- flat-6 gave the same figures as flat-4 and flat-5:

  - ``clk_tdc`` insertion is 4.558 ns at slow.
  - Skew is 0.845 ns at slow (FAIL) and 0.410 ns at fast.
  - Every crossing direction is within 0.3 ns: 0.173 to 0.283 ns at slow,
    and 0.085 to 0.104 ns at fast.
  - ``func`` setup is -0.146 ns at slow.
  - ``shift`` hold is -0.099 ns at slow and -0.042 ns at fast.
  - The project's ``flat timing`` and ``clock report`` print FAIL, as
    listed in ``signoff/pending``.

- idle-power-6 took 700 s. Idle is 5.991 mW against 153.377 mW at full
  load, or 3.91%, and 99.5% of flops are gated: PASS.
- handoff-3: ``make handoff`` collected both levels' files with their
  manifest (see below).

The release runs
----------------

Both ran side by side after ``make signoff``, at ``-j 6``, on
``f00af12``'s inputs. Only README, records and a test had changed in the
checkout.

Both gave ``SIGNOFF PASS``. As printed:

release-q-2, ``signoff run signoff/hze_quadrant.toml -j 6 --release``::

    PASS  drc          3 of 3 items passed, 877 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    figures: ... setup_slack_ns=0.055416 hold_slack_ns=0.030812 timed_endpoints=39324 ...
    SIGNOFF PASS hze_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults

release-t-3, ``signoff run signoff/hze_top.toml -j 6 --release``::

    PASS  drc          3 of 3 items passed, 909 s
            note: black boxes, not checked inside: hze_quadrant (passed in .../signoff/hze_quadrant/report.json)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    figures: ... setup_slack_ns=0.065944 hold_slack_ns=0.046938 timed_endpoints=8211 ...
    SIGNOFF PASS hze_top: 31 passed; not applicable: frozen, rebuilt, faults

Neither run checks density: each prints ``density was not checked``, and
neither configuration turns ``decks.density`` on.

handoff-3
---------

``make signoff``'s own ``make handoff`` ran while this record and the
README were being edited, so its manifest named the commit as dirty (five
tracked files changed, none of them an input). ``make handoff`` then ran
again with those edits stashed. It wrote 42 files, and its manifest opens
with ``# commit f00af12729420e8a5e05cc3c49027026a710b3a3 (clean)``. The
files are what handoff-2 had: GDS, LEF, Liberty at three corners, netlists
with and without power pins, SPEF at three corners, the SDCs of each mode
(as written out for each corner and as in the checkout), clock insertion,
crossing skew and idle power, for each level. The top's timing views and
reports now come from top-signoff-3's parasitics and from flat-6 and
idle-power-6.

What went unchecked or failed
-----------------------------

- The project's flat timing and clock report fail on ``clk_tdc`` skew
  (0.845 ns at slow) and on the port budgets of ``scan_out[7]`` and the ring
  node's inputs. Both are rows of ``signoff/pending``, unchanged since flat-4.
- The kit's extra DRC rules did not run on the top in this pass. The
  stand-in covers LU.c and LU.c1 on the top's own cells, in windows, with the
  weakness given above. The other extra parts last ran on this layout in
  top-signoff-2.
- No clean rebuild without the cache ran. Every flow stage came back from
  the build cache, keyed on its inputs' contents.
