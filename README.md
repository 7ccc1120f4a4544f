# Murrelet-HMU

Murrelet-HMU is the per-host page-hotness monitor of a four-headed CXL memory
expander. It counts the page accesses of four hosts, arriving as 48-bit
records on four head ports, in 16 SRAM count tables spread over four slices,
and at each epoch end streams a report of the hottest pages to the
page-migration engine. It is built in ASAP7 for 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C), in three levels: the ingress partition `hmu_ingress`,
four count slices `hmu_slice` and the top `murrelet_hmu`.

![Routed top level](doc/images/murrelet_hmu_final.png)

Every level is routed, streamed to GDS and run through the full sign-off.
The two partitions are **signed off** (SIGNOFF PASS). The top is **not
signed off** (SIGNOFF OPEN): 27 checks pass, DRC and LVS among them, and
its static drop (8.2% against its 1.5% share) and the clock skew of one
port register (50.06 ps against 50 ps) fail and stand in
`signoff/pending`.

## Targets and results

The figures below come from the databases built by the scripts of commit
14ebcdf: the partitions' sign-off from run 008 (their databases came out
of later runs unchanged, and the ingress's own run was repeated on its
re-streamed GDS), the top and the flat checks from run 010 of `runs/`, and
the bench as listed. Setup is at the slow corner and hold at the fast
corner.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, `hmu_slice` | SIGNOFF PASS | SIGNOFF PASS | `signoff run`, run 008 |
| Sign-off, `hmu_ingress` | SIGNOFF PASS | SIGNOFF PASS | `signoff run`, run 008 |
| Sign-off, `murrelet_hmu` | SIGNOFF PASS | SIGNOFF OPEN: ir and clocks fail (pending) | `signoff run`, run 010 |
| Throughput, sustained workload | at least 3,675 records per 1,000 cycles | 3,750 | bench `test=workload` |
| Throughput, random pages | reported, no goal | 3,172 | bench `test=random` |
| Pass-through latency, head pin to count write | at most 12 cycles | 11 (all 16 head-slice pairs) | `make latency` |
| Control outputs after reset, four-state | none unknown | none unknown | `make four-state` |
| Cells, ingress partition | about 19,000 (limit 38,000) | 29,072 | synthesis |
| Cells, each slice | about 20,000 (limit 40,000) | 21,463 | synthesis |
| Cells, top's own | about 11,000 (limit 22,000) | 9,774 | synthesis |
| Utilization at floorplan, slice | 54% | 54.0% | `scripts/check_floorplan.py` |
| Utilization at floorplan, ingress | 52% | 52.1% | `scripts/check_floorplan.py` |
| Channels between partitions | at most 12 um | 10.8 to 11.0 um | `scripts/check_floorplan.py` |
| Setup and hold, each level, both modes, SS/TT/FF | no violation | slice +23.1 / +6.0 ps, ingress +47.6 / +6.6 ps, top +48.4 / +8.2 ps | `signoff run` |
| Flat setup and hold, both modes and corners | no violation | setup +51.4 ps (slow, func), hold +6.0 ps (fast); every corner and mode passes (run 010) | `make flat` |
| Clock tap arrivals | within 20 ps | 8.9 ps (slow), 9.4 ps (fast), run 010 | `scripts/clock_tree_report.tcl` |
| Insertion delay, clk pin to every flop and SRAM | at most 600 ps | 333.6 ps (slow), 233.3 ps (fast), run 010 | `scripts/clock_tree_report.tcl` |
| Clock skew | at most 100 ps | 75.1 ps (slow), 64.2 ps (fast) for clk, run 010; ring_clk 116.7 ps, not judged (open) | `scripts/clock_tree_report.tcl` |
| SRAM clock lead over the flops | about 60 ps | slices 64 to 77 ps, top 36 to 41 ps (open) | `scripts/clock_tree_report.tcl`, run 010 |
| Hold buffers | under 10% of cell area | slice 2.03%, ingress 1.60%, top 2.99% | `scripts/check_cells.py` |
| SLVT share at each level | at most 28% | slice 12.6%, ingress 17.7%, top 13.2% | `scripts/check_cells.py` |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top) | slice and ingress within 0.5%, top 8.2% (open) | `signoff run` |
| Scan flush, all 24 chains | every chain | 24 passed (final netlists, run 010); ingress chains 1,931 flops, against about 1,000 (open) | `make scan-flush-final` |
| Coverage at RTL freeze | 90% of lines and branches | 99.5% lines, 98.7% branches (slice) | `signoff run`, coverage |

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), the RTL, frozen at commit 951a7e2
(`doc/plan.rst`, section 11), the testbench and mutants at every level,
synthesis, floorplan, power grid, scan, placement, clock trees, routing,
the eco stage, GDS and abstracts of every level, both partitions' sign-off,
and the project's own checks listed above where they pass.

