# Murrelet-HMU

Murrelet-HMU is the per-host page-hotness monitor of a four-headed CXL memory
expander. It counts the page accesses of four hosts, arriving as 48-bit
records on four head ports, in 16 SRAM count tables spread over four slices,
and at each epoch end streams a report of the hottest pages to the
page-migration engine. It is built in ASAP7 for 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C), in three levels: the ingress partition `hmu_ingress`,
four count slices `hmu_slice` and the top `murrelet_hmu`.

![Routed top level, release 1.1 (run 026)](doc/images/murrelet_hmu_final_026.png)

Release 1.1 was built as run 026 of `runs/` from a fresh clone with an
empty `build/` and the locked limits in place (`runs/026_release.rst`), at
commits 88f353b to 51928e9, whose later commits changed the bench case
and the eco stage's analysis. Its release commit is 1c4a156, which holds
every level's rows of that build in `runs/signoff.csv`:

- `hmu_slice`, `hmu_ingress` and `murrelet_hmu`: SIGNOFF PASS with the
  `lock` check judged (28, 27 and 29 checks), and `signoff run --release`
  from the committed checkout, with the record check judging: SIGNOFF
  PASS at every level (29, 28 and 30 checks).

Release 1.1 is not signed off: every level gives SIGNOFF PASS, and the
project's own trunk-layer and hand-off checks fail (`signoff/pending`,
below). Release 1.0.1 (commit
c0a07cf, run 021) stays buildable from its commit. The table of targets
below gives release 1.0.1's figures, and the table after it release 1.1's
from run 026.

CI (`.ci/run`, which runs `make ci`) passed with an empty HOME on the
release commit 1c4a156 (10 min), and on commit 269b912 (10 min), the one
commit after the release that changes a test: the way-choice phase that
closes the `carryreset` case (below). The other later commits change only
the run records, the pending list, the plan and this file. A clone with no
locked files beside it judges the `lock` check N/A; `signoff lock` and the
`lock` check of each level, run in a clone beside the locked files, pass
on 269b912.

## After release 1.1

The project's own case `carryreset` closes with a way-choice phase that
sets every way of a full set against every other, with all four ways
eligible (Murrelet-HMU Interface, section 4.3;
`tests/cases/gen_waychoice.py`, called by `tests/cases/gen_carry.py`). For
each ordered pair of ways a set of slice 1 holds the first way at the
lowest count and the second next, and three more sets have a lower way
winning a tie with each higher one. A new page decays the chosen way, on
the set read from memory, and a second new page straight after replaces
it, on the set handed over by the update before; the phase then reads the
slice's `DROP_DECAY`, update and occupancy counters. The generator logs
each way choice of the locked model, with its eligible ways, from the
model's own events, and stops when the phase misses a pair. The model,
`tests/cases/gen_cases.py` and the cases it writes are locked and
unchanged; `signoff`'s bench takes at most 12 runs, so the phase has no run
of its own.

The RTL, the layouts and the figures of release 1.1 are unchanged. The
bench, coverage and mutants checks of every level pass with the phase (CI
on commit 269b912), with the same eight survivors, and the bound
assertions pass in all 36 runs (`make assertions`). With any one of the 24
lines of the pair-order logic removed (the 12 `beats` lines that are not
constant and the 6 `forward_order` lines of `rtl/hmu_slice_update.v`, the
6 `order` lines of `rtl/hmu_slice_match.v`), the bench fails on
`carryreset`; five of these removals fail no other run. `signoff`'s
gatesim check with the phase was run on the synthesized netlists of the CI
build of 269b912: every run of the slice and of the ingress passes from
all four starts, and the check errs on the missing final databases, and at
the top on the missing partition views. The final netlists and the top
were not simulated with the phase, since no level has been built past
synthesis since release 1.1, so the gatesim check with it is not yet
judged.

## Changes since release 1.0.1

Release 1.1 adds clock gates to recover clock and register power, and takes
in the corrections of the review of release 1.0.1. The behaviour at the
ports is unchanged in every cycle but one: a write to `ID` now answers the
ID (below). The locked testbench, model and cases pass as they are.

