# Pattie-HZE

Pattie-HZE is the histogram zoom engine of a flash lidar sensor's logic die, in
IHP SG13G2 at 133.3 MHz. It bins the timestamps of a 256-zone array in two
passes per frame: a coarse pass gives every zone 32 bins, an allocator hands
each zone with a return a fine segment from a pool of 128 granules, and the
fine pass bins that zone again at eight times the resolution before a peak
and centroid engine returns one depth per zone. The quadrant partition
`hze_quadrant` (four lanes, 64 zones, four two-port SRAM banks) is hardened
once and placed four times under the top `hze_top`, which holds the clocking,
the frame sequencer, the window-programming port, the result path and the
register-ring node.

![Routed quadrant](runs/hze_quadrant_routed.png)

*The routed quadrant at `LANE_FIFO_DEPTH` 16 after its three ECO rounds (signed off in signoff-12, release-7): two SRAMs along the
north edge with pins facing south, two mirrored along the south edge, the
logic band between them under the TopMetal1 supply straps, and every pin in
the north gap. Its clock nets are in `runs/hze_quadrant_clock.png`, the routed
top in `runs/hze_top_routed.png` and its clock structure along its strip in
`runs/hze_top_clock.png`. The pictures were drawn from release-6's final
databases, which release-7 rebuilt equal to the bit (SHA-1 of each level's
`6_final.odb`).*

**Status: not signed off.** Both levels give `SIGNOFF PASS` from the
sign-off command in release-7, but the design still misses requirements:
the flat `clk_tdc` skew, port budgets counted flat (the ring node's inputs
in `shift` at both corners, and `scan_out[7]` in `func` at slow), and the
quadrant's starting utilization; and the sign-off command cannot finish the
kit's extra DRC rules on the top's die (a `tool:` row). The figures come
from release-7: one `make signoff SIGNOFF_RECORD=--record` from a clean
checkout of commit `46c65cd` in an empty build folder, run to its end,
described in `runs/release-7.rst`. Every input of an SRAM and of a
quadrant, and every gate that their outputs drive, has an antenna diode,
and the project's own antenna
check reads each level's GDS with the blocks' own metal and gates
(`make antenna-quadrant`, `make antenna-top`). The quadrant's ECO runs
three rounds, and its antenna repair works to 90% of the kit's limits.

- `hze_quadrant`: `SIGNOFF PASS` in its whole run signoff-12 (29 checks
  pass, `lock`, DRC with the kit's extra rules, LVS, timing at every
  corner in both modes, gate-level simulation and mutants among them;
  `record` is not compared in a `--record` run). The GDS antenna check
  passes with 0 markers (ant-q-3). `signoff run --release` from the same
  checkout, after the release run had written `runs/signoff.csv`, gave
  `SIGNOFF PASS` with 30 checks, `lock` and `record` among them
  (release-q-7).
- `hze_top`: `SIGNOFF PASS` in its whole run top-signoff-8 (30 checks),
  and under the release bars with 31, `lock` and `record` among them
  (release-t-7).
  Its runs leave out the kit's extra DRC rules, as the tool allows above
  10,000 cells and as its release bars do, because their LU.c part has
  never finished on the top's die (360 min in top-signoff-2). The
  project's stand-in, `make latchup-top`, runs the kit's LU.c and LU.c1
  on the top's own cells in windows and finds no marker (latchup-6). This
  stays open as the `tool:` row `hze_top:drc` in `signoff/pending`.
  The top's GDS antenna check, with the quadrants' and SRAMs' own metal and gates, passes with 0 markers (ant-t-2).
- `make signoff` of release-7 ran every step to its end (6 h 7 min on
  12 threads, its idle-power step 11,238 s of it), the hand-off included:
  `make handoff` collected 42 files of both levels with their manifest.
  The idle-power report passes (idle-power-10). `make signoff` ends with
  status 1 because its flat-timing step fails on two parts that
  `signoff/pending` does not list for it (`func slow setup slack` and
  `shift fast hold slack`; the results table names only the first); every
  other step passes or is listed.
- Not met, each in `signoff/pending` with its figure: flat `clk_tdc` skew
  at slow is 0.810 ns against 0.6 ns, most of it inside the quadrant's own
  tree. Counted from the flat mean arrival, the ring node's input port
  budgets in `shift` miss hold by 0.088 ns at slow and 0.009 ns at fast,
  and `scan_out[7]`'s output budget in `func` misses setup by 0.011 ns at
  slow; the top's own sign-off run, which counts from its own registers,
  meets them. The quadrant's starting utilization is 55.8% against 53%,
  since the outline stayed frozen when the FIFOs doubled.