Open: the top's static drop (8.2% against its 1.5% share) and one port
register's clock skew (50.06 ps against 50 ps), which keep the top from
SIGNOFF PASS; the top's SRAM clock lead (36 to 41 ps against about 60);
ring_clk's spread across the levels (taps 50 ps, flops 117 ps), which no
check judges yet; the ingress's scan chains of 1,931 flops against about
1,000; and five surviving mutants that need better tests. Each miss stands
in `signoff/pending` with its figure, and the run records in `runs/` give
the analysis.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs a level off. It also needs
OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD and OpenSTA, Yosys, KLayout,
Verilator, Icarus Verilog and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: function checks with coverage and mutants at every level, the slice through global placement with its gate and floorplan check, and the early constraint check of every level |
| `make synth` | Synthesis of every level |
| `make gds` | Every level from synthesis to GDS: floorplan, power grid, scan, placement, clock tree, global and detailed routing, eco, fill and final views; partitions first, their abstracts one corner a session, then the top |
| `make -k signoff` | Every level to GDS, `signoff run` on each, and the project's own checks (`own-checks`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make flat` | Flat timing of all levels with each level's parasitics, both modes and corners, and the clock tree report |
| `make cells` | Hold-buffer and SLVT shares of every level |
| `make scan-flush-final` | Scan flush of all 28 chains through the final netlists |
| `make four-state`, `make latency` | The project's own checks of reset and latency |

Results go to `build/`, which may be a link to a cache folder. Make reruns a
stage when the content of its inputs changes. Each level's hand-off views
are in `build/LEVEL/`: `6_final.gds`, `6_final.v`, `6_final.spef`,
`6_final.def`, and for the partitions `abstract/` (LEF and Liberty at the
slow, typical and fast corners); the constraints by mode are in `flow/sdc/`.

## Hand-off views

`make handoff`, which `make signoff` runs too, gathers the views for the
chip from each level's final database in `build/handoff/LEVEL/`. The
following table lists them, with CORNER standing for slow, typical and fast.

| View | Top, `build/handoff/murrelet_hmu/` | Each partition, `build/handoff/hmu_ingress/` and `build/handoff/hmu_slice/` |
|---|---|---|
| Layout | `murrelet_hmu.gds`, the partitions' GDS merged in | `LEVEL.gds` |
| Netlist | `murrelet_hmu.v` | `LEVEL.v` |
| Parasitics | `murrelet_hmu_CORNER.spef` | `LEVEL.spef` |
| Constraints | `murrelet_hmu_func.sdc`, `murrelet_hmu_shift.sdc` | `LEVEL_func.sdc`, `LEVEL_shift.sdc`: the budgets the partition was built to |
| Abstract | `murrelet_hmu.lef`: signal pins on M4 and M5 at the edges, blockages over M1 to M7, the M8 and M9 supply straps as pins | `LEVEL.lef`: signal pins on M4 or M5, supply pins on the M5 straps, blockages over M1 to M5 |
| Timing | `murrelet_hmu_CORNER.lib` | `LEVEL_CORNER.lib` |

The top's three SPEF files hold the flow's one extraction, because the
platform's extraction rules have a single RC set. The SRAMs have no layout
and stay empty cells in the GDS. The Liberty views are functional, with
`scan_en` low, and their arcs carry no derates, so the chip applies its own
as the top does for its partitions.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of every level, SRAM wrappers, and `rtl/models/` for the SRAM simulation models |
| `tb/`, `model/`, `tests/` | Testbench, Python reference model, generated cases and own checks |
| `flow/` | Synthesis settings, constraints by mode and level, the Tcl stages, and each level's floorplan and the top's H-tree |
| `scripts/` | Own checks: floorplan, cell shares, flat timing, clock tree report, supply bumps, layout picture; the GDS stream |
| `signoff/` | Sign-off configurations, the specification's limits, the top's supply bumps and the pending list |
| `designs/` | Design descriptions of the three levels for `signoff` |
| `doc/` | Specification, plan, review table and layout pictures |
| `runs/` | Run table, run records and `signoff.csv` |
