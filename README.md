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

*The routed quadrant after its timing ECO (run q-eco-6, signed off in signoff-4): two SRAMs along the
north edge with pins facing south, two mirrored along the south edge, the
logic band between them under the TopMetal1 supply straps, and every pin in
the north gap. Its clock nets are in `runs/hze_quadrant_clock.png`, and the
top's clock structure along its strip (top-o) in `runs/hze_top_clock.png`.*

**Status: release 1.0. Both levels give `SIGNOFF PASS`, but the design
does not yet meet every requirement.** Release 1.0 is the commit titled
"Release 1.0" (tag `v1.0`). Its figures come from release-2: one
`make signoff` from a clean checkout of commit `f00af12`, with `make
handoff`, then `signoff run --release` on each level (all in
`runs/release-2.rst`). No layout changed since top-o (commit `7c03466`) and
the quadrant's q-eco-6; every flow stage came back from the build cache,
keyed on its inputs' contents, and every sign-off run and report ran anew.
Since then, a rebuilt quadrant clock tree has been tried and left out of
the flow (`runs/clock-4.rst`). The default flow's stage keys, the layouts
and the figures in the targets table are still release 1.0's.

- `hze_quadrant`: `SIGNOFF PASS` in the whole run (30 checks pass, DRC
  with the kit's extra rules, LVS, timing at every corner in both modes,
  gate-level simulation and mutants among them) and in its release run.
- `hze_top`: `SIGNOFF PASS` in the whole run and in its release run. Its
  runs leave out the kit's extra DRC rules, as the tool allows above 10,000
  cells and as its release bars do, because their LU.c part has never
  finished on the top's die (360 min in top-signoff-2). The project's
  stand-in, `make latchup-top`, runs the kit's LU.c and LU.c1 on the top's
  own cells in windows and finds no marker. This stays open as the `tool:`
  row `hze_top:drc` in `signoff/pending`.
- Not met, each in `signoff/pending` with its figure: flat `clk_tdc` skew
  at slow is 0.845 ns against 0.6 ns, most of it inside the quadrant's own
  tree. Port budgets on `scan_out[7]` (`func`) and on the ring node's inputs
  (`shift`) miss when counted from the flat mean arrival. Flat insertion is
  4.558 ns against 5.1 ns, and every crossing direction is within 0.3 ns at
  both corners.

**RTL freeze.** The RTL is frozen at the commit that declares this, with the
quadrant's outline fixed at a die of 2,035.68 x 1,020.60 um and a core of
2,026.08 x 1,013.04 um (from 4.80, 3.78 to 2,030.88, 1,016.82 um), and the
top's die at 8,241.60 x 1,217.16 um (core from 4.80, 3.78 to 8,236.80,
1,213.38 um). From here an RTL change needs a reason from a report, a review
or a failing test.

## Targets and results