**RTL freeze.** The RTL is frozen at the commit that declares this, with the
quadrant's outline fixed at a die of 2,035.68 x 1,020.60 um and a core of
2,026.08 x 1,013.04 um (from 4.80, 3.78 to 2,030.88, 1,016.82 um), and the
top's die at 8,241.60 x 1,217.16 um (core from 4.80, 3.78 to 8,236.80,
1,213.38 um). From here an RTL change needs a reason from a report, a review
or a failing test.

## Targets and results

Figures are from release-7 (`runs/release-7.rst`): `make signoff
SIGNOFF_RECORD=--record` from a clean checkout of commit `46c65cd`. Its
runs are the quadrant's whole run signoff-12, the top's whole run
top-signoff-8, flat-10, idle-power-10, ant-q-3, ant-t-2, latchup-6 and the
scan flushes of its netlists. Older figures name their run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Quadrant setup, slow corner, routed, extracted | 0 ns | +0.057 ns | signoff-12 |
| Quadrant hold, every corner | 0 ns | +0.031 ns | signoff-12 |
| Top setup and hold, both modes and corners | 0 ns | all 42 items met; setup +0.074 ns, hold +0.051 ns | top-signoff-8 |
| Quadrant size | 36,000 cells, 1.5 times allowed | 45,435 logic cells | signoff-12 |
| Die area (outline at RTL freeze) | quadrant 2,077,616 um2, top 10,031,346 um2 | 2,077,615 um2 and 10,031,346 um2 | signoff-12, top-signoff-8 |
| Quadrant starting utilization | 53% | 55.8% (not met: the outline frozen for depth 8 holds the depth-16 FIFOs) | q-place-6, floorplan check of `8814029` |
| Sustained throughput | no loss at 50% lane occupancy, each lane carrying a timestamp at each `clk_tdc` edge with probability 1/2, independently of the other lanes and edges, with bins uniform within the windows | `lane_occupancy_pct` 50, `lost_timestamps` 0 | signoff-12, top-signoff-8 (`test=workload`); wl-1 for other seeds |
| Coverage | 90% of lines and branches | quadrant 99.78% / 99.72%, top 99.42% / 99.01% | signoff-12, top-signoff-8 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | quadrant 96.7% of all and 90% in control logic, top 96.7% and 95% | signoff-12, top-signoff-8 |
| Skew within each domain | 0.6 ns | flat `clk_tdc` 0.810 ns at slow (not met), 0.391 ns at fast; `clk_rd`, `clk_arr`, `clk_ring` 0.065, 0.008, 0.400 ns at slow | flat-10 |
| Insertion delay | 5.1 ns | 4.521 ns at slow (flat) | flat-10 |
| Skew between `clk_tdc` and each divided clock at crossings | 0.3 ns, both corners | slow 0.162 to 0.191 ns, fast 0.077 to 0.127 ns | flat-10 |
| Flat timing, both modes | 0 ns | `func`: setup -0.011 ns at slow on the `scan_out[7]` output budget (not met), hold +0.031 ns at fast; `shift`: hold -0.088 ns at slow and -0.009 ns at fast on the ring node's inputs (not met) | flat-10 |
| Idle standard-cell power | 15% of full load | 3.52% (6.280 mW idle against 178.597 mW at full load, typical corner, SRAMs apart); the replay's outputs equal the RTL's in 106,305 of 106,305 samples | idle-power-10 |
| Flops behind clock gates | 90% | 99.5% (27,502 of 27,639) | idle-power-10 |
| Static IR drop | 2% quadrant, 1% top | quadrant 0.038%, top 0.078% | signoff-12, top-signoff-8 |
| DRC and LVS | clean | quadrant DRC (main and extra rules) and LVS clean; top LVS and DRC main rules clean, extra rules left out (part 4, LU.c, timed out after 360 min in top-signoff-2, where parts 0, 1, 2, 3 and 5 had 0 markers); the stand-in LU.c and LU.c1 on the top's own cells 0 markers; a `tool:` row | signoff-12, top-signoff-8, top-signoff-2, latchup-6 |
| Antenna ratios on the GDS, with the blocks' own metal and gates | 200 (the kit's cumulative limit) | quadrant 0 markers; top 0 markers | ant-q-3, ant-t-2 |
| Scan chains | 8 per level, every flop | quadrant 8 chains of 823 and 824 flops (6,590); top 8 chains of 3,430 to 3,603 flops (27,639); both flushed | release-7's scan flushes |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it counts as signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). `make model`
needs the Debian package `rumur`.

