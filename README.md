# Murrelet-HMU

Murrelet-HMU is the per-host page-hotness monitor of a four-headed CXL memory
expander. It counts the page accesses of four hosts, arriving as 48-bit
records on four head ports, in 16 SRAM count tables spread over four slices,
and at each epoch end streams a report of the hottest pages to the
page-migration engine. It is built in ASAP7 for 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C), in three levels: the ingress partition `hmu_ingress`,
four count slices `hmu_slice` and the top `murrelet_hmu`.

![Routed top level](doc/images/murrelet_hmu_final.png)

This is release 1.0. The release run (run 016 of `runs/`) built every
level from a clean checkout of commit c08d9c0 with an empty `build/`,
ran `make signoff`, which builds the hand-off views too, and then
`signoff run --release` on each level. Every level is
**signed off**: `signoff run` gives SIGNOFF PASS for `hmu_slice`,
`hmu_ingress` and `murrelet_hmu`, every level also passes
`signoff run --release`, and every own check passes. CI (`make ci`)
passed on commit d3a2bda (run 016), which differs from c08d9c0 only in the
record of run 015 and in `scripts/ir/grid_sections.py`, a script that no
make target runs.

## Targets and results

The figures below come from the release run (run 016) unless the source
names another run. Setup is at the slow corner and hold at the fast
corner. The SRAMs have a typical Liberty view only, which is read at every
corner, so the figures that rest on it are marked as estimates: timing at
the SRAM pins, the SRAM clock lead, power, current and drop (Murrelet-HMU
Integration, section 9).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, `hmu_slice` | SIGNOFF PASS | SIGNOFF PASS (27 checks), and with `--release` | `signoff run` |
| Sign-off, `hmu_ingress` | SIGNOFF PASS | SIGNOFF PASS (26 checks), and with `--release` | `signoff run` |
| Sign-off, `murrelet_hmu` | SIGNOFF PASS | SIGNOFF PASS (28 checks), and with `--release` | `signoff run` |
| Outline, slice / ingress / top | at most 8,306 / 9,468 / 57,623 um2 | 8,305.7 / 9,467.9 / 57,622.0 um2 | `signoff run`, goals |
| Throughput, sustained workload | at least 3,675 records per 1,000 cycles | 3,750 | bench `test=workload` |
| Throughput, random pages | reported, no goal | 3,172 | bench `test=random` |
| Pass-through latency, head pin to count write | at most 12 cycles | 11 (all 16 head-slice pairs) | `make latency` |
| Control outputs after reset, four-state | none unknown | none unknown | `make four-state` |
| Cells, ingress partition | about 19,000 (limit 38,000) | 29,076 | synthesis |
| Cells, each slice | about 20,000 (limit 40,000) | 21,463 | synthesis |
| Cells, top's own | about 11,000 (limit 22,000) | 9,767 | synthesis |
| Cells as placed, whole block (top, 4 slices, ingress) | about 110,000 | 126,045: logic 110,436, clock tree 4,569, hold and repair buffers 11,040 | `scripts/count_placed.py`, run 016 |
| Cells as placed, ingress / each slice / top's own | reported, no goal | 29,324 / 21,537 / 10,573 | `scripts/count_placed.py`, run 016 |
| Utilization at floorplan, slice | 54% | 54.0% | `scripts/check_floorplan.py` |
| Utilization at floorplan, ingress | 52% | 52.1% | `scripts/check_floorplan.py` |
| Channels between partitions | at most 12 um | 10.8 to 11.0 um | `scripts/check_floorplan.py` |
| Scan chains | balanced, at most about 1,000 flops | ingress 7 x 827 to 828 and 102, slice 3 x 997 to 998 and 111, top 3 x 604 and 112 | `scripts/check_floorplan.py` |
| Setup and hold, each level, both modes, SS/TT/FF | no violation | slice +23.1 / +6.0 ps, ingress +40.5 / +7.3 ps, top +40.6 / +6.8 ps; SRAM paths are estimates | `signoff run` |
| Flat setup and hold, both modes and corners | no violation | setup +42.3 ps (slow, func), hold +6.0 ps (fast); SRAM paths are estimates | `make flat` |
| Clock tap arrivals, clk and ring_clk | within 20 ps | clk 4.9 ps (slow), 4.5 ps (fast); ring_clk 17.7 ps (slow), 1.5 ps (fast) | `scripts/clock_tree_report.tcl` |
| Insertion delay, each clock pin to every flop and SRAM | at most 600 ps | clk 303.8 ps (slow), 205.6 ps (fast); ring_clk 251.6 ps, 168.9 ps | `scripts/clock_tree_report.tcl` |
| Clock skew | at most 100 ps | clk 39.1 ps (slow), 31.4 ps (fast); ring_clk 80.9 ps, 39.4 ps | `scripts/clock_tree_report.tcl` |
| SRAM clock lead over the flops, slow corner | about 60 ps | estimate: slices 64.2 to 73.8 ps, top 61.5 and 64.1 ps | `scripts/clock_tree_report.tcl` |
| Port-register skew, top | at most 50 ps | 21.7 ps (clk), 61.7 ps of 400 (ring_clk) | `signoff run`, clocks |
| Hold buffers | under 10% of cell area | slice 2.03%, ingress 1.65%, top 1.62% | `scripts/check_cells.py` |
| SLVT share at each level | at most 28% | slice 12.6%, ingress 17.6%, top 13.0% | `scripts/check_cells.py` |
| Power and current, sustained workload, typical corner | reported, no goal | estimate: 210.2 mW, 300 mA a rail | `signoff run` |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top) | estimate: slice 0.47%, ingress 0.27%, top 1.15% (VSS) and 1.10% (VDD) | `signoff run` |
| Scan flush, all 28 chains | every chain | 28 passed (final netlists) | `make scan-flush-final` |
| Coverage at RTL freeze | 90% of lines and branches | slice 99.5% / 98.7%, ingress 99.2% / 98.3%, top 99.3% / 98.9% | `signoff run`, coverage |

## Closed and open

Closed: the specification (Murrelet-HMU Interface and Murrelet-HMU Plan),
the review table (Murrelet-HMU Design Review), the RTL (frozen at commit
951a7e2, with one change of the scan ports at commit 71ba06f, Murrelet-HMU
Plan, section 11), the
testbench and mutants at every level, synthesis, floorplan, power grid,
scan, placement, clock trees, routing, the eco stage, GDS, abstracts and
hand-off views of every level, the sign-off of every level, and the
project's own checks listed above.

Open: five mutants survive that no test at the ports can tell apart from
the design (three are equivalent, one needs 65,536 dropped reports and one
changes only an order that the specification leaves free, run 014); the
partitions' other surviving mutants have not been traced. The ring_clk taps
keep only 2.3 ps of their 20 ps at the slow corner, and the top's worst
hold slack is 6.8 ps (run 016). `signoff/pending` holds the mutants row.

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
| `make placed-cells` | Placed cells of every level and the block, by class |
| `make scan-flush-final` | Scan flush of all 28 chains through the final netlists |
| `make four-state`, `make latency` | The project's own checks of reset and latency |

Results go to `build/`, which may be a link to a cache folder. Make reruns a
stage when the content of its inputs changes. Each level's final database
and views are in `build/LEVEL/`, and the hand-off views are gathered in
`build/handoff/` (below). `scripts/ir/grid_sections.py`, which splits the
top's static drop by grid section from the sign-off analysis's own files,
needs SciPy in a Python environment of its own (`python3 -m venv`,
`pip install numpy scipy`); no make target runs it.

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
