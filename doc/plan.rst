.. ============================================================================
.. plan.rst : Murrelet-HMU specification, floorplan and budgets
.. ============================================================================

=====================
Murrelet-HMU Plan
=====================

1 Design
========

Murrelet-HMU is the per-host page-hotness monitor of a four-headed CXL memory
expander. It sits between the four CXL controllers on the west edge and the
page-migration engine on the east edge. Access records from the four heads
are folded by a recent-page filter, hashed to four count slices and counted
in SRAM tables. At each epoch end every slice halves its counts and streams
its hottest entries, and the top merges the four streams into a report that
the migration engine reads. A register ring on its own clock threads every
partition. The behaviour at the ports and registers is specified in the
Murrelet-HMU Interface.

The design is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C) and signed off at the slow and fast corners. It is split into three
levels, whose names are also those of the Verilog modules and sign-off
configurations. The levels are listed in the following table.

================  ============================  =========================
Level             Instances                     SRAMs
================  ============================  =========================
``hmu_ingress``   ``u_ingress``                 none
``hmu_slice``     ``u_slice0`` to ``u_slice3``  4 ``fakeregfile_128x64``
``murrelet_hmu``  top                           2 ``fakeram_256x64``
================  ============================  =========================

2 Units and pipelines
=====================

2.1 Ingress partition
---------------------

Each head has an input buffer of 8 records, covered by its credits, a
12-entry recent-page filter and four queues, one for each slice. The filter
compares a record against its entries and against the entry that the
previous record is writing, so a record always sees the result of the one
before it. A replaced entry's fold count leaves through a one-entry
register. When that register is still full at the next miss that replaces a
folded entry, the head stalls for one cycle. Each slice has a round-robin
arbiter over its four queues, with an end barrier that sends one end marker
once every head has delivered its own.

The pipeline from a head pin to a slice pin has five stages: input register,
filter compare, filter update and hash, queue, and arbiter output register.

2.2 Count slice
---------------

Way ``w`` of the 256-set table is held in SRAM ``w``. Word ``set[7:1]``
holds two sets, and ``set[0]`` selects the 32-bit half through the write
mask. All four ways are read in parallel. The update pipeline has five
stages: input register, SRAM read, read-data register, update and SRAM
write. The update stage compares tags, forwards, selects the way, adds with
saturation and updates occupancy in one cycle, so back-to-back updates of
one entry retire one per cycle. Forwarding covers every write that the read
of the same set cannot see.

The sweep reads one set per cycle, writes the halved counts back and offers
up to four entries a cycle to the per-host sorted lists. Each list keeps
``LIST_DEPTH/4`` entries and merges up to four new ones a cycle by rank.
After the sweep the lists stream to the top from their own registers while
updates resume.

2.3 Top
-------

The top holds the reset synchronizers, the epoch timer, the four-way merge,
the report writer with its two report banks, the migration reader, the quota
unit and its own ring node. The merge writes each entry to its host region
and, for the first 64, to the global region through a write queue, so the
merge never waits for the reader.

3 Sizes
=======

``LIST_DEPTH`` is the sizing parameter of the slice, accepted from 24 to 40.
The slice synthesized to 24,348 cells at 32, 22,482 at 28 and 20,338 at 24,
so ``LIST_DEPTH`` is 24, six entries per host, the nearest to the estimate of
20,000. The update stage was later reworked for timing (forwarding sources
decided a cycle early, key-order flags carried with the data), which added
about 1,100 cells. The cell counts at synthesis of the released RTL
(run 021) are listed in the following table. Buffers are counted, ties and
SRAMs are not.

================  ==========  =========  =======  =========
Level             Estimate    Cells      Flops    SLVT
================  ==========  =========  =======  =========
``hmu_ingress``   19,000      29,076     5,896    14.4%
``hmu_slice``     20,000      21,463     3,104    9.6%
``murrelet_hmu``  11,000      9,767      1,928    10.0%
All levels        110,000     124,695
================  ==========  =========  =======  =========