- Clock gates. `rtl/hmu_clock_gate.v` wraps the kit's `ICGx2_ASAP7_75t_L`,
  whose test enable is `scan_en` at every level. There are 26 gates in each
  slice, 136 in the ingress and 15 at the top, 255 in the block, with 12,765
  of the block's flops behind them (Murrelet-HMU Plan, section 4.2). The
  banks were chosen by flops x (1 - duty) on the sustained workload
  (`runs/duty_table.txt`, made by `scripts/duty/duty_table.py`; the gated
  RTL's table is `runs/duty_table_gated.txt`). Where a gate's enable is the
  bank's load condition the feedback mux is gone.
- Trees with gates. The partitions' tree builder balances the gates'
  subtrees; the top's gates hang on a branch of their own, delayed to the
  east column's registers. Hold is repaired to 5 ps everywhere and to 25 ps
  on the paths inside a level.
- `ring_clk` skew. The ring exit register and the top node's output
  register, which stood up to 234 um from the top's ring tap (run 022), are
  moved beside it.
- Trunk layers. Every net that the flow builds by hand between a clock pin
  and the leaf buffers is judged, `ring_top` included: a net over 20 um
  needs 80% of its wire on M6 and M7.
- Scan clocks. The tester drives `clk` and `ring_clk` in phase in shift and
  capture (Murrelet-HMU Interface, section 2.4), the shift SDCs say so, and
  the `scan_en` report judges the `ring_clk` scan flops and the gates' test
  enables, and fails on other loads and on a share over 500 ps.
- Hand-off check. A port's difference is excused only where the port is
  timed from a moved reference pin, within 1 ps of that pin's shift; the
  constraints are compared as OpenSTA holds them, at the typical corner
  too.
- SRAM derates. Delays 0.67 early (0.71 x 0.95 = 0.6745, rounded down) and
  1.56 late; the setup check takes 1.56. The hold check keeps the typical
  hold time, because `signoff` fails an early check derate under 1 ("the
  derate helps, by 33%").
- Top's clock leaves. A leaf net of the top's own tree with a register
  more than 30 um from its buffer is split by place, and each far cluster
  gets a copy of the leaf buffer beside it: the tree builder had left the
  channel branch's leaf buffers up to 122 um from their registers.
- Eco stage. Each pass judges slew, capacitance, setup and hold on the
  routed database, repairs, routes again and is judged again in a session of
  its own, until a pass is clean; a fourth pass that is not clean fails
  the stage unless all that it finds lies under the margins (slew between
  300 and 320 ps, hold met but under 5 ps). Hold buffers go in by slack,
  one for each 12 ps short of the margin, scan flops are sized for slew,
  and the buffers and inverters on a path that fails setup, hold buffers
  aside, take the next size. The top's SDCs set the cells' 320 ps slew limit on the whole
  design, since the partitions' views carry none on their inputs, and the
  top's output ports that a partition drives from over 100 um away get
  repeaters at placement.
- Write to `ID`. A write to `ID` answers status 2 with the ID, at every
  node (Murrelet-HMU Interface, section 7.1); it answered with the data
  written. The project's own case `carryreset` opens with writes to `ID`
  at nodes 0, 1 and each slice (`tests/cases/gen_idwrite.py`, beside the
  locked generator, whose model leaves a refused write's data unchecked);
  `signoff`'s bench takes at most 12 runs, so they have no run of their
  own. After the release the case also closes with the way-choice phase
  (above).
- Frozen outlines. Each level's floorplan takes its die and core as the
  frozen constants of Murrelet-HMU Integration, section 1.1 (slice 89.424
  x 92.880 um, ingress 48.168 x 196.560 um, top 286.848 x 200.880 um),
  not as a figure of the netlist, and `scripts/check_floorplan.py` fails
  any other outline and reports the utilization in it
  (`tests/floorplan/run.sh` spoils one to see it fail).
- Hold-buffer share. `scripts/check_cells.py` counts the eco stage's hold
  buffers (`hold_eco_N`) beside hold repair's and holds their number to
  the eco stage's log (`tests/cells/run.sh` spoils a database to see both
  fail).
- Records. Run 020's record and the shift SDC's comment on the 5,000 ps
  period are corrected.

## Targets and results

The figures below are release 1.0.1's (run 021) unless the source names
another run. Setup is at the slow corner and hold at the fast
corner. The SRAMs have a typical Liberty view only, which is read at every
corner, so the figures that rest on it are marked as estimates: timing at
the SRAM pins, the SRAM clock lead, power, current and drop (Murrelet-HMU
Integration, section 9).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, `hmu_slice` | SIGNOFF PASS | SIGNOFF PASS (28 checks, lock judged), and with `--release` (29) | `signoff run` |
| Sign-off, `hmu_ingress` | SIGNOFF PASS | SIGNOFF PASS (27 checks), and with `--release` (28) | `signoff run` |
| Sign-off, `murrelet_hmu` | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock judged), and with `--release` (30) | `signoff run` |
| Outline, slice / ingress / top | 8,305 to 8,306 / 9,467 to 9,468 / 57,622 to 57,623 um2 | 8,305.7 / 9,467.9 / 57,622.0 um2 | `signoff run`, goals |
| Throughput, sustained workload | at least 3,675 records per 1,000 cycles | 3,750 | bench `test=workload` |
| Throughput, random pages | reported, no goal | 3,172 | bench `test=random` |
| Pass-through latency, head pin to count write | at most 12 cycles | 11 (all 16 head-slice pairs) | `make latency` |
| Control outputs after reset, four-state | none unknown | none unknown | `make four-state` |
| Cells, ingress partition | about 19,000 (limit 38,000) | 29,076 | synthesis |
| Cells, each slice | about 20,000 (limit 40,000) | 21,463 | synthesis |
| Cells, top's own | about 11,000 (limit 22,000) | 9,767 | synthesis |
| Cells as placed, whole block (top, 4 slices, ingress) | about 110,000 | 126,612: logic 110,436, clock tree 4,576, hold, repair and `scan_en` buffers 11,600 | `make placed-cells` |
| Cells as placed, ingress / each slice / top's own | reported, no goal | 29,406 / 21,638 / 10,654 | `make placed-cells` |
| Utilization at floorplan, slice | 54% | 54.0% | `scripts/check_floorplan.py` |
| Utilization at floorplan, ingress | 52% | 52.1% | `scripts/check_floorplan.py` |
| Channels between partitions | at most 12 um | 10.8 to 11.0 um | `scripts/check_floorplan.py` |
| Scan chains | balanced, at most about 1,000 flops | ingress 7 x 827 to 828 and 102, slice 3 x 997 to 998 and 111, top 3 x 604 and 112 | `scripts/check_floorplan.py` |
| Setup and hold, each level, both modes, SS/TT/FF | no violation | slice +22.1 / +5.9 ps, ingress +35.0 / +7.6 ps, top +28.4 / +6.9 ps; SRAM paths are estimates | `signoff run` |
| Flat setup and hold, both modes and corners | no violation | setup +25.3 ps (slow, func), hold +5.9 ps (fast); SRAM paths are estimates | `make flat` |
| Hold across partition boundaries, fast corner, both modes | no violation | +6.1 ps worst over 21 classes and 794 endpoints | `make flat` |
| `scan_en` from the port to every scan flop, slow corner | at most 1,000 ps | 476.6 ps, 20,236 of 20,236 SE pins, 1,255 buffers | `scripts/scan_enable_report.tcl` |
| Clock tap arrivals, clk and ring_clk | within 20 ps (ring_clk aimed at 5 ps) | clk 2.8 ps (slow), 2.6 ps (fast); ring_clk 1.0 ps (slow), 2.2 ps (fast) | `scripts/clock_tree_report.tcl` |
| Insertion delay, each clock pin to every flop and SRAM | at most 600 ps | clk 297.3 ps (slow), 202.9 ps (fast); ring_clk 308.4 ps, 231.0 ps | `scripts/clock_tree_report.tcl` |
| Clock skew | at most 100 ps | clk 28.2 ps (slow), 24.4 ps (fast); ring_clk 98.5 ps, 76.9 ps | `scripts/clock_tree_report.tcl` |
| Trunk and arm nets on M6 and M7 | no wire below M6 beyond the landings | 18 of 18 nets within their allowance | `scripts/clock_trunk_layers.py` |
| SRAM clock lead over the flops, slow corner | about 60 ps | estimate: 63.3 to 78.6 ps | `scripts/clock_tree_report.tcl` |
| Port-register skew, top | at most 50 ps | clk 7.2 ps at SS over 78 port registers; ring_clk 61.1 ps over 44, against its own 400 ps | `signoff run`, clocks |
| Hold buffers | under 10% of cell area | slice 2.04%, ingress 1.69%, top 1.49% | `scripts/check_cells.py` |
| SLVT share at each level | at most 28% | slice 12.6%, ingress 17.5%, top 12.8% | `scripts/check_cells.py` |
| Power and current, sustained workload, typical corner | reported, no goal | estimate: 210.4 mW, 300 mA a rail at 0.7 V | `signoff run` |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top) | estimate: slice 0.42%, ingress 0.31%, top 1.15% (VSS) and 1.10% (VDD) | `signoff run` |
| Scan flush, all 28 chains | every chain | 28 passed (final netlists) | `make scan-flush-final` |
| Hand-off views alone in OpenSTA | within 2 ps of the flow's SDCs, nothing unconstrained | every level within 2 ps or the listed reference-pin cause (top's slow sessions: 61 ring and scan port slacks, pins 7.66 ps apart), no unconstrained endpoint | `make handoff-check` |
| Coverage at RTL freeze | 90% of lines and branches | slice 99.5% / 98.7%, ingress 99.2% / 98.3%, top 99.3% / 98.9% | `signoff run`, coverage |