## Use

The test command, which CI runs on every landing, is

    make check

It runs the reference model's own tests, the tests of the project's scripts
on their good and bad inputs, the four-state reset simulation, the testbench
with coverage and mutants on both levels, the quadrant flow through global
placement, `signoff run --early` on the placed quadrant and on the top's
synthesized netlist, and the floorplan and scan checker.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every level from the checkout to GDS, `signoff run` on each, the project's reports and the hand-off; ends non-zero when a step fails, cannot run, or misses outside `signoff/pending`; hours. `SIGNOFF_RECORD=--record` has both levels' runs write their figures to `runs/signoff.csv` |
| `make function` | testbench through `signoff`, both levels |
| `make quadrant-place`, `quadrant-cts`, `quadrant-route`, `quadrant-final` | the quadrant flow, stage by stage |
| `make -C flow quadrant-cts QUADRANT_CLOCK_BALANCE=1 BUILD_DIR=DIR` | the quadrant's trial clock tree, not signed off, in a build folder DIR of its own that holds a copy of `build/flow` (in `build/flow` it would replace the signed-off tree); its recorded runs (q-cts-5 to q-eco-11) are of commit `014f437`, at `LANE_FIFO_DEPTH` 8 |
| `make quadrant-eco` | timing ECO on the routed quadrant in three rounds (variants `eco1`, `eco2` and `eco`), each against sign-off's parasitics of the database before it; clock buffers over the fanout limit are cloned, and the antenna repair works to 90% of the kit's cumulative ratios |
| `make quadrant-signoff`, `quadrant-eco-parasitics`, `quadrant-views` | the quadrant's whole sign-off run; parasitics of the ECO'd layout, then its LEF and Liberty, one corner a session |
| `make top-final`, `top-eco`, `top-signoff` | the top flow on the routed quadrant's views (`make quadrant-views`) to GDS, its ECO (the `clk_rd` gate's clock moved one hub-tap buffer earlier, then timing against sign-off's parasitics), and its sign-off run |
| `make quadrant-pictures` | pictures of the ECO'd quadrant and of its clock nets |
| `make scan-flush-quadrant`, `scan-flush-top` | scan shift through every chain of the routed netlists |
| `make four-state` | no output of `hze_top` unknown after reset, in Icarus |
| `make flat-timing`, `crossing-skew` | flat timing of both levels, and insertion, skew and crossing skew |
| `make idle-power` | standard-cell power idle against full load, and the share of gated flops |
| `make latchup-top` | the kit's LU.c and LU.c1 on the top's own cells, in windows, in place of the extra DRC rules' part that does not finish on the whole die |
| `make antenna-quadrant`, `antenna-top` | each level's antenna ratios in its final GDS, with the banks' and quadrants' own metal and gates, a driver or diode counted only from the metal that joins it (a stricter copy of the kit's antenna deck, written at run time); fails on any ratio over the kit's limit |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, clock insertion and the two reports of both levels, with a manifest, in `build/handoff` |
| `make early` | `signoff run --early` on both levels |
| `make model` | Murphi models of the bank pipeline and the lane arbitration |

`make signoff` keeps each step's log and exit status in
`build/signoff/steps`, and `scripts/signoff_results.py` judges them into
`results.tsv`: a level passes with `SIGNOFF PASS` or `OPEN`, a script with
exit 0, and a script's miss stands only where each failed part, named with
its mode and corner (`shift slow hold slack`), matches a row of
`signoff/pending`. It ends with `make handoff`, which collects what
chip integration receives into `build/handoff/hze_quadrant` and
`build/handoff/hze_top`, with `manifest.tsv` (size, SHA-256, run folder and
commit of every file, and the result of every step). It fails when an input
is missing or a report is older than the netlists it reads.
`doc/integration.rst` describes the block as the chip sees it. `build/` holds
every result and can be a link to a cache folder. Each flow stage reruns only
when the contents of its inputs change.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench of `hze_top` |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC of each level for `func` and `shift` |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock, routing and ECO scripts of each level |
| `signoff/` | the locked limits, the sign-off configurations and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, timing budgets, model checking, design review |
| `runs/` | the run table, records of deciding runs and the layout picture |
| `scripts/`, `tests/` | the project's own checks (floorplan, scan flush, four-state, flat timing and clocks, idle power, the top's LU.c stand-in, the GDS antenna check, the results of `make signoff`, the hand-off manifest) and their test cases |