The ingress partition is 53% over its estimate. The estimate counted about
3,000 flops, mostly the 1,536 flops of filter keys, but the partition also
holds four credited input buffers of 8 records (1,024 flops of host and
page), 16 update queues of two entries (1,248 flops), the filters' fold
counts and valid bits, and the pipeline registers of five stages for four
heads. The queues were cut from four entries to two, which saved about
8,000 cells at unchanged throughput. No function was cut to reach the
estimate, and the ingress stays under its limit of 38,000 cells.

As placed, the block holds 126,612 cells in run 021, of which 110,436 are
logic, 4,576 clock tree buffers and 11,600 hold and repair buffers, with
taps, fill and decaps left out (``scripts/count_placed.py``).

4 Clocks, resets and modes
==========================

The clocks are listed in the following table.

============  =============  ==============  ====================
Clock         Period (func)  Period (shift)  Source pin
============  =============  ==============  ====================
``clk``       1.0 ns         5.0 ns          north, centre
``ring_clk``  8.0 ns         5.0 ns          south
============  =============  ==============  ====================

The two clocks are asynchronous. Setup uncertainty is 30 ps and hold
uncertainty 10 ps, with 5% derates early and late on cells and nets. The
SRAMs, whose views are typical only, take 0.68 early and 1.56 late at every
corner (Murrelet-HMU Integration, section 9). In
``shift`` mode ``scan_en`` is 1 by case analysis; in ``func`` it is 0.

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each is asserted asynchronously at its pin and synchronized once at
the top. The synchronized reset then passes one register stage in the top
and one at the boundary of every partition, and the top's own logic takes
the same number of stages, so every level leaves reset in the same cycle.
Every other register has a synchronous reset, because no ASAP7 scan flop
has an asynchronous one.

Every path between the two clocks, and from the reset pins, is bounded by a
maximum delay of 1.0 ns without clock latency, with no hold check. The
crossings are the ring nodes' request and acknowledge toggles, through
two-flop synchronizers, the held address and data that those toggles
qualify, and the reset-state flag of each ``clk`` domain.

The layout flow swaps every flop but the top's reset synchronizers for a
scan flop and stitches the scan flops of each level into chains by
placement. Each chain holds the flops of one clock. The last chain of a
level takes its ``ring_clk`` flops, and the others share its ``clk`` flops
evenly. The scan chain report of run 010 gave the ingress three ``clk``
chains of 1,931, 1,931 and 1,932 flops, against 997 to 998 in a slice and
604 at the top, so the ingress alone set the shift time. The ingress
therefore has eight chains, seven on ``clk`` of about 828 flops each and
one on ``ring_clk``, and the top's scan ports grow from 24 to 28. The chains
behind the top's scan pins are listed in the following table, where s is
the index of the slice.

==================  ============  ==========  ============
Top scan pins       Level         Chains      Clock
==================  ============  ==========  ============
0 to 2              top           0 to 2      ``clk``
3                   top           3           ``ring_clk``
4 to 10             ingress       0 to 6      ``clk``
11                  ingress       7           ``ring_clk``
12+4s to 14+4s      slice s       0 to 2      ``clk``
15+4s               slice s       3           ``ring_clk``
==================  ============  ==========  ============

5 Port budgets
==============

5.1 Top ports
-------------

The outside delays of the top ports come from the requirements and count
from the mean clock arrival at the port registers. The port driver is
``BUFx4_ASAP7_75t_L`` and the load 10 fF. The budgets are listed in the
following table.

==================  ============  ==============  =================
Ports               Clock         Outside delay   Inside (setup)
==================  ============  ==============  =================
``head*``           ``clk``       450 ps          520 ps
``mig_*``           ``clk``       550 ps          420 ps
``ring_in_*``       ``ring_clk``  3,200 ps        4,770 ps
``ring_out_*``      ``ring_clk``  3,200 ps        4,770 ps
==================  ============  ==============  =================

The inside share is the period less the outside delay and the 30 ps setup
uncertainty. A head input therefore has 520 ps from its pin to the input
register of the ingress partition, most of it wire across the west edge.

5.2 Partition ports
-------------------

Every signal between partitions is registered on both sides, so a boundary
path is a clock-to-output delay, two short buffer chains and a channel wire.
The period is split as listed in the following table.

=============================  ==========
Part                           Budget
=============================  ==========
Sender, flop to its pin        350 ps
Channel wire at the top        270 ps
Setup uncertainty              30 ps
Receiver, pin to its flop      350 ps
Period                         1,000 ps
=============================  ==========

