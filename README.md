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

*The routed quadrant (run q-route-1): two SRAMs along the north edge with
pins facing south, two mirrored along the south edge, the logic band between
them under the TopMetal1 supply straps, and every pin in the north gap.*

**Status: not signed off.** Both levels have been laid out to GDS and had a
whole `signoff` run in both modes (runs signoff-1 and top-e, commit `de998bc`);
neither gave `SIGNOFF PASS`. Those layouts miss their clock targets because
the top's registers were clocked 2 to 3 ns ahead of the quadrants'. Commit
`256e85e` rebuilds the clock structure of both levels to one insertion
budget. At the clock-tree stage, which gives estimates, every `clk_tdc` sink
lies between 3.80 and 4.50 ns at the slow corner, against 2.93 to 6.40 ns on
top-e's routed layout (runs clock-1 and flat-2). The rebuilt levels reached
global route (q-route-2, top-f) but have not been routed to the end,
extracted or signed off yet, so the figures of the last sign-off runs below
still stand. Every miss stands in `signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at the commit that declares this, with the
quadrant's outline fixed at a die of 2,035.68 x 1,020.60 um and a core of
2,026.08 x 1,013.04 um (from 4.80, 3.78 to 2,030.88, 1,016.82 um), and the
top's die at 8,241.60 x 1,217.16 um (core from 4.80, 3.78 to 8,236.80,
1,213.38 um). From here an RTL change needs a reason from a report, a review
or a failing test.

## Targets and results

Figures are from the runs named, on the commits given in `runs/runs.rst`.
Signed-off figures are from the whole sign-off runs of the quadrant after its
timing ECO (signoff-1, q-eco-2, `e3ad4d5`) and of the top (top-e, `de998bc`).
Figures marked *estimate* are from the clock-tree stage of `256e85e` with
placement parasitics (run clock-1).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Quadrant setup, slow corner, routed, extracted | 0 ns | -0.114 ns, 2 endpoints; rebuilt quadrant +0.019 ns at global route (flow estimate) | signoff-1, q-route-2 |
| Quadrant hold, slow and fast | 0 ns | met | q-eco-2 |
| Top setup and hold, both modes and corners | 0 ns | func setup -1.404 ns at slow, func hold -0.019 ns at fast, shift hold -0.761 ns (-1.849 ns on `ring_out`); rebuilt top -0.021 ns setup at global route (flow estimate) | top-e, top-f |
| Quadrant size | 36,000 cells, 1.5 times allowed | 43,753 logic cells | q-route-1 |
| Die area (outline at RTL freeze) | quadrant 2,077,616 um2, top 10,031,346 um2 | 2,077,616 um2 and 10,031,346 um2 | q-place-5, top-e |
| Quadrant starting utilization | 53% | 53.2% | q-place-5, floorplan check of `256e85e` |
| Sustained throughput | 50% lane occupancy without loss | `lane_occupancy_pct` 50, `lost_timestamps` 0 | bench-mutants (`test=workload`) |
| Coverage | 90% of lines and branches | top 99.42% / 99.01%, quadrant 99.78% / 99.72% | bench-mutants |
| Mutants caught | 26 of 30, 14 of 20 in control logic | top 29 / 18, quadrant 29 / 18 | bench-mutants, after the lane model |
| Skew within each domain | 0.6 ns | flat `clk_tdc` 3.16 ns at slow; estimate 0.70 ns | flat-2, clock-1 |
| Insertion delay | 5.1 ns | 6.40 ns at slow; estimate 4.50 ns | flat-2, clock-1 |
| Skew between `clk_tdc` and each divided clock at crossings | 0.3 ns, both corners | `clk_tdc` to `clk_rd` 1.068 ns at slow, 0.431 ns at fast | flat-2 |
| Idle standard-cell power | 15% of full load | 1.62% on the placed quadrant (estimate); no valid figure on final netlists | idle-power-1, idle-power-2 |
| Flops behind clock gates | 90% | 99.5% | idle-power-1 |
| Static IR drop | 2% quadrant, 1% top | quadrant 0.039%, top 0.043% | signoff-1, top-d |
| DRC and LVS | clean | quadrant clean; top LVS clean, top DRC 0 markers in 7 of 9 parts, two flat extra-rule parts unfinished after 2 h 13 min | signoff-1, top-e, drc-2 |
| Scan chains | 8 per level, every flop | quadrant 8 chains of 742 and 743 flops, top 8 chains of 3,106 to 3,279 flops (25,047) shift cleanly | signoff-1, top-e |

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
| `make quadrant-eco` | timing ECO on the routed quadrant, against sign-off's parasitics |
| `make quadrant-signoff`, `quadrant-eco-parasitics`, `quadrant-views` | the quadrant's whole sign-off run; parasitics of the ECO'd layout, then its LEF and Liberty, one corner a session |
| `make top-final`, `top-signoff` | the top flow on the quadrant's views to GDS, and its sign-off run |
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

The main open items, each in `signoff/pending` with its figure:

- Route, extract and sign off the rebuilt levels of `256e85e`. The
  quadrant's global-route stage took over two hours with the new repair
  margins (run q-route-2) and was stopped; the top reached detailed routing
  (run top-f). Their clock-tree databases are the starting point.
- Clock targets on the routed layout: insertion, skew within `clk_tdc` and
  crossing skew are met only as estimates (clock-1), and the top's own trees
  still spread 0.6 to 0.7 ns at the slow corner, so the skew estimate is
  0.70 ns against 0.6 ns.
- The top's DRC verdict: two extra-rule parts run flat on one thread and did
  not end in 2 h 13 min (drc-2) nor in 2.5 h (top-c).
- Idle power on the final netlists has no valid figure (idle-power-2): the
  bench's only `div_sync` pulse comes in the cycle where `rst_n` falls, and
  the hub loads its phase counter only once its reset synchronizer shows the
  reset, so the counter and the root-gate enables stay unknown in the
  netlist replay. The interface asks only for a pulse during each `rst_n`
  assertion, so a pulse in the first cycles of a reset is a known weakness
  of the frozen RTL.
- `levels` and `record` at the top wait for the rebuilt quadrant's whole run
  and `--record` runs of both levels.
- Mutant survivors that no port can see (root gates held open, a counter's
  gate enable stuck at 1, two valid bits without reset, the zero-peak
  constant); each is listed in `runs/bench-mutants.rst` with its reason.
- The top's hand-off views written by `make handoff` have no timing arcs on
  `res_*`, `res_ready` and `win_*`, because `clk_rd` and `clk_arr` are made
  inside the block, and its SDCs source the sign-off tool's `sdc.tcl`
  (`doc/integration.rst`).
