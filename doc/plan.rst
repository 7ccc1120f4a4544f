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
about 1,100 cells. The cell counts at synthesis of release 1.0.1's RTL
(run 021), before the clock gates of section 4.2, are listed in the
following table. Buffers are counted, ties and SRAMs are not.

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

As placed, release 1.0.1's block holds 126,612 cells (run 021), of which
110,436 are logic, 4,576 clock tree buffers and 11,600 hold and repair
buffers, with taps, fill and decaps left out (``scripts/count_placed.py``).
The report counts the clock gates of release 1.1 as logic and gives their
number for each level.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The clocks are listed in the following table.

============  =============  ==============  ====================
Clock         Period (func)  Period (shift)  Source pin
============  =============  ==============  ====================
``clk``       1.0 ns         5.0 ns          north, centre
``ring_clk``  8.0 ns         5.0 ns          south
============  =============  ==============  ====================

In functional mode the two clocks are asynchronous. In shift and capture
the tester drives both from one tester clock, in phase at their pins
(Murrelet-HMU Interface, section 2.4), and the shift constraints make them
synchronous. Setup uncertainty is 30 ps and hold uncertainty 10 ps, with 5%
derates early and late on cells and nets. The SRAMs, whose views are
typical only, take 0.67 early and 1.56 late at every corner, on their
delays and on their setup and hold checks (Murrelet-HMU Integration,
section 9). The top's constraints set a maximum transition of 320 ps on
the whole design, because the partitions' timing views carry no slew limit
on their inputs. In ``shift`` mode ``scan_en`` is 1 by case analysis, and in
``func`` it is 0.

Every path between the registers of the two clocks, and from the reset
pins, is bounded by a maximum delay of 1.0 ns without clock latency, with
no hold check, in both modes. The crossings are the ring nodes' request and
acknowledge toggles, through two-flop synchronizers, the held address and
data that those toggles qualify, and the reset-state flag of each ``clk``
domain. In shift the bounds name the registers and leave the ports out, so
that ``scan_en`` is timed against the edges of both clocks.

4.2 Clock gates
---------------

Register banks that load on few cycles are clocked through a clock gate.
``rtl/hmu_clock_gate.v`` wraps the kit's integrated clock gate
``ICGx2_ASAP7_75t_L`` and is the only module that names a kit cell. Its
ports are listed in the following table.

===============  ========  ==============================================
Port             Kit pin   Function
===============  ========  ==============================================
``clk``          ``CLK``   Clock ahead of the gate
``enable``       ``ENA``   Opens the gate, latched while ``clk`` is
                           low
``test_enable``  ``SE``    ``scan_en`` at every level
``gated_clk``    ``GCLK``  Clock of the bank's flops
===============  ========  ==============================================

Because the test enable is ``scan_en``, every gate is open in shift. The
banks are chosen from the duty table of release 1.0.1
(``runs/duty_table.txt``, generated by ``scripts/duty/duty_table.py``),
which ranks each bank by its flop count times the share of clock edges on
which it does not load, on the sustained workload. No enable comes from an
input port. The gates and the flops behind them are listed by level in the
following table.

================  =====  ===================  ======
Level             Gates  Flops behind a gate  Flops
================  =====  ===================  ======
``hmu_slice``     26     1,721                3,105
``hmu_ingress``   136    4,576                5,896
``murrelet_hmu``  15     1,305                1,928
Block             255    12,765               20,244
================  =====  ===================  ======

Where a gate's enable is exactly the bank's load condition, the bank's
feedback multiplexer is removed. A coarse gate opens on a wider condition,
and its bank keeps its multiplexer. The banks are listed in the following
table.

================  ======================================  =====  ================================
Level             Bank                                    Gates  Gate
================  ======================================  =====  ================================
``hmu_slice``     Sorted list keys and moves              4      Coarse, on an insert, a pop or
                                                                 reset
``hmu_slice``     Sorted list rank bits                   4      Coarse, on an offer, one cycle
                                                                 ahead
``hmu_slice``     Sorted list tags and sets               4      Coarse, on a registered copy of
                                                                 the key load
``hmu_slice``     Queue entries                           8      Exact
``hmu_slice``     Counters ``UPDATES``, ``DROP_DECAY``    3      Exact
                  and ``DROP_NOWAY``