### Release 1.1 (run 026)

Figures of run 026's build. Power is at the typical corner on the
sustained workload, from each level's sign-off power check.

| Target | Limit | Measured | Verdict |
|---|---|---|---|
| Sign-off, every level | SIGNOFF PASS, and `--release` | slice 28, ingress 27, top 29 checks; `--release` 29, 28 and 30, record judged | met |
| Outlines, die / core | frozen (Integration, section 1.1) | slice 89.424 x 92.880 / 87.264 x 88.560 um, ingress 48.168 x 196.560 / 46.008 x 192.240 um, top 286.848 x 200.880 / 282.528 x 196.560 um | met |
| Utilization at floorplan | reported in the frozen core | slice 53.1%, ingress 43.1%, top 81.9% (partitions as macros) | -- |
| Setup / hold, each level's sign-off | no violation | slice +28.2 / +4.5 ps, ingress +41.5 / +4.5 ps, top +43.8 / +2.5 ps | met |
| Clock plus sequential power, block | at least 30% under 1.0.1's 55.48 mW | 26.06 mW, 53.0% less; total 172.16 mW (202.41), SRAMs 141.84 mW (estimate) | met |
| Idle case, clock plus sequential | reported | 22.83 mW (1.0.1: 55.18 mW) | -- |
| Clock gates | -- | 255 (slice 26 each, ingress 136, top 15) | -- |
| Flat setup / hold | no violation | +44.5 ps (slow) / +2.5 ps (fast) | met |
| Flat hold inside the slices | aim 15 ps | +4.5 ps in each slice's own sign-off | open |
| Hold across partition boundaries | no violation | +22.5 ps, 794 endpoints (19,350 in shift) | met |
| Tap spread, clk / ring_clk | within 20 ps | 3.6 / 3.1 ps (slow), 3.9 / 3.8 ps (fast) | met |
| Insertion, clk / ring_clk | at most 600 ps | 330.3 / 227.1 ps (slow), 226.6 / 165.4 ps (fast) | met |
| Skew, clk / ring_clk, over the flop clock pins (the SRAM clock pins lead them by design and count toward insertion only) | at most 100 ps (ring_clk aim 50) | 44.8 / 27.5 ps (slow), 40.0 / 24.6 ps (fast) | met |
| Trunk layers | 80% on M6 and M7 for nets over 20 um | 2 of 9 judged nets under: `clk_gates` 31.8%, `ring_top` 9.3% | open |
| `scan_en` | at most 1,000 ps, 500 ps share | 557.6 ps, share 229.7 ps, 20,495 pins | met |
| Hold buffers, eco stage's counted | under 10% | slice 3.47%, ingress 3.58%, top 5.57% | met |
| SLVT | at most 28% | slice 12.20%, ingress 16.59%, top 9.23% | met |
| SRAM pins, setup / hold | reported (estimate) | slow +133.0 / +94.7 ps, fast +487.8 / +23.1 ps | -- |
| Cells as placed, block | about 110,000 | 120,519 (1.0.1: 126,612); logic 99,971 (110,436) | -- |
| Scan flush, final netlists | every chain | 28 passed | met |
| Hand-off check | no difference, nothing unconstrained | fails: gated registers unconstrained in OpenSTA's shift sessions, top port slacks beyond the excuse | open |
| Latency, throughput, four-state, assertions | as release 1.0.1 | 11 cycles, 3,750 and 3,172, none unknown, 36 assertion runs passed | met |