Figures are from release-2 (`runs/release-2.rst`): `make signoff` from a
clean checkout of commit `f00af12`, on the layouts of the quadrant's q-eco-6
and the top's top-o (commit `7c03466`). Its runs are the quadrant's whole run
signoff-5, the top's whole run top-signoff-3, flat-6, idle-power-6 and
latchup-2. Each figure equals the one of the same layout's earlier run
(signoff-4, top-signoff-2, flat-4 and flat-5, idle-power-4 and
idle-power-5), listed in `runs/runs.rst`. Older figures and top-signoff-2's
DRC parts name their run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Quadrant setup, slow corner, routed, extracted | 0 ns | +0.055 ns | signoff-5 |
| Quadrant hold, every corner | 0 ns | +0.031 ns (fast) | signoff-5 |
| Top setup and hold, both modes and corners | 0 ns | all 42 items met; setup +0.066 ns, hold +0.047 ns | top-signoff-3 |
| Quadrant size | 36,000 cells, 1.5 times allowed | 43,753 logic cells | signoff-5 |
| Die area (outline at RTL freeze) | quadrant 2,077,616 um2, top 10,031,346 um2 | 2,077,615 um2 and 10,031,346 um2 | signoff-5, top-signoff-3 |
| Quadrant starting utilization | 53% | 53.2% | q-place-5, floorplan check of `256e85e` |
| Sustained throughput | 50% lane occupancy without loss | `lane_occupancy_pct` 50, `lost_timestamps` 0 | signoff-5 (`test=workload`) |
| Coverage | 90% of lines and branches | quadrant 99.78% / 99.72%, top 99.42% / 99.01% | signoff-5, top-signoff-3 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 96.7% of all, 90% in control logic, on each level | signoff-5, top-signoff-3 |
| Skew within each domain | 0.6 ns | flat `clk_tdc` 0.845 ns at slow, 0.410 ns at fast (not met); `clk_rd`, `clk_arr`, `clk_ring` 0.072, 0.010, 0.392 ns; the quadrant alone 0.665 ns (sign-off's `clock_skew_ns` figure, which its checks do not bound) | flat-6, signoff-5 |
| Insertion delay | 5.1 ns | 4.558 ns at slow (flat) | flat-6 |
| Skew between `clk_tdc` and each divided clock at crossings | 0.3 ns, both corners | slow 0.173 to 0.283 ns, fast 0.085 to 0.104 ns | flat-6 |
| Flat timing, both modes | 0 ns | func setup -0.146 ns at slow on `scan_out[7]`; shift hold -0.099 ns (slow) and -0.042 ns (fast) on the ring node's inputs (not met); the rest met | flat-6 |
| Idle standard-cell power | 15% of full load | 3.91% (5.991 of 153.377 mW, typical corner, final netlists with their parasitics) | idle-power-6 |
| Flops behind clock gates | 90% | 99.5% (24,910 of 25,047) | idle-power-6 |
| Static IR drop | 2% quadrant, 1% top | quadrant 0.037%, top 0.076% | signoff-5, top-signoff-3 |
| DRC and LVS | clean | quadrant DRC (main and extra rules) and LVS clean; top LVS and DRC main rules clean, extra rules left out (part 4, LU.c, timed out after 360 min in top-signoff-2, where parts 0, 1, 2, 3 and 5 had 0 markers); the stand-in LU.c and LU.c1 on the top's own cells 0 markers; a `tool:` row | signoff-5, top-signoff-3, top-signoff-2, latchup-2 |
| Scan chains | 8 per level, every flop | quadrant 8 chains of 742 and 743 flops; top 8 chains of 3,106 to 3,279 flops (25,047); both flushed | release-2's scan flushes on q-eco-6 and top-o |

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
| `make signoff` | every level from the checkout to GDS, `signoff run` on each, and the project's reports; hours |
| `make function` | testbench through `signoff`, both levels |
| `make quadrant-place`, `quadrant-cts`, `quadrant-route`, `quadrant-final` | the quadrant flow, stage by stage |
| `make -C flow quadrant-cts QUADRANT_CLOCK_BALANCE=1 BUILD_DIR=DIR` | the quadrant's trial clock tree (q-cts-5), not signed off, in a build folder DIR of its own that holds a copy of `build/flow` (in `build/flow` it would replace the signed-off tree) |
| `make quadrant-eco` | timing ECO on the routed quadrant in two rounds (variants `eco1` and `eco`), each against sign-off's parasitics of the database before it; clock buffers over the fanout limit are cloned |
| `make quadrant-signoff`, `quadrant-eco-parasitics`, `quadrant-views` | the quadrant's whole sign-off run; parasitics of the ECO'd layout, then its LEF and Liberty, one corner a session |
| `make top-final`, `top-eco`, `top-signoff` | the top flow on the routed quadrant's views (`make quadrant-views`) to GDS, its timing ECO against sign-off's parasitics, and its sign-off run |
| `make quadrant-pictures` | pictures of the ECO'd quadrant and of its clock nets |
| `make scan-flush-quadrant`, `scan-flush-top` | scan shift through every chain of the routed netlists |
| `make four-state` | no output of `hze_top` unknown after reset, in Icarus |
| `make flat-timing`, `crossing-skew` | flat timing of both levels, and insertion, skew and crossing skew |
| `make idle-power` | standard-cell power idle against full load, and the share of gated flops |
| `make latchup-top` | the kit's LU.c and LU.c1 on the top's own cells, in windows, in place of the extra DRC rules' part that does not finish on the whole die |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, clock insertion and the two reports of both levels, with a manifest, in `build/handoff` |
| `make early` | `signoff run --early` on both levels |
| `make model` | Murphi models of the bank pipeline and the lane arbitration |

`make signoff` ends with `make handoff`, which collects what chip integration
receives into `build/handoff/hze_quadrant` and `build/handoff/hze_top`, with
`manifest.tsv` (size, SHA-256, run folder and commit of every file). It fails
when an input is missing or a report is older than the netlists it reads.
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
| `scripts/`, `tests/` | the project's own checks (floorplan, scan flush, four-state, flat timing and clocks, idle power, the top's LU.c stand-in) and their test cases |