## Open items

Every open item after release-7, each in `signoff/pending` with its figure
where it is a target:

- Flat `clk_tdc` skew at slow is 0.810 ns against 0.6 ns (flat-10; 0.772 ns
  in flat-8, before the antenna diodes); the quadrant alone spreads
  0.713 ns by sign-off's own figure (signoff-12). What limits it
  (`runs/release-1.rst`): the tree builder leaves the quadrant's gated
  subtrees 7 to 11 stages deep, the repairs after it (the ECO's clone on
  the bank history gates, the long-leaf split) add up to 0.3 ns on some
  branches, and the top's registers lie after the quadrants'. Delay buffers
  ahead of the early subtrees (q-bal-1, q-bal-2) left the spread at 0.42 to
  0.47 ns at the clock-tree stage. A rebuilt quadrant tree (q-cts-5,
  `runs/clock-4.rst`, at `LANE_FIFO_DEPTH` 8) spread 0.155 ns at the
  clock-tree stage but 0.517 ns routed, since long clock wires came out up
  to 0.34 ns off the placement estimate, and missed setup by 0.918 ns. It
  stays behind `QUADRANT_CLOCK_BALANCE=1`, off by default.
- Flat timing (flat-10): `shift` hold -0.088 ns at slow (TNS -0.173 ns) and
  -0.009 ns at fast on the ring node's input ports (`ring_in_data[4]` and
  `[5]` into `u_ring_node/in_data`), and `func` setup -0.011 ns at slow on
  the output budget of `scan_out[7]` (from `u_config_stage/cfg_req[3]`).
  They are port budgets: flat, each counts from the register nearest the
  mean clock arrival of all registers, the quadrants' included, and in the
  top's own sign-off run, which counts from its own registers, the same
  paths meet (`scan_out[7]` +0.148 ns in top-signoff-8). Only the `shift`
  slow hold part is listed for `make signoff`, so its flat-timing step
  fails on the other two. In flat-8 (release-4) only the `shift` slow hold
  missed, by 0.010 ns, on the layouts before the antenna diodes.
- Antennas. The GDS antenna check counts each metal's area towards a gate
  only until a diode or driver is joined through that metal or a lower
  one, and reads the SRAMs' and quadrants' own metal and gates; it fails
  at the kit's limit of 200, although the kit's guidance lets a ratio up
  to 220 stand. Both levels' GDS pass, with 0 markers (ant-q-3, ant-t-2). Its weaknesses: the diodes beside the banks'
  inputs lie up to about 80 um from their pins, since the banks keep
  12 um free of cells along their pin edge and legalizing pushes the
  diodes further; putting them inside that strip, under each pin, was not
  tried. A diode beside a gate that a block drives counts within 15 um
  only, so each ECO round adds 3 to 11 such diodes again, and the top's
  ECO added 213 (release-7). The router's own check leaves out the Metal1
  of a cell's pin, which the ECO's repair covers by working to 90% of the
  kit's limits, and `repair_antennas -ratio_margin` does nothing on a
  routed database. The block's LEF carries no antenna figures on its pins,
  so the chip must check its wires into the block on the merged GDS
  (`doc/integration.rst`, section Antennas).
- The quadrant's starting utilization is 55.8% against 53% (q-place-6). The
  outline was sized for 53.2% at `LANE_FIFO_DEPTH` 8 and stayed frozen
  when the depth became the planned 16. The floorplan check reports the
  miss as listed in `signoff/pending` (`starting_utilization`), and fails
  on any other.
- The top's DRC (`hze_top:drc`, a `tool:` row). Part 4 of the kit's extra
  DRC rules (LU.c and LU.c1, one thread, flat) timed out after 360 min in
  top-signoff-2 at `patience = 2`. It had not ended after 2 h 19 min in
  top-signoff-1, nor in top-e or top-c. On a row of fill cells its time
  grows with the square of the row's length (lu-scale), and the top's rows
  run 8.2 mm. The top's runs now set `decks.extra_rules = false`, which the
  tool notes on every run. It was not tried again for release-7: the
  sign-off command is still version 1.6d, under which it timed out, and
  one more try needs over 360 min of the machine beside the release run. In top-signoff-2, the extra rules' other parts
  found no marker on this same layout. The quadrants pass every extra rule
  in their own runs, and the top's DRC reads them as black boxes. The
  stand-in `make latchup-top` runs the kit's own LU.c and LU.c1 text on the
  top's own cells, which are what part 4 reads: 21 windows of 400 um, each
  read with 20 um on either side, 0 markers (latchup-1 to latchup-3). Its
  weakness: the deck selects ties, gates and contacts polygon by polygon,
  so a window judges differently from the whole die wherever what decides
  a marker lies more than 20 um beyond the window's core.