## Closed and open

Closed in release 1.0.1: the specification (Murrelet-HMU Interface and
Murrelet-HMU Plan), the review table (Murrelet-HMU Design Review), the
testbench, synthesis, floorplan, power grid, scan, placement, clock trees,
routing, the eco stage, GDS, abstracts and hand-off views of every level,
the sign-off of every level, and the project's own checks listed above.
Closed in release 1.1: the RTL with its 255 clock gates, whose bench,
coverage and mutants checks pass at every level with the locked bench;
the write to `ID` answering the ID; every level built from a clean
checkout in the frozen outlines, with SIGNOFF PASS with and without
`--release` (run 026); the 30% cut of clock plus sequential power (53.0%,
run 026); the hold-buffer share with the eco stage's buffers counted;
corrections 1 (the check; two nets fail it, below), 2 (`ring_clk` skew
27.5 ps), 3, 4, 5, 6 and 8 of the review of release 1.0.1, each with its
check seen to fail once.

Open (`signoff/pending`):

- The trunk-layer check fails (`trunk_layers_1_1`): `clk_gates` keeps
  31.8% and `ring_top` 9.3% of their wire on M6 and M7, most of the rest on
  M5; detailed routing leaves them there.
- The hand-off check fails (`handoff_check_1_1`): OpenSTA leaves the
  registers behind the clock gates unconstrained in every shift session,
  in the flow's constraints as in the hand-off views, and some of the top's
  port slacks differ beyond the check's 1 ps excuse (31 to 508 a session).