Each partition therefore sees 650 ps of outside delay on every ``clk``
input and output. The ring ports take the same 65% of 8,000 ps (5,200 ps),
and in ``shift`` mode 65% of 5,000 ps (3,250 ps). The minimum input delay is
-40 ps, which is the sender's 10 ps hold margin less the 45 ps of OCV on the
uncommon clock path between partitions (section 7), repaired by the
receiver. The ingress head ports take the top's 450 ps plus 50 ps for the
top's port buffer and wire. These budgets stand in each partition's
sign-off configuration.

6 Floorplan
===========

The outline is a rectangle. The data flow runs west to east in three
columns: the ingress partition, the 2 by 2 slice array and the top's own
logic with the report SRAMs. Channels between partitions are at most 12 um.
The south row of slices is mirrored (MX), so the pins of every slice, all on
its south edge, face the horizontal channel. In a slice the four SRAMs stand
in two stacks of two, the west stack mirrored (MY) against the west core
edge and the east stack in R0 against the east core edge, so every SRAM pin
edge faces the update logic between them.

The outlines come from the synthesized area at the planned utilization:
54% in a slice and 52% in the ingress partition, counting standard cells and
macros over the core. They are fixed at RTL freeze (section 11) as listed in
the following table, with the utilization that ``scripts/check_floorplan.py``
measures on the floorplan of run 021.

================  ==================  ==================  ==============
Level             Die (um)            Core (um)           Utilization
================  ==================  ==================  ==============
``hmu_slice``     89.424 x 92.880     87.264 x 88.560     54.0%
``hmu_ingress``   48.168 x 196.560    46.008 x 192.240    52.1%
``murrelet_hmu``  286.848 x 200.880   282.528 x 196.560   no target
================  ==================  ==================  ==============

The ingress column is 48 um wide, not the 28 um of the first estimate,
because of the larger flop count of section 3. The slice is about 90 um
square instead of 81 um. The die grows from about 255 by 180 um to 287 by
201 um. The channels between partitions are 10.8 um wide, and 11.0 um
beside the ingress partition (run 021).

7 Clock tree
============

A scripted H-tree carries ``clk`` from the north pin on an M7 trunk down the
vertical channel to the crossing of the channels at the centre of the slice
array. Each slice has its clock pin at the middle of its south edge, so the
arms to the four slice pins run only in channels. The fifth tap, the ingress
clock pin on its east edge at the height of the horizontal channel, is
reached by its own branch from the root, sized to match the slice taps. A
sixth branch feeds the top's own tree. The tree wires use a double-width,
double-spacing rule on M6 and M7.

The insertion budget at the slow corner is derived in the following table.

=====================================  =========
Part                                   Delay
=====================================  =========
Port driver ``BUFx4_ASAP7_75t_L``      25 ps
Pin to tap (trunk, root, arm)          150 ps
Tap to any flop or SRAM clock pin      300 ps
Sum                                    475 ps
With the 5% late derate                499 ps
Cap                                    600 ps
=====================================  =========

The 100 ps left under the cap absorbs the spread of the ingress branch and
the top's own tree. Tap arrivals must lie within 20 ps of each other and
skew within 100 ps.

Each partition's own tree is built by the tree builder for least delay from
SLVT buffers, with the SRAM clock pins held off it. The SRAMs then get a
branch of their own from the clock pin: a ``BUFx16f`` at the pin, and a
``BUFx24`` for each SRAM, 4 um into the logic from its pin edge, since an
SRAM's two clock pins load 50 fF. The SRAM clock pins are to come about
60 ps ahead of the register leaves, which meets their 50 ps hold time on
the inputs and gives the read path time for its long clock-to-output.
Because the SRAMs stand at the core's edges, far from the clock pin, the
branch alone comes only about 5 ps ahead of a least-delay register tree.
The register tree is therefore moved back behind delay buffers at its root
until the lead is reached: in the slice two ``BUFx4`` take the mean flop
arrival from 138 to 181 ps, and the SRAMs come 66 ps ahead (run 008,
slow corner, estimated after placement). The ingress has no SRAM and is
delayed at its root to the slice's mean (185 ps).