- Mutant survivors that no port can see (root gates held open, a counter's
  gate enable stuck at 1, valid bits without reset, the zero-peak
  constant); each is listed in `runs/bench-mutants.rst` with its reason.
- The top's hand-off views have no timing arcs on `res_*`, `res_ready`,
  `win_*` and three `scan_out` pins, and `win_clk` gets an arc from itself:
  the timing model ties an output arc only to a port that defines the
  launching clock, and `clk_rd` and `clk_arr` are defined on clock gates
  inside the block. Declaring only `clk_tdc` in the session that writes the
  view gives 441 of 448 pins arcs, but the chip would then need multicycle
  paths of 2 and 4 on those pins, which is a decision about the hand-off
  (`doc/integration.rst`).
- Known weaknesses of the flow: `flow/hze_top/quadrant_views.tcl` repeats
  part of `flow/lib/views.tcl`; the clock-net split of
  `flow/hze_top/post_cts.tcl`, the long-leaf split of
  `flow/hze_quadrant/clock_post.tcl` and the clock-buffer clone of
  `flow/lib/eco.tcl` are three shapes of one repair; the escaped-name
  renaming and the SPEF divider reading are written in `flow/lib/eco.tcl`,
  `flow/lib/views.tcl` and `flow/lib/handoff_sdc.tcl`;
  the clone puts a second `sg13g2_buf_16` on the output of a
  `sg13g2_slgcp_1` clock gate, which slows that gate, and counts antenna
  diodes as loads (18 clones on the trial tree, q-eco-10). The trial tree's
  `flow/hze_quadrant/clock_post_balanced.tcl` repeats the bank-pin and
  repair parts of `clock_post.tcl`, and `split_loads` and `hang_loads` in
  `flow/lib/balance.tcl` have the shape of the three repairs above; they
  stay apart so that the signed-off layouts' stage keys hold, until the
  trial tree is taken into the flow or dropped. The ECO's sizing step for
  slew and load reads the violators from the text of the timer's
  `report_check_types` report. The top's clock ECO
  (`flow/hze_top/eco_clock.tcl`) finds the `clk_rd` gate's hub-tap buffer
  by its net's name, and the comments on `DIVIDED_EARLY_STAGES` in
  `flow/hze_top/config.mk` and `clock.tcl` do not mention the ECO's extra
  buffer, since those files are hashed into the top's earlier stage keys.
  The antenna loop of `flow/lib/eco.tcl` (`check_antennas`, then
  `repair_antennas` and `detailed_route`, up to three rounds) has a twin in
  `flow/hze_top/eco_clock.tcl`, which works at the kit's own limits; one
  procedure should serve both. `db_iterm` in `flow/lib/eco.tcl` finds a pin
  that the timer prints by rebuilding its name, a second time with the
  instance's brackets escaped, where resolving it through the timer's own
  pin object would not depend on how names are escaped. Each of the three
  ECO rounds has its own target and stage key in `flow/Makefile` (the
  round itself is one `eco_round` definition there) and its own target and
  parasitics step in the top `Makefile`, where one round definition
  applied to each variant would do.
- Known weaknesses of the checks and the bench: `scripts/idle_power.py`
  and `scripts/scan_flush.py` each write their own copy of the kit's cell
  models with a clock-to-output delay on the flops, one on the flop and
  latch primitives and one on the flops' output buffers. The bench
  does not check `ring_out_data` at 0 during `rst_ring_n`. It asserts both
  resets 150 ns after its clocks start, a case that the integration notes'
  400 ns rule leaves out, and no run starts exactly at that rule. The
  workload's occupancy figure is rounded to a whole percent.
  `scripts/signoff_results.py` names only the first failed part of a step
  that is not listed in `signoff/pending`, so `results.tsv` and the
  hand-off manifest of release-7 name `func slow setup slack` and not
  `shift fast hold slack`, which the step's own log gives.