- Flat hold inside the slices stays under the 15 ps aim of correction 7
  (`flat_hold_aim`): +4.5 ps in each slice's own sign-off.
- Eight mutants of the release 1.1 RTL survive the mutants check that no
  test at the ports can tell apart from the design (CI on commits bf2fdfc
  and 269b912, `surviving_mutants`). The two that the gates first left (the quota
  taken gate's test enable held high, and a counter high half's reset
  term lost) are killed by the carry-reset case.
- The gatesim check has not been run with the way-choice phase on the
  final netlists or at the top (above); the slice's and the ingress's
  synthesized netlists pass it.
- The SRAMs' hold check keeps the typical view's hold time at both corners:
  `signoff`'s `sdc` check refuses an early check derate under 1.
- Each partition's `ring_rst_n` must stay low for at least two `ring_clk`
  cycles, as the top's reset synchronizer ensures; a one-cycle partition
  ring reset is not verified (run 017).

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
| `make check-tests` | The cell-share and floorplan checks on spoiled copies of the slice's databases, each of which they must fail |
| `make placed-cells` | Placed cells of every level and the block, by class |
| `make scan-flush-final` | Scan flush of all 28 chains through the final netlists |
| `make four-state`, `make latency` | The project's own checks of reset and latency |
| `make power-idle`, `make power-table` | Power of every level on the idle case, and the block's power against release 1.0.1 (`scripts/power/power_table.py`, failing under a 30% cut of clock plus sequential power) |
| `python3 scripts/duty/duty_table.py --rtl rtl --out FILE` | Load duty of every register bank on the sustained workload, the table that chose the gated banks |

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
following table lists them, with CORNER standing for slow, typical and fast,
and MODE for `func` and `shift`.

| View | Top, `build/handoff/murrelet_hmu/` | Each partition, `build/handoff/hmu_ingress/` and `build/handoff/hmu_slice/` |
|---|---|---|
| Layout | `murrelet_hmu.gds`, the partitions' GDS merged in | `LEVEL.gds` |
| Netlist | `murrelet_hmu.v` | `LEVEL.v` |
| Parasitics | `murrelet_hmu_CORNER.spef` | `LEVEL.spef` |
| Constraints | `murrelet_hmu_MODE_CORNER.sdc` | `LEVEL_MODE_CORNER.sdc`: the budgets the partition was built to |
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