## Open items

Every open item at release 1.0, each in `signoff/pending` with its figure
where it is a target:

- Flat `clk_tdc` skew at slow is 0.845 ns against 0.6 ns (flat-6, as
  flat-4 and flat-5); the quadrant alone spreads 0.665 ns by sign-off's own
  figure. What limits it (`runs/release-1.rst`): the tree builder leaves the
  quadrant's gated subtrees 7 to 11 stages deep, 0.457 ns apart already at
  the clock-tree stage; the repairs after it (the ECO's clone on the bank
  history gates, the long-leaf split) add up to 0.3 ns on some branches;
  and the top's registers lie after the quadrants'. Delay buffers ahead of
  the early subtrees, tried on the clock-tree database (q-bal-1, q-bal-2),
  left the spread at 0.42 to 0.47 ns. A rebuilt quadrant tree (q-cts-5,
  `runs/clock-4.rst`) mends the causes found in signoff-5's tree: long
  leaves split without a stage, leaves for the sinks on inner tree nets,
  fanout copies made at the tree stage, the buffers under each clock gate
  beside it, and delay cells ahead of the early leaves sized against the
  timer. It spread 0.155 ns at the clock-tree stage, but 0.517 ns routed
  (q-route-5), since long clock wires came out up to 0.34 ns off the
  placement estimate. It missed setup by 0.918 ns on the descriptor table's
  register read port. Trims of its delay cells against the extracted wires
  reached 0.457 ns at best (q-trim-4). It is not taken into the flow; it
  stays behind `QUADRANT_CLOCK_BALANCE=1`, off by default.
- Flat timing (flat-6): `func` setup -0.146 ns at slow on `scan_out[7]`,
  and `shift` hold -0.099 ns (slow) and -0.042 ns (fast) on the ring node's
  input ports. Both are port budgets: flat, they count from the mean clock
  arrival of all registers, the quadrants' included, about 0.27 ns earlier
  than in the top's own sign-off run, where the same paths meet.
- The top's DRC (`hze_top:drc`, a `tool:` row). Part 4 of the kit's extra
  DRC rules (LU.c and LU.c1, one thread, flat) timed out after 360 min in
  top-signoff-2 at `patience = 2`. It had not ended after 2 h 19 min in
  top-signoff-1, nor in top-e or top-c. On a row of fill cells its time
  grows with the square of the row's length (lu-scale), and the top's rows
  run 8.2 mm. The top's runs now set `decks.extra_rules = false`, which the
  tool notes on every run. In top-signoff-2, the extra rules' other parts
  found no marker on this same layout. The quadrants pass every extra rule
  in their own runs, and the top's DRC reads them as black boxes. The
  stand-in `make latchup-top` runs the kit's own LU.c and LU.c1 text on the
  top's own cells, which are what part 4 reads: 21 windows of 400 um, each
  read with 20 um on either side, 0 markers (latchup-1, latchup-2). Its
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
  stay apart so that release 1.0's stage keys hold, until the trial tree is
  taken into the flow or dropped.