``hmu_slice``     List stream data                        1      Exact
``hmu_slice``     Quota                                   1      Exact
``hmu_slice``     Epoch demand                            1      Exact
``hmu_ingress``   Head buffer slots                       32     Exact
``hmu_ingress``   Queue slots                             32     Exact
``hmu_ingress``   Filter key slots                        48     Exact
``hmu_ingress``   Filter count groups                     12     Coarse
``hmu_ingress``   Filter victims                          4      Coarse
``hmu_ingress``   Counter high halves                     8      Exact
``murrelet_hmu``  Merge lists                             4      Coarse, on ``in_valid``
``murrelet_hmu``  Merge entry                             1      Exact
``murrelet_hmu``  Quota taken, pair, total and quota      4      Exact
                  data
``murrelet_hmu``  Reader buffer places                    3      Exact
``murrelet_hmu``  Migration data                          1      Coarse, on a registered
                                                                 not-empty flag
``murrelet_hmu``  Report writer data                      1      Exact
``murrelet_hmu``  Settings registers                      1      Exact
================  ======================================  =====  ================================

The coarse gates are explained below. A sorted list's slots keep their hold
terms, because a slot stays while others move. The rank bits are read only
with their offers, so they load in the cycle before an offer, and they
reload a compare against the new offers even while the keys hold, so the key
gate does not serve them. Tag and set load only in the cycle after a key
load, because the moves keep their last pattern. The filter's count groups
and victims keep their multiplexers, because their exact loads wait on the
queue-full stall. The merge lists take one gate for their four entries,
because a gate for each entry would cost more than the list traffic saves.
The migration data register's load waits on the ``mig_ready`` input, so its
gate opens on a registered flag that the reader buffer is not empty.

4.3 Resets
----------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each is asserted asynchronously at its pin and synchronized once at
the top. The synchronized reset then passes one register stage in the top
and one at the boundary of every partition, and the top's own logic takes
the same number of stages, so every level leaves reset in the same cycle.
Every other register has a synchronous reset, because no ASAP7 scan flop
has an asynchronous one.

4.4 Scan
--------

The layout flow swaps every flop but the top's reset synchronizers for a
scan flop and stitches the scan flops of each level into chains by
placement. Each chain holds the flops of one clock, and a flop behind a
clock gate counts as a flop of the clock ahead of its gate, so a chain runs
through banks behind different gates. The last chain of a level takes its
``ring_clk`` flops, and the others share its ``clk`` flops evenly. The scan
chain report of run 010 gave the ingress three ``clk`` chains of 1,931,
1,931 and 1,932 flops, against 997 to 998 in a slice and 604 at the top, so
the ingress alone set the shift time. The ingress therefore has eight
chains, seven on ``clk`` of about 828 flops each and one on ``ring_clk``,
and the top's scan ports grow from 24 to 28. The chains behind the top's
scan pins are listed in the following table, where s is the index of the
slice.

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

``scan_en`` reaches the scan flops of both clocks and the test enables of
the clock gates. Its tree is built by placement and must reach every one of
them within 1,000 ps of the port at the slow corner, of which the top's
share, from the port to each partition's pin, and each partition's share,
from its pin to its own loads, are at most 500 ps each (Murrelet-HMU
Interface, section 2.4). The ``scan_en`` report judges those loads and
fails on any other load of the net and on a share over its limit.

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
-40 ps, which is the sender's 5 ps hold margin (section 9) less the 45 ps
of OCV on the uncommon clock path between partitions (section 7), repaired
by the receiver. The ingress head ports take the top's 450 ps plus 50 ps
for the top's port buffer and wire. These budgets stand in each
partition's sign-off configuration.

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

The outlines were sized at RTL freeze (section 11) from the synthesized
area at the planned utilization: 54% in a slice and 52% in the ingress
partition, counting standard cells and macros over the core. Since then
they are constants of each level's floorplan, not figures of the netlist,
so the pins and bumps that chip integration plans on stay where they are,
and ``scripts/check_floorplan.py`` fails a floorplan whose die or core
differs from them. The utilization is what the present netlist gives in the
frozen core: the check reports it and does not judge it. The following
table lists the outlines, with the utilization of release 1.1's netlists,
which fill the partitions less than the planned figures (floorplans of run
026; at the top the partitions count as macros).

================  ==================  ==================  ==============
Level             Die (um)            Core (um)           Utilization
================  ==================  ==================  ==============
``hmu_slice``     89.424 x 92.880     87.264 x 88.560     53.1%
``hmu_ingress``   48.168 x 196.560    46.008 x 192.240    43.1%
``murrelet_hmu``  286.848 x 200.880   282.528 x 196.560   81.9%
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
reached by its own branch from the root, sized to match the slice taps.
Three more branches from the arms feed the top's own tree, the top's
registers in the channels and the top's clock gates. The tree wires use a
double-width, double-spacing rule on M6 and M7.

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