At the top, ``flow/murrelet_hmu/htree.tcl`` builds the tree of this
section. The ingress tap is sized by a sweep from ``BUFx4`` to ``BUFx24``
to the mean arrival of the slice taps. The branch to the top's own tree is
delayed until the top's flops arrive with the partitions' flops, at the
tap arrival plus the slice's depth from its clock pin to its flops; the
delay stands behind the branch buffer, at the root of the east column's
tree, so that the two report SRAMs, which hang on the branch buffer's net,
keep their lead (an estimated 63.8 and 78.6 ps at the slow corner,
run 021). The top's registers in the channels, at the partitions' pins, get
a branch of their own from the arms at their centroid, delayed to the east
column's tree, so that the top's port registers lie within 7.2 ps of their
mean (run 021).

``ring_clk`` has a tree of its own, built by the same script from the same
``BUFx16f`` stages. A trunk from the south pin, buffered at its middle,
reaches a root in the horizontal channel 1.8 um east of the ``clk`` root,
because the ring pins of the slices stand 1.8 um east of their clock pins.
The root feeds a west and an east node, 86 um away on either side. Each
node feeds two stages 36 um away: the west node an arm at the west slices'
pins and a tap at the ingress pin, the east node an arm at the east slices'
pins and a tap for the top's own ring registers. Every partition pin is
thus three equal stages from the root, with wires of one length at each
stage. The ingress tap, which drives one pin where an arm drives two, is
sized to the slices' mean arrival. The top's tap drives a branch buffer at
the ring registers' centroid, whose net alone goes to the tree builder,
and delay buffers behind the tap bring the top's ring registers to the
partitions' ring registers, by the ring depth that the slice's build
records. ``ring_clk`` is held to the figures of ``clk``.

The trunk and arm nets of both trees, and every other clock net of the
top that drives no register, are routed on M6 and M7 only. The flat tree
report measures each tree across all levels and lists the wire of each
trunk and arm net by layer (section 9).

8 Power
=======

Every level has M1 and M2 rails. The partitions add M5 straps over the SRAMs
and logic and bring their supply pins out on M5. The top adds M6 and M7
straps at a narrow pitch to reach the partitions' M5 pins, and wide M8 and
M9 straps.

The static drop limit of 2% per rail is shared as 0.5% inside a partition
and 1.5% at the top, because the drops add. At the typical corner (0.70 V)
that is 3.5 mV in a partition and 10.5 mV at the top. Each
``fakeregfile_128x64`` is taken at 3 mW and each ``fakeram_256x64`` at 4 mW,
so the SRAMs alone draw 56 mW.

The top is fed at bump points on the M9 straps, placed by
``scripts/bump_sources.py`` from the final database. The sum of the levels'
power at the typical corner is an estimated 210.4 mW in the sign-off of
run 021 (each slice 43.81 mW, the ingress 16.34 mW, the top's own logic and
report SRAMs 18.8 mW), so each rail carries about 300 mA, and each slice
draws 62.6 mA a rail.

The drop analysis joins each hardened partition to the grid at one row: its
supply terminal is tied to one point on each of its M5 supply pins, on the
row through the partition's centre (run 011). The top's grid is therefore
designed to bring current onto that row with little loss, as well as to
spread it over the top's own logic. The layers are derived in the following
table.

=====  =========  =========  ========================================================
Layer  Width      Pitch      Reason
=====  =========  =========  ========================================================
M5     0.12 um    5.4 um     the top's own logic, as in the partitions
M6     0.288 um   5.76 um    the partition centre rows lie 51.84 um apart, nine
                             pitches, so one VSS and VDD pair straddles every
                             centre row, 0.19 um from each rail's point
M7     0.544 um   2.7 um     the widest M7 of the kit; the current of a slice's
                             row is collected within 1.35 um of each pin
M8     2.0 um     6.0 um     the widest M8, at the 1 um spacing that wide wires need
M9     2.0 um     6.0 um     as M8, under the bumps
=====  =========  =========  ========================================================

The M6 straps take 12% of the M6 tracks and the M7 straps 45% of the M7
tracks over the whole die. The top routes 1.4 mm of its signals on M7
(run 021), and the H-tree trunk runs on M7 in the vertical channel, which
keeps 1.48 um between strap pairs.

