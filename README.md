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

![Placed quadrant](runs/hze_quadrant_placed.png)

*The quadrant after global placement and timing repair (run q-place-5): two
SRAMs along the north edge with pins facing south, two mirrored along the
south edge, the logic band between them and every pin in the north gap.*

**Status: not signed off.** The RTL, testbench, models and constraints of both
levels are in place, and the quadrant is placed at 7.5 ns. All eleven bench
runs pass on the RTL, and the mutant checks of both levels pass with
survivors that are listed in `runs/bench-mutants.rst`. Clock trees,
routing, GDS and the whole sign-off run come next; every check that the flow
has not reached is listed in `signoff/pending`.

## Targets and results

Figures are from the runs named, on the commit given in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Quadrant setup at the slow corner, placed, with scan, OCV and uncertainty | WNS no worse than -0.375 ns at placement | WNS +0.132 ns, TNS 0 (ideal clocks) | q-place-5 |
| Setup and hold in `func` and `shift`, both corners, routed | 0 ns | not run (no clock tree yet) | |
| Quadrant size | 18,000 cells planned, 36,000 in the limits | 43,775 logic cells at `LANE_FIFO_DEPTH` 8 | q-synth |
| Quadrant starting utilization | 53% | 53.2% | q-place-5 |
| Sustained throughput | 50% lane occupancy without loss | `lane_occupancy_pct` 50, `lost_timestamps` 0 | bench-mutants (`test=workload`) |
| Latency, pin to bin written | 10 `clk_tdc` edges | 8 by construction; the bench checks only that a timestamp at the last edge of a pass is binned | bench-mutants (`test=frames`) |
| Skew within each domain | 0.6 ns | not run | |
| Insertion delay | 5.1 ns | not run | |
| Skew between `clk_tdc` and each divided clock at crossings | 0.3 ns, both corners | not run | |
| Idle standard-cell power | 15% of full load | not run | |
| Flops behind clock gates | 90% | not run | |
| Static IR drop | 2% quadrant, 1% top | not run | |
| DRC and LVS | clean | not run | |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it counts as signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
KLayout, Python 3 and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). `make model`
needs the Debian package `rumur`.

## Use

The test command, which CI runs on every landing, is

    make check

It runs the reference model's own tests, the testbench on the RTL of both
levels with mutants on the top, the quadrant flow through global placement,
`signoff run --early` on the placed quadrant and on the top's synthesized
netlist, and the floorplan and scan checker with its test on a bad input.

Other targets:

| Target | What it does |
|---|---|
| `make function` | testbench through `signoff`, both levels |
| `make quadrant-place` | quadrant synthesis, floorplan, power grid, scan and placement |
| `make quadrant-report` | placed timing per mode, size and the layout picture |
| `make top-synth` | top synthesis with the quadrants as black boxes |
| `make early` | `signoff run --early` on both levels |
| `make model` | Murphi models of the bank pipeline and the lane arbitration |

`build/` holds every result and can be a link to a cache folder. Each flow
stage reruns only when the contents of its inputs change.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench of `hze_top` |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC of each level for `func` and `shift` |
| `flow/` | synthesis, floorplan, grid, scan and placement scripts |
| `signoff/` | the locked limits, the sign-off configurations and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, timing budgets, model checking, design review |
| `runs/` | the run table, records of deciding runs and the layout picture |
| `scripts/`, `tests/` | the floorplan checker and its test cases |

## Open items

The main open items, beside the flow stages not yet written:

- The quadrant is 43,775 logic cells against a plan of 18,000. The descriptor
  table with its six 64:1 read ports takes most of it. Merging the register
  read port into the scan engine's port and narrowing the lane ports to the
  fields of the current pass are the next RTL changes.
- With the quadrant at 2,035.68 x 1,020.60 um, four in a row with 30 um
  channels need 8.23 mm, against the plan's 7.35 mm die, and leave no room for
  the north strip at a 1.07 mm die height. The top floorplan is open until the
  quadrant shrinks.
- The project's own reports (crossing skew, insertion, idle power, scan
  flush, four-state reset simulation, flat timing) are not written yet.