The partitions' tree builder is given no list of clock nets, so it finds
the clock gates of section 4.2 itself. It puts the gates on a tree of their
own and balances the subtrees behind them against the free registers.

At the top, ``flow/murrelet_hmu/htree.tcl`` builds the tree of this
section. The ingress tap is sized by a sweep from ``BUFx4`` to ``BUFx24``
to the mean arrival of the slice taps. The branch to the top's own tree is
delayed until the top's flops arrive with the partitions' flops, at the
tap arrival plus the slice's depth from its clock pin to its flops; the
delay stands behind the branch buffer, at the root of the east column's
tree, so that the two report SRAMs, which hang on the branch buffer's net,
keep their lead (an estimated 63.8 and 78.6 ps at the slow corner in
release 1.0.1, run 021). The top's registers in the channels, at the
partitions' pins, get a branch of their own from the arms at their
centroid, delayed to the east column's tree. In release 1.0.1 this put the
top's port registers within 7.2 ps of their mean (run 021).

The top's clock gates hang on a branch of their own from the arms
(``clk_htree_gates``), at the gates' centroid, behind a delay chain that
brings their registers to the mean arrival of the east column's registers.
Hung at the leaf level of the east column's tree, the gates would put
their banks behind the free registers, because each gate and the tree
behind it add a stage. The top's tree builder is given
the nets to build by name, which keeps it off the H-tree, and a net behind
a gate gets a tree only if it is listed. Every gated net is therefore
listed, renamed ``clk_gated_N`` first, because the builder's lookup misses
their escaped names. A port register that still arrives far from the port
registers' mean is moved to a nearby leaf (Murrelet-HMU Integration,
section 4.2), but a port register behind a gate is never moved, because
its branch carries its enable.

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
sized to the slices' mean arrival. The top's tap drives leaf buffers of
the script's own, one at the centre of each cluster of the top's ring
registers, and delay buffers behind the tap bring the top's ring registers
to the partitions' ring registers, by the ring depth that the slice's build
records. ``ring_clk`` is held to the figures of ``clk``.

The ring exit registers and the top node's output register face the
ingress and the south-west slice, and the placer put them west of the
root, on leaves up to 234 um of wire from the top's ring tap, where they
set the ``ring_clk`` skew of release 1.0.1 (runs 021 and 022). The tree
stage therefore moves them beside the tap. Their paths run at 8 ns with
nanoseconds of slack, so their longer data nets cost no timing.