The bumps stand on a 24 um square array, on every fourth M9 pair, with VDD
and VSS alternating in a checkerboard: 48 bumps a rail on the 287 by 201 um
die, about 6.3 mA a bump. A bump's pad is 16 um across; M9 is thin in this
kit (0.4 ohm a square), so the pad's footprint is given to the analysis as
points every 2 um along the strap under it, not as one point.

On a copy of the run-010 database with this grid, the drop at the worst
partition's row is 7.9 mV (VDD) and 8.1 mV (VSS), 1.16%, of which 2.2 mV
lies in the M5-to-M6 vias and 0.7 to 0.9 mV along the M5 pins (run 011).
The rebuilt top read 7.69 mV (1.10%) on VDD at the centre of
``u_slice3`` (run 012), but 34.2 mV on VSS in the row just outside the
slices' halos on the channel side. The halo's edge lies on that row's VSS
rail, and ``pdngen`` stops the M5 straps one M5 spacing short of the halo,
so the rail met no via along the slice, up to 90 um. Release 1.0 and the
first 1.0.1 build (run 019) cut that row beside every slice and report
SRAM (7,444 sites, 1.1% of the top's rows). The partition grid now takes a halo one row short on the north
and south edges (0.81 um), so the straps reach over the rail and drop a via
stack onto it at each strap (66 stacks), and the rows are no longer cut.
The SRAMs' rows never lacked vias, since the top's M5 straps run over the
SRAMs. In the release build, with the rows restored, the worst static drop
is 8.03 mV (1.15%) on VSS at the centre of ``u_slice1`` and 7.70 mV (1.10%)
on VDD at the centre of ``u_slice3``, both estimates (run 021), as with the
rows cut (8.02 and 7.69 mV, run 016). On a top rebuilt with the rows
restored, the worst cell in the restored rows reads 1.84 mV on VSS, against
33.85 mV with the earlier grid on the same placement (run 020).

9 Flow
======

Synthesis runs in OpenROAD-flow-scripts at the slow corner. Every later
stage is the project's own Tcl: floorplan with macro and pin placement, tap
cells, power grid, scan flop swap, placement, clock tree, global and
detailed routing, an ECO stage on the routed database (port buffers, hold
buffers and buffer sizing for slew, with the hold analysis on extracted
parasitics in a session of its own), fill, and hand-off views. Partitions
are built first, their abstracts are written from the routed database with
its parasitics, one corner to a session, and the top is built on them.

Flat timing (``scripts/flat_timing.tcl``) reads every level's final
netlist and extracted parasitics, each partition's SPEF under the path of
each copy, and joins the nets that cross a partition pin into one network.
The clock tree report (``scripts/clock_tree_report.tcl``) takes from the
same session the tap arrivals, the insertion delay from the ``clk`` pin to
every flop and SRAM clock pin across all levels, and the skew, at each
corner.

10 Verification
===============

One self-checking testbench tests every level where it stands, in at most
twelve runs. Its sustained workload offers a record on every head in every
cycle that holds a credit, with unique pages spread evenly over the slices,
at 4,096-cycle epochs. The ideal figure is 3,750 records per 1,000 cycles,
because each slice retires one update per cycle less 256 sweep cycles per
epoch, and the goal is 98% of it (3,675).

11 RTL freeze
=============

The RTL is frozen at commit 951a7e2, the last commit that changed ``rtl/``.
The first routed pass (run 007) called for no RTL change: its faults were
in the flow and the sign-off configuration. At the freeze the testbench
covers 99.5% of the slice's lines (562 of 565) and 98.7% of its branches
(221 of 224), as measured by the coverage check of the slice's sign-off run
in run 007; the lines left are three of the ring node's error branches.
Coverage and the mutants run in CI from the freeze on. The outlines of
section 6 are fixed with it. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in ``runs/``.

One change followed, at commit 71ba06f: the scan chain report of run 010
called for more ingress chains (section 4), so the ingress's scan ports
grew from four to eight and the top's from 24 to 28. Only the port lists
and their connections changed, with the scan outputs still tied low in
the RTL (run 013).
