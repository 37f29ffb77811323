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

**Status: the quadrant is signed off; the top is not yet, and release
1.0 has not been made.** The quadrant's whole sign-off run on its
twice-ECO'd layout (signoff-4, commit `5325b7c`) gives `SIGNOFF PASS
hze_quadrant`: 29 checks pass, DRC with the kit's extra rules, LVS, timing
at every corner in both modes, gate-level simulation and mutants among
them. The top's layout is top-o (commit `7c03466`). Its second whole run,
top-signoff-2 (commit `47de32c`, `--record`, `patience = 2`), passed 29
checks, setup and hold in both modes at every corner,
clocks, electrical, LVS, IR drop 0.08%, gatesim and mutants among them;
`levels`, `goals` and its record row in `runs/signoff.csv` came in, but
one part of the kit's extra DRC rules (LU.c and LU.c1) timed out after
360 min, so the run ends `SIGNOFF FAIL hze_top: 29 passed; failed: drc`.
That part has never finished on the top's die, and stands as a `tool:` row
in `signoff/pending`. The top's release run on the same layout
(release-t-1, before the record row existed) passed 30 checks and failed
only on the missing record row; it was not run again. Flat, on both extracted layouts (flat-5), insertion is
4.558 ns against 5.1 ns and every crossing direction is within 0.3 ns at
both corners; `clk_tdc` skew at slow is 0.845 ns against 0.6 ns, most of it
inside the quadrant's own tree, and port budgets on `scan_out[7]` (`func`)
and the ring node's inputs (`shift`) miss when counted from the flat mean
arrival. Every miss stands in `signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at the commit that declares this, with the
quadrant's outline fixed at a die of 2,035.68 x 1,020.60 um and a core of
2,026.08 x 1,013.04 um (from 4.80, 3.78 to 2,030.88, 1,016.82 um), and the
top's die at 8,241.60 x 1,217.16 um (core from 4.80, 3.78 to 8,236.80,
1,213.38 um). From here an RTL change needs a reason from a report, a review
or a failing test.

## Targets and results

