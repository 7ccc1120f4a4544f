# Murrelet-HMU

Murrelet-HMU is the per-host page-hotness monitor of a four-headed CXL memory
expander. It counts the page accesses of four hosts, arriving as 48-bit
records on four head ports, in 16 SRAM count tables spread over four slices,
and at each epoch end streams a report of the hottest pages to the
page-migration engine. It is built in ASAP7 for 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C), in three levels: the ingress partition `hmu_ingress`,
four count slices `hmu_slice` and the top `murrelet_hmu`.

![Placed top level](doc/images/murrelet_hmu_place.png)

The design is **not signed off**. It is placed at full size at every level;
clock trees, routing, GDS and the full sign-off run are open.

## Targets and results

The figures below come from commit f32b0e3, run 006 of `runs/`
(placement with scan chains) and the bench as listed. "open" marks a target that no run has
measured yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | at least 3,675 records per 1,000 cycles | 3,750 | bench `test=workload` |
| Throughput, random pages | reported, no goal | 3,172 | bench `test=random` |
| Pass-through latency, head pin to count write | at most 12 cycles | 11 (all 16 head-slice pairs) | `make latency` |
| Control outputs after reset, four-state | none unknown | none unknown | `make four-state` |
| Cells, ingress partition | about 19,000 (limit 38,000) | 29,072 | synthesis, run 006 |
| Cells, each slice | about 20,000 (limit 40,000) | 21,467 | synthesis, `LIST_DEPTH` 24, run 006 |
| Cells, top's own | about 11,000 (limit 22,000) | 9,774 | synthesis, run 006 |
| Utilization at floorplan, slice | 54% | 53.9% (run 005) | `scripts/check_floorplan.py` |
| Utilization at floorplan, ingress | 52% | 52.0% (run 005) | `scripts/check_floorplan.py` |
| Channels between partitions | at most 12 um | 10.8 to 11.0 um | `scripts/check_floorplan.py` |
| Placed setup WNS at the slow corner | no worse than -50 ps | +130.6 (slice), +150.1 (ingress), +108.4 (top) ps, TNS 0 | run 006 |
| SLVT share at each level | at most 28% | 10.3% (slice), 15.4% (ingress), 10.2% (top), placed | run 006 |
| Setup and hold at both corners, routed | no violation | open | full sign-off run |
| Scan flush, all 24 chains | every chain | 24 passed (placed netlists) | `make scan-flush` |
| Insertion delay, tap arrivals, skew | 600 ps, 20 ps, 100 ps | open | clock tree not built |
| Hold buffers | under 10% of cell area | open | not routed |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top) | open | not routed |

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), full-size RTL of every level, the testbench
with ten runs that pass at every level, mutants at every level, synthesis,
floorplan, power grid, scan flop swap, scan stitching and placement of every level, and the
function, flow and early constraint checks in CI.

Open: clock trees, hold repair, routing, GDS, hand-off views, the full
`signoff run` at every level, flat timing, and the targets marked open
above. Each miss stands in `signoff/pending`.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs a level off. It also needs
OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus
Verilog and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: function checks with mutants at every level, the slice through global placement with its gate and floorplan check, and the early constraint check of every level |
| `make synth` | Synthesis of every level |
| `make place` | Floorplan, power grid, scan swap and placement of every level, with the partitions' abstracts for the top |
| `make four-state`, `make latency` | The project's own checks of reset and latency |

Results go to `build/`, which may be a link to a cache folder. Make reruns a
stage when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of every level, SRAM wrappers, and `rtl/models/` for the SRAM simulation models |
| `tb/`, `model/`, `tests/` | Testbench, Python reference model, generated cases and own checks |
| `flow/` | Synthesis settings, constraints by mode and level, and the Tcl stages |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `designs/` | Design descriptions of the three levels for `signoff` |
| `doc/` | Specification, plan and review table |
| `runs/` | Run table and records |