The trunk and arm nets of both trees, and every other clock net of the
top that drives no register, are routed on M6 and M7 only. The flat tree
report measures each tree across all levels (section 9). The trunk-layer
check (``scripts/clock_trunk_layers.py``) judges every net that the flow
builds by hand between a clock pin and the leaf buffers, ``ring_top``
included. A net over 20 um must keep 80% of its wire on M6 and M7. A
shorter net is listed without a verdict, and one that drives partition
clock pins only, such as the legs from an arm to its two slices, is listed
as a landing.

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
release 1.0.1 (run 021, each slice 43.81 mW, the ingress 16.34 mW, the
top's own logic and report SRAMs 18.8 mW), so each rail carries about
300 mA, and each slice draws 62.6 mA a rail.

The clock gates of section 4.2 are meant to cut the power of the clock
network and the flops. The power table that ``make signoff`` runs
(``scripts/power/power_table.py``) sums the clock network and sequential
power of the block as placed, on the sustained workload at the typical
corner, and fails unless the sum lies at least 30% below that of release
1.0.1 (``runs/021_power.json``), which is 55.5 mW (run 021). The idle case
(``test=idle``) is reported beside it against release 1.0.1's power on the
same case (``runs/021_power_idle.json``), with no target.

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
lies in the M5-to-M6 vias and 0.7 to 0.9 mV along the M5 pins (run 011). The
rebuilt top read 7.69 mV (1.10%) on VDD at the centre of ``u_slice3`` (run
012), but 34.2 mV on VSS in the row just outside the slices' halos on the
channel side. The halo's edge lies on that row's VSS rail, and ``pdngen``
stops the M5 straps one M5 spacing short of the halo, so the rail met no via
along the slice, up to 90 um. Release 1.0 and the first 1.0.1 build (run
019) cut that row beside every slice and report SRAM (7,444 sites, 1.1% of
the top's rows). The partition grid now takes a halo one row short on the
north and south edges (0.81 um), so the straps reach over the rail and drop
a via stack onto it at each strap (66 stacks), and the rows are no longer
cut. The SRAMs' rows never lacked vias, since the top's M5 straps run over
the SRAMs. In the build of release 1.0.1, with the rows restored, the worst
static drop is 8.03 mV (1.15%) on VSS at the centre of ``u_slice1`` and 7.70
mV (1.10%) on VDD at the centre of ``u_slice3``, both estimates (run 021),
as with the rows cut (8.02 and 7.69 mV, run 016). On a top rebuilt with the
rows restored, the worst cell in the restored rows reads 1.84 mV on VSS,
against 33.85 mV with the earlier grid on the same placement (run 020).

9 Flow
======

Synthesis runs in OpenROAD-flow-scripts at the slow corner. Every later
stage is the project's own Tcl: floorplan with macro and pin placement, tap
cells, power grid, scan flop swap, placement, clock tree, global and
detailed routing, an ECO stage on the routed database, fill, and hand-off
views. Partitions are built first, their abstracts are written from the
routed database with its parasitics, one corner to a session, and the top
is built on them.

At the top, placement puts repeaters on every net from a partition pin to
an output port more than 100 um away, spaced evenly so that no span
exceeds 100 um, ahead of repair and routing. These are the ``scan_out``
nets of ``u_slice0``, ``u_slice1`` and ``u_slice3``.

Hold is repaired at the clock tree and global routing stages in two
passes. The first takes every endpoint to 5 ps. The second takes the paths
inside the level to 25 ps, with the scan flops' SI checks and the paths to
and from the ports set aside. Flat timing reads hold inside a partition 4
to 6 ps worse than the partition alone, and its target there is 15 ps. A
flat 25 ps on every endpoint ran out of buffers, because the chains' hops
between banks behind different clock gates made thousands of SI endpoints
short.

The ECO stage runs in passes. Each pass judges the routed database on
extracted parasitics in a session of its own, for slew, load, setup and
hold at both corners, then puts in port buffers, hold buffers on endpoints
under 5 ps, larger, cloned or repeated drivers for slew, and the next size
of each buffer and inverter (hold buffers aside) on a path that fails
setup, and routes the changed nets again. The next pass judges the result.
A pass is clean when the worst slew is within 320 ps, no load is over its
limit and setup and hold are met, and the stage fails after four passes
that are not clean.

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

The bench's idle case configures the block as the workload does and then
sends no records for 10,000 cycles. The assertions (``make assertions``)
bind a checker to each of the 255 clock gates and to each gated bank. A
gate's gated clock must pulse once in exactly the cycles whose edge found
the gate open, and only while ``clk`` is high. A bank must never need a
load while its gate is closed.

11 RTL freeze
=============

The RTL was frozen at commit 951a7e2. The first routed pass (run 007) called
for no RTL change: its faults were in the flow and the sign-off
configuration. At the freeze the testbench covers 99.5% of the slice's lines
(562 of 565) and 98.7% of its branches (221 of 224), as measured by the
coverage check of the slice's sign-off run in run 007; the lines left are
three of the ring node's error branches. Coverage and the mutants run in CI
from the freeze on. The outlines of section 6 are fixed with it. A later RTL
change needs a reason from a report, a review or a failing test, and is
recorded in ``runs/``.

One change followed, at commit 71ba06f: the scan chain report of run 010
called for more ingress chains (section 4), so the ingress's scan ports
grew from four to eight and the top's from 24 to 28. Only the port lists
and their connections changed, with the scan outputs still tied low in
the RTL (run 013).

Release 1.1 changes the RTL again, on the duty table of release 1.0.1
(``runs/duty_table.txt``). It adds the clock gate wrapper and the gates of
section 4.2 to the three levels, and removes the feedback multiplexers that
the exact gates make redundant. The ports and the outlines stay as they
were (section 6), and the unchanged testbench passes on the gated RTL.
Release 1.1 also answers a write to ``ID`` with the ID and status 2
(Murrelet-HMU Interface, section 7.1); the project's own case
``carryreset`` opens with writes to ``ID`` at nodes 0, 1 and each slice
(``tests/cases/gen_idwrite.py``). After the release the same case closes
with a way-choice phase that sets every way of a full set of slice 1
against every other, with all four ways eligible (Murrelet-HMU Interface,
section 4.3; ``tests/cases/gen_waychoice.py``).