Figures are from the runs named, on the commits given in `runs/runs.rst`
and recorded in `runs/clock-3.rst` and `runs/release-1.rst`. The
quadrant's are from its whole sign-off run signoff-4 (commit `5325b7c`),
the top's from its whole run top-signoff-2 on top-o's layout (commit
`47de32c`; top-o is commit `7c03466`), and the flat ones from flat-5 and
idle-power-5, which read both of those runs' netlists and parasitics and
equal flat-4 and idle-power-4. Older figures name their run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Quadrant setup, slow corner, routed, extracted | 0 ns | +0.055 ns | signoff-4 |
| Quadrant hold, every corner | 0 ns | +0.031 ns (fast) | signoff-4 |
| Top setup and hold, both modes and corners | 0 ns | all 42 items met | top-signoff-2 |
| Quadrant size | 36,000 cells, 1.5 times allowed | 43,753 logic cells | signoff-4 |
| Die area (outline at RTL freeze) | quadrant 2,077,616 um2, top 10,031,346 um2 | 2,077,615 um2 and 10,031,346 um2 | signoff-4, release-t-1 |
| Quadrant starting utilization | 53% | 53.2% | q-place-5, floorplan check of `256e85e` |
| Sustained throughput | 50% lane occupancy without loss | `lane_occupancy_pct` 50, `lost_timestamps` 0 | signoff-4 (`test=workload`) |
| Coverage | 90% of lines and branches | quadrant 99.78% / 99.72% | signoff-4 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | quadrant 96.7% of all, 90% in control logic | signoff-4 |
| Skew within each domain | 0.6 ns | flat `clk_tdc` 0.845 ns at slow, 0.410 ns at fast; `clk_rd`, `clk_arr`, `clk_ring` 0.072, 0.010, 0.392 ns; the quadrant alone 0.665 ns (sign-off's `clock_skew_ns` figure, which its checks do not bound) | flat-4, flat-5, signoff-4 |
| Insertion delay | 5.1 ns | 4.558 ns at slow (flat) | flat-4, flat-5 |
| Skew between `clk_tdc` and each divided clock at crossings | 0.3 ns, both corners | slow 0.173 to 0.283 ns, fast 0.085 to 0.104 ns | flat-4, flat-5 |
| Flat timing, both modes | 0 ns | func setup -0.146 ns at slow on `scan_out[7]`; shift hold -0.099 ns (slow) and -0.042 ns (fast) on the ring node's inputs; the rest met | flat-4, flat-5 |
| Idle standard-cell power | 15% of full load | 3.91% (5.991 of 153.377 mW, typical corner, final netlists with their parasitics) | idle-power-4, idle-power-5 |
| Flops behind clock gates | 90% | 99.5% (24,910 of 25,047) | idle-power-4, idle-power-5 |
| Static IR drop | 2% quadrant, 1% top | quadrant 0.037%, top 0.08% | signoff-4, top-signoff-2 |
| DRC and LVS | clean | quadrant DRC (main and extra rules, 25 min) and LVS clean; top LVS clean, top DRC main rules clean (release-t-1, 804 s) and extra-rule parts 0, 1, 2, 3 and 5 with 0 markers; part 4 (LU.c) timed out after 360 min, a `tool:` row | signoff-4, release-t-1, top-signoff-2 |
| Scan chains | 8 per level, every flop | quadrant 8 chains of 742 and 743 flops; top 8 chains of 3,106 to 3,279 flops (25,047); both flushed | scan flushes on q-eco-6 and top-o |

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
| `make quadrant-eco` | timing ECO on the routed quadrant in two rounds (variants `eco1` and `eco`), each against sign-off's parasitics of the database before it; clock buffers over the fanout limit are cloned |
| `make quadrant-signoff`, `quadrant-eco-parasitics`, `quadrant-views` | the quadrant's whole sign-off run; parasitics of the ECO'd layout, then its LEF and Liberty, one corner a session |
| `make top-final`, `top-eco`, `top-signoff` | the top flow on the routed quadrant's views (`make quadrant-views`) to GDS, its timing ECO against sign-off's parasitics, and its sign-off run |
| `make quadrant-pictures` | pictures of the ECO'd quadrant and of its clock nets |
| `make scan-flush-quadrant`, `scan-flush-top` | scan shift through every chain of the routed netlists |
| `make four-state` | no output of `hze_top` unknown after reset, in Icarus |
| `make flat-timing`, `crossing-skew` | flat timing of both levels, and insertion, skew and crossing skew |
| `make idle-power` | standard-cell power idle against full load, and the share of gated flops |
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
| `scripts/`, `tests/` | the project's own checks (floorplan, scan flush, four-state, flat timing and clocks, idle power) and their test cases |

## Open items

The main open items, each in `signoff/pending` with its figure where it is
a target:

- Flat `clk_tdc` skew at slow is 0.845 ns against 0.6 ns (flat-4, flat-5);
  the quadrant alone spreads 0.665 ns by sign-off's own figure. What limits
  it (`runs/release-1.rst`): the tree builder leaves the quadrant's gated
  subtrees 7 to 11 stages deep, 0.457 ns apart already at the clock-tree
  stage; the repairs after it (the ECO's clone on the bank history gates,
  the long-leaf split) add up to 0.3 ns on some branches; and the top's
  registers lie after the quadrants'. Delay buffers ahead of the early
  subtrees, tried on the clock-tree database (q-bal-1, q-bal-2), left the
  spread at 0.42 to 0.47 ns. The quadrant's tree was not rebuilt.
- Flat timing (flat-4, flat-5): `func` setup -0.146 ns at slow on
  `scan_out[7]`, and `shift` hold -0.099 ns (slow) and -0.042 ns (fast) on
  the ring node's input ports. Both are port budgets: flat, they count from
  the mean clock arrival of all registers, the quadrants' included, about
  0.27 ns earlier than in the top's own sign-off run, where the same paths
  meet.
- The top's DRC (`hze_top:drc`, a `tool:` row): part 4 of the kit's extra
  DRC rules (LU.c and LU.c1, one thread, flat) timed out after 360 min in
  top-signoff-2 at `patience = 2`; it had not ended after 2 h 19 min in
  top-signoff-1, nor in top-e or top-c. The main rules and the other parts
  found no marker, and the quadrants pass the same rules in signoff-4. No
  own check stands in for LU.c at the top yet.
- `make handoff` ran on the final layouts (handoff-2, commit `1d4d02a`,
  42 files). The SDCs handed off are now written out on the final layout
  for each mode and corner, with every port budget's reference register
  named, so they need none of the sign-off tool's procedures; the checkout's own SDCs are
  handed off beside them as `.source.sdc`. The scan flush of both levels'
  final netlists passes (25,047 flops at the top).
- Release 1.0 has not been made. `signoff run --release` on the quadrant
  (release-q-1, commit `c6513da`) gives `SIGNOFF PASS`; the top's
  (release-t-1) failed on the then missing record row alone and has not
  been run again since top-signoff-2 wrote it. No `make signoff` from a clean
  checkout ran in this pass: its top whole run alone outlasts a pass.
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
  `sg13g2_slgcp_1` clock gate, which slows that gate.
