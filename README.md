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

**Status: not signed off.** Both levels are laid out to GDS and have had a
whole `signoff` run in both modes; neither gives `SIGNOFF PASS`. `make signoff`
ran from a clean checkout (run signoff-1): the quadrant passes every check but
setup timing (two endpoints at -0.114 ns after its timing ECO), three antenna
ratios that the ECO's reroute left, clock-pin slew behind weak clock gates and
a few slew and capacitance limits. The ECO now repairs antennas (run q-eco-3),
not yet taken into the quadrant's views and sign-off run. The top passes
equivalence, gate simulation, crossings, LVS and the layout checks, and misses
setup by 1.4 ns, shift hold by 0.8 ns and port skew, because its own registers
are clocked 2 to 3 ns ahead of the quadrants' and the ring node's branch ahead
of the rest (run top-e). Every miss stands in `signoff/pending` with its
figure.

**RTL freeze.** The RTL is frozen at the commit that declares this, with the
quadrant's outline fixed at a die of 2,035.68 x 1,020.60 um and a core of
2,026.08 x 1,013.04 um (from 4.80, 3.78 to 2,030.88, 1,016.82 um), and the
top's die at 8,241.60 x 1,217.16 um (core from 4.80, 3.78 to 8,236.80,
1,213.38 um). From here an RTL change needs a reason from a report, a review
or a failing test.

## Targets and results

Figures are from the runs named, on the commits given in `runs/runs.rst`.
Quadrant figures are from its whole sign-off run after the timing ECO
(q-eco-2) unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Quadrant setup, slow corner, routed, extracted | 0 ns | -0.114 ns, 2 endpoints (-1.069 ns before the ECO) | signoff-1, q-eco-2, q-route-1 |
| Quadrant hold, slow and fast | 0 ns | met (-0.087 ns before the ECO) | q-eco-2 |
| Quadrant shift setup, slow | 0 ns | +15.7 ns | q-route-1 |
| Top setup and hold, both modes and corners | 0 ns | func setup -1.404 ns at slow, func hold -0.019 ns at fast, shift hold -0.761 ns (-1.849 ns on `ring_out`) | top-e (`runs/top-3.rst`) |
| Quadrant size | 36,000 cells, 1.5 times allowed | 43,753 logic cells | q-route-1 |
| Quadrant starting utilization | 53% | 53.2% (62.6% routed, with the banks) | q-place-5, q-route-1 |
| Sustained throughput | 50% lane occupancy without loss | `lane_occupancy_pct` 50, `lost_timestamps` 0 | bench-mutants (`test=workload`) |
| Coverage | 90% of lines and branches | top 99.42% / 99.01%, quadrant 99.78% / 99.72% | bench-mutants |
| Skew within each domain | 0.6 ns | quadrant alone 0.41 ns; flat `clk_tdc` 3.28 ns at slow | q-eco-2, flat-1 |
| Insertion delay | 5.1 ns | 7.00 ns at slow (`clk_tdc` into the quadrants) | flat-1 |
| Skew between `clk_tdc` and each divided clock at crossings | 0.3 ns, both corners | 2.103 ns at slow, 0.946 ns at fast (`clk_rd` to `clk_tdc`) | flat-1 |
| Idle standard-cell power | 15% of full load | 1.62% (placed quadrant, top without wires; estimate) | idle-power-1 (`runs/reports-1.rst`) |
| Flops behind clock gates | 90% | 99.5% | idle-power-1 (`runs/reports-1.rst`) |
| Static IR drop | 2% quadrant, 1% top | quadrant 0.039%, top 0.043% | signoff-1, top-d |
| DRC and LVS | clean | quadrant clean; top LVS clean, top DRC main rules clean, 4 of 6 extra-rule parts clean, 2 unfinished at landing | signoff-1, top-e |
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
| `make early` | `signoff run --early` on both levels |
| `make model` | Murphi models of the bank pipeline and the lane arbitration |

Hand-off views are built under `build/`: GDS, DEF and netlist of each level
in `build/flow*/results`, the quadrant's LEF and Liberty in
`build/views/hze_quadrant`, and the final netlist, SPEF of each corner and SDC
as `signoff` writes them in `build/signoff/NAME`. `build/` holds every result
and can be a link to a cache folder. Each flow stage reruns only when the
contents of its inputs change.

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

- Clock balance across the levels. The quadrant's tree puts its registers
  2.2 ns behind its clock pin, and the top's own registers hang on a tap level
  with the root gates, so flat `clk_tdc` skew is 3.28 ns and insertion reaches
  7.00 ns at the slow corner (run flat-1). Delaying the tap by the quadrant's
  insertion stalled hold repair on scan hops (run top-1). Both trees have to
  meet at one target near 4 ns, which also settles the top's setup misses and
  the crossing skew.
- The top's scan chains run through the quadrants first and then through the
  top's flops from late to early clock branches (run top-d, top-e). What is
  left of shift hold is functional paths from the ring node into the hub's
  branch, which `shift` times on `scan_clk` with the ring node's branch about
  2.5 ns early, and the ring outputs.
- Not run in this pass: the idle-power report on the final netlists, the
  flat timing and crossing-skew report of top-e's layout (they wait for the
  top's sign-off run, whose extra DRC rules had not ended at landing), and a
  `--record` run of the top. Their pending rows still give the flat-1 and
  idle-power-1 figures.
- The quadrant is 43,753 logic cells against a plan of 18,000, mostly in the
  six read ports of its descriptor table, so the top die is 8,241.60 um wide
  against the plan's 7.35 mm (design review H5).
- Timing views of the quadrant are written from its sign-off parasitics, so
  `make signoff` runs the quadrant's sign-off beside its views and the top
  flow.
- `make signoff` ran from a clean clone of `e3ad4d5`; the top's synthesis
  failed there on a job-server race, and after the fix the top's steps ran in
  the same clone on `de998bc` (run signoff-1). The quadrant's scan stitching
  still has its own copy of the per-chain procedures that the top's now
  keeps beside its stitching, to be merged when the quadrant is next rebuilt.
- The quadrant's flow SDC times `scan_en` without a reference pin, so its
  tree stage repairs hold on scan-enable pins that sign-off does not time that
  way.
