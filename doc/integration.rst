.. ============================================================================
.. integration.rst : Murrelet-HMU datasheet for the chip's integration
.. ============================================================================

==========================
Murrelet-HMU Integration
==========================

Murrelet-HMU is the per-host page-hotness monitor of a four-headed CXL memory
expander. It takes access records from four CXL heads on its west edge,
counts them in SRAM tables spread over four slices, and once per epoch
streams a report of the hottest pages to the page-migration engine on its
east edge. It is delivered to the chip as one hard block, ``murrelet_hmu``,
built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) on a single
supply. The block holds the ingress partition ``hmu_ingress``, four count
slices ``hmu_slice`` and the top logic. The behaviour at the ports is
specified in the Murrelet-HMU Interface and the construction in the
Murrelet-HMU Plan.

This datasheet belongs to release 1.1, which adds clock gates to register
banks at every level (Murrelet-HMU Plan, section 4.2) and takes in
corrections to the clock trees, hold repair, the ECO stage and the
checks. The measured figures are those of release 1.0.1, which was signed
off at every level in its release run (run 021), built from a clean
checkout. The results of the sign-off of each level in that run are listed
in the following table. Slack is the worst over both modes and the slow, typical
and fast corners, and the power of the top counts all levels. Power and
drop are estimates (section 9).

================  ============  ===========  ==========  ============  ==========
Level             Verdict       Setup slack  Hold slack  Worst static  Power (mW)
                                (ps)         (ps)        drop
================  ============  ===========  ==========  ============  ==========
``hmu_slice``     SIGNOFF PASS  +22.1        +5.9        0.42%         43.81
``hmu_ingress``   SIGNOFF PASS  +35.0        +7.6        0.31%         16.34
``murrelet_hmu``  SIGNOFF PASS  +28.4        +6.9        1.15% (VSS)   210.4
================  ============  ===========  ==========  ============  ==========

Measured figures name the run of the Murrelet-HMU Runs table that produced
them. They come from the release run of release 1.0.1 unless they record an
earlier state of the design, and describe the block before its clock
gates.

1 Outline and pins
==================

1.1 Outline
-----------

The block is a rectangle of 286.848 by 200.880 um (57,622 um2). The core is
282.528 by 196.560 um and leaves a margin of 2.16 um on each side. The
outline is fixed at RTL freeze (Murrelet-HMU Plan, section 6). The data flow
runs west to east in three columns: the ingress partition at full height, the
2 by 2 slice array, and the top logic with the two report SRAMs. Channels
between partitions are 10.8 um wide, and 11.0 um beside the ingress
partition. The macros in the final database of run 021 are listed in the
following table, with the lower-left corner of each placed outline.

===================  ==================  ==================  ======  ==================
Instance             Cell                Corner (um)         Orient  Size (um)
===================  ==================  ==================  ======  ==================
``u_ingress``        ``hmu_ingress``     2.160, 2.160        R0      48.168 x 196.560
``u_slice0``         ``hmu_slice``       61.344, 105.840     R0      89.424 x 92.880
``u_slice1``         ``hmu_slice``       161.568, 105.840    R0      89.424 x 92.880
``u_slice2``         ``hmu_slice``       61.344, 2.160       MX      89.424 x 92.880
``u_slice3``         ``hmu_slice``       161.568, 2.160      MX      89.424 x 92.880
``u_bank0.u_macro``  ``fakeram_256x64``  267.968, 156.720    R0      16.720 x 42.000
``u_bank1.u_macro``  ``fakeram_256x64``  267.968, 2.160      R0      16.720 x 42.000
===================  ==================  ==================  ======  ==================

1.2 Pins
--------

Signal pins stand on the die edge. Each is 0.024 um wide and 0.2 um deep, on
M4 at the west and east edges and on M5 at the north and south edges. The
pins are listed by interface in the following table, with their span along
the edge in the final database of run 021.

================  ==============================  =====  =====  =====  ========================
Interface         Ports                           Pins   Edge   Layer  Span (um)
================  ==============================  =====  =====  =====  ========================
Head 0            ``head0_*``                     51     west   M4     y 154.476 to 193.788
Head 1            ``head1_*``                     51     west   M4     y 105.372 to 144.684
Head 2            ``head2_*``                     51     west   M4     y 56.220 to 95.532
Head 3            ``head3_*``                     51     west   M4     y 7.068 to 46.380
Migration         ``mig_*``                       68     east   M4     y 80.460 to 120.444
Clock and reset   ``clk``, ``rst_n``              2      north  M5     x 156.156 and 157.164
Scan inputs       ``scan_en``, ``scan_in[27:0]``  29     north  M5     x 126.156 to 153.180
Scan outputs      ``scan_out[27:0]``              28     north  M5     x 159.180 to 186.156
Register ring     ``ring_*``                      20     south  M5     x 252.012 to 266.988
Supply            ``VDD``, ``VSS``                --     --     M8/M9  section 3
================  ==============================  =====  =====  =====  ========================

A head's pins run from south to north as ``headN_active``, ``headN_credit``,
``headN_rec[0]`` to ``headN_rec[47]`` and ``headN_valid``, about 0.8 um
apart. They stand at the height of the ingress partition's head pins, so
each head wire inside the block is one straight M4 run. The migration pins
run from south to north as ``mig_active``, ``mig_data[0]`` to
``mig_data[63]``, ``mig_last``, ``mig_ready`` and ``mig_valid``, about
0.6 um apart, between the two report SRAMs. The north pins run from west
to east as ``scan_en``, ``scan_in[0]`` to ``scan_in[27]``, ``clk``, ``rst_n``
and ``scan_out[0]`` to ``scan_out[27]``. The scan inputs stand about 0.96 um
apart and the scan outputs about 1.0 um apart. The ``clk`` pin stands over
the vertical channel between the slice columns, where the clock trunk
starts. The ring pins run from west to east as ``ring_clk``,
``ring_in_data[0]`` to ``ring_in_data[7]``, ``ring_in_valid``,
``ring_out_data[0]`` to ``ring_out_data[7]``, ``ring_out_valid`` and
``ring_rst_n``, about 0.8 um apart.

The database of run 021 has all 351 signal pins of the table, with 28 scan
pairs. The exact positions are those of the abstract (section 8).

2 Layers
========

The block occupies all metal layers from M1 to M9 over its whole outline.
The top routes signals on M2 to M7 and its clock trees on M4 to M7. The
partitions route signals on M2 to M5 and clocks on M4 and M5. The use of
each layer, with the supply grid as built in run 021, is listed in the
following table. Strap pitches are those of a VDD and VSS pair.

=====  ===================================  ==========================================
Layer  Signals                              Supply
=====  ===================================  ==========================================
M1     none                                 Rails of 0.018 um along the cell rows,
                                            0.54 um pitch
M2     Top and partitions                   Rails as on M1
M3     Top and partitions                   None
M4     Top and partitions, west and east    SRAM supply pins
       pins
M5     Top and partitions, north and south  Vertical straps of 0.12 um, 5.4 um pitch,
       pins                                 at the top and in each partition, and the
                                            partitions' supply pins
M6     Top                                  Horizontal straps of 0.288 um, 5.76 um
                                            pitch, dropped onto the partitions' M5 pins
M7     Top, including the ``clk`` trunk     Vertical straps of 0.544 um, 2.7 um pitch
M8     none                                 Horizontal straps of 2.0 um, 6.0 um pitch,
                                            1 um apart within a pair, 32 a rail
M9     none                                 Vertical straps of 2.0 um, 6.0 um pitch,
                                            1 um apart within a pair, 46 for VDD and
                                            47 for VSS, the block's supply pins
=====  ===================================  ==========================================

The drop analysis joins each partition to the top's grid on the row through
the partition's centre. The partition centres lie 51.84 um apart, nine M6
pitches, so one M6 pair straddles the centre row of every partition, 0.19 um
from each of its two straps (Murrelet-HMU Plan, section 8).

In run 021 no signal wire of the top lies above M7 (1.4 mm of wire on M7,
none on M8 and M9). Nothing is left to the chip over the block. M1 to M7 are
blocked in the abstract. M8 and M9 carry the block's supply straps, and the
chip's bumps land on the M9 straps (section 3), so the chip must not route
on M8 or M9 over the outline either. Note that the top abstract gives the M8
and M9 straps as supply pins and has no blockage on those two layers, so the
chip's flow must add a routing blockage on M8 and M9 over the outline.

3 Supplies
==========

3.1 Rails and bumps
-------------------

The block has one supply domain, ``VDD`` at 0.70 V at the typical corner and
``VSS``. The SRAMs are on the same rails. Setup is signed off at 0.63 V
(slow corner). The grid of section 2 is fed only through its M9 straps. The
figures of this section come from the sign-off of each level in release
1.0.1 (run 021). They rest on estimated SRAM power (section 9), so the
power, current and drop are estimates.

The bump points are placed by ``scripts/bump_sources.py`` from the final
database. Bumps stand on every fourth M9 strap pair, in twelve columns
24 um apart and eight rows 24 um apart, with ``VDD`` and ``VSS`` alternating
as in a checkerboard. Each rail therefore has a bump in every column, 48 um
apart in y, and its bumps are offset by 24 um in y from one column to the
next. A bump's pad is 16 um across. The drop analysis takes it as contact
along 16 um of its rail's M9 strap, at points 2 um apart. The bump centres
are listed in the following table.

=====  ============================================  ========================  =====
Rail   M9 strap x (um)                               Bump centres y (um)       Bumps
=====  ============================================  ========================  =====
VDD    10.16, 58.16, 106.16, 154.16, 202.16, 250.16  10, 58, 106, 154          24
VDD    34.16, 82.16, 130.16, 178.16, 226.16, 274.16  34, 82, 130, 178          24
VSS    7.16, 55.16, 103.16, 151.16, 199.16, 247.16   34, 82, 130, 178          24
VSS    31.16, 79.16, 127.16, 175.16, 223.16, 271.16  10, 58, 106, 154          24
=====  ============================================  ========================  =====

3.2 Current and drop
--------------------

Power is that of the sign-off run of each level on the sustained workload
(``test=workload``) in functional mode at the typical corner. The current
of each level is listed in the following table.

================================  ==========  ============  =====================
Level                             Power (mW)  Current (mA)  Run
================================  ==========  ============  =====================
Each ``hmu_slice`` (four)         43.81       62.6          021, slice sign-off
``hmu_ingress``                   16.34       23.3          021, ingress sign-off
Top logic and report SRAMs        18.8        26.9          021, top sign-off
All levels                        210.4       300.6         021, top sign-off
================================  ==========  ============  =====================

The supply figures of the committed grid are listed in the following table.
The drop is static and counts from ideal supplies at the bump points, so the
drop in the chip's bumps, package and board comes on top of it.

=======================================  ===============  ===============================  ==========
Figure                                   VDD              VSS                              Run
=======================================  ===============  ===============================  ==========
Bumps                                    48               48                               021
Contact points                           426              426                              021
Current                                  301 mA           301 mA                           021
Current per bump, mean                   6.3 mA           6.3 mA                           021
Worst static drop                        7.70 mV (1.10%)  8.03 mV (1.15%)                  021
Place of the worst drop                  ``u_slice3``,    ``u_slice1``, centre             021
                                         centre
Mean static drop                         0.586 mV         0.525 mV                         021
Share of the top                         10.5 mV (1.5%)   10.5 mV (1.5%)                   limit
=======================================  ===============  ===============================  ==========

The bumps of the row at y = 10 um have eight contact points, not nine,
because the straps begin at y = 2.15 um. The limit of 2% per rail (14 mV) is
shared as 0.5% inside a partition and 1.5% at the top, because the drops add
(Murrelet-HMU Plan, section 8). The top's analysis gives each partition one
node at its centre, so the drop inside a partition comes on top of the
figures above. That drop is at most 2.93 mV (0.42%) in a slice and 2.14 mV
(0.31%) in the ingress partition (run 021).

In run 012 the worst VSS drop, 34.2 mV (4.89%), lay in the row of the
top's cells just outside the south halos of ``u_slice0`` and ``u_slice1``,
whose VSS rail met its first via up to 90 um away, because the top's M5
straps stop short of the partitions. Release 1.0 and the first 1.0.1
build cut that row beside every slice and report SRAM, and their worst VSS
drop is at the centre of ``u_slice1`` (runs 016 and 019). Release 1.0.1 restores the rows
and lands a via stack at each M5 strap on the rail instead (Murrelet-HMU
Plan, section 8, run 020); its worst drop stays at the centre of
``u_slice1``, 8.03 mV (1.15%) on VSS, and 7.70 mV (1.10%) on VDD at the
centre of ``u_slice3`` (run 021).

4 Clocks
========

4.1 Clocks and constraints
--------------------------

The block has two clocks. They are listed in the following table.

============  =============  ==========================  ==========================
Clock         Pin            Functional mode             Shift mode
============  =============  ==========================  ==========================
``clk``       north, M5      1.0 GHz (1,000 ps)          200 MHz (5,000 ps)
``ring_clk``  south, M5      125 MHz (8,000 ps)          200 MHz (5,000 ps)
============  =============  ==========================  ==========================

In functional mode the two clocks are asynchronous to each other. In shift
and capture the tester drives both from one tester clock, in phase at their
pins (Murrelet-HMU Interface, section 2.4), and the shift constraints make
them synchronous.

The constraints give both clocks 30 ps of setup and 10 ps of hold
uncertainty, with 5% early and late derates on cells and nets, and the
SRAM derates of section 9. The top's constraints set a maximum transition
of 320 ps on the whole design, because the partitions' timing views carry
no slew limit on their inputs. Each path between the registers of the two
clocks passes the toggle handshake of a ring node. It is bounded to
1,000 ps without clock latency and has no hold check in either mode
(Murrelet-HMU Plan, section 4.1). In shift these bounds leave the ports
out, so that ``scan_en`` is timed against the edges of both clocks.

Register banks at every level are clocked through clock gates, 255 in the
block, each a kit ``ICGx2_ASAP7_75t_L`` whose test enable is ``scan_en``
(Murrelet-HMU Plan, section 4.2). In functional mode a gate opens on its
bank's load condition, and in shift every gate is open. No gate's enable
comes from an input port.

4.2 Trees
---------

At the top, ``flow/murrelet_hmu/htree.tcl`` builds the ``clk`` H-tree. An M7
trunk runs from the ``clk`` pin down the vertical channel to a root buffer
(``BUFx16f_ASAP7_75t_SL``) at the crossing of the channels. Two arms in the
horizontal channel each feed a north and a south slice at the middle of its
pin edge. A fifth tap feeds the clock pin of the ingress partition and is
sized to the mean arrival of the slice taps. The trunk and arm nets are
routed at double width and spacing on M6 and M7, with every other clock
net of the top that drives no register.

Three more branches from the arms feed the top's own registers and clock
gates. The branch to the tree of the east column is delayed until the top's
registers arrive with those of the partitions. Its delay buffers stand
behind the branch buffer, so that the two report SRAMs, which hang on the
branch buffer's net, keep their lead over the registers. The top's registers
in the channels, which are the list, quota and epoch registers at the
partitions' pins, have a branch of their own at their centroid and are
delayed to the east column. A port register that still arrives 20 ps or more
from the mean of the port registers is moved to the nearest leaf within 30
um whose registers arrive within 10 ps of that mean, unless it stands behind
a clock gate, whose branch carries its enable. In run 021 the channel branch
carries 382 of the top's 1,814 ``clk`` registers. No port register was
moved, because none arrived 20 ps or more from the mean (the farthest 10.8
ps after placement).

The top's 15 clock gates hang on the third branch (``clk_htree_gates``), at
their centroid, behind a delay chain that brings the registers behind them
to the mean arrival of the east column's registers. Each gated net is
given to the tree builder by name, renamed ``clk_gated_N``, because the
builder's lookup misses the escaped names of the netlist. In each
partition the tree builder finds the clock gates itself, puts them on a
tree of their own and balances their subtrees against the free
registers.

``ring_clk`` has a tree of its own from the same script and the same
``BUFx16f_ASAP7_75t_SL`` stages. A trunk from the south pin, buffered at
its middle, reaches a root in the horizontal channel. The root feeds a west
and an east node 86 um away, and each node feeds two stages 36 um away: an
arm at the pins of the two slices on its side, and a tap at the ingress
pin (west) or for the top's own ring registers (east). Each partition pin
is therefore three equal stages from the root. The ingress tap is sized to
the slices' mean arrival, and the top's ring registers hang on leaf
buffers of the script's own behind the east tap (Murrelet-HMU Plan,
section 7). The ring exit registers and the top node's output register
are moved beside that tap at the tree stage, because in release 1.0.1 the
placer put them far from it, where they set the ``ring_clk`` skew
(section 4.3).

The trunk-layer check judges every net that the flow builds by hand
between a clock pin and the leaf buffers of either tree, ``ring_top``
included. A net over 20 um must keep 80% of its wire on M6 and M7, and the
short legs from an arm or tap to the partitions' clock pins, across the
halo and half the channel, are landings (Murrelet-HMU Plan, section 7).
Run on the final database of run 021, the check fails on ``ring_top``, with
15.1% of its 105.7 um on M6 and M7 and 82.0 um on M5, and on ``net1495``,
a tail of ``ring_top`` behind a repair repeater (76.3% on M6). Release
1.0.1's check ended at ``ring_top`` and judged neither net.

4.3 Measured trees
------------------

The trees across all levels come from the flat clock tree report of
release 1.0.1's build (run 021), which reads the final netlists and
parasitics of all levels. Arrivals are late arrivals with the 5% derate,
counted from the clock pin of the block. The figures are listed in the
following table, in ps.

===============================  ==============  ==============  ==============  ==============  =====
Figure                           ``clk`` slow    ``clk`` fast    ``ring_clk``    ``ring_clk``    Limit
                                                                 slow            fast
===============================  ==============  ==============  ==============  ==============  =====
Partition tap arrivals           103.6 to 106.4  72.4 to 75.0    174.8 to 175.7  124.8 to 127.0
Tap arrival spread               2.8             2.6             1.0             2.2             20
Flop arrivals                    269.1 to 297.3  178.6 to 202.9  209.9 to 308.4  154.1 to 231.0
SRAM clock pin arrivals          204.7 to 220.0  143.7 to 164.5  --              --
Insertion delay from the pin     297.3           202.9           308.4           231.0           600
Flop skew                        28.2            24.4            98.5            76.9            100
===============================  ==============  ==============  ==============  ==============  =====

The limits are those of ``clk`` (Murrelet-HMU Plan, section 7), and the
report holds ``ring_clk`` to them as well. Both clocks pass at both corners.
The ``ring_clk`` taps lie within 1.0 ps, against 17.7 ps in run 016, and
the ``ring_clk`` skew, 1.5 ps under its limit at the slow corner, is set by
the top's own 114 ring registers, whose latest arrive 80 ps after the
partitions' latest and whose earliest 11 ps before the partitions'
earliest. The latest are the ring exit registers and the top node's output
register, placed at the ingress partition and in the west channel, whose
leaves sat up to 234 um of wire from the top's ring tap (run 022). Release
1.1 moves them beside the tap at the tree stage (section 4.2).

The SRAM clock pins come ahead of the flops by design, so that the SRAMs
meet their input hold time. At the slow corner they lead the mean flop
arrival by 63.3 to 78.6 ps, and at the fast corner by 25.6 to 46.3 ps. The
leads are estimates (section 9).

5 Resets
========

The block has one reset for each clock domain. Both are active low. They
are listed in the following table.

================  ============  ==============================  ==================================
Reset             Domain        Synchronizer at the top         Resets
================  ============  ==============================  ==================================
``rst_n``         ``clk``       ``u_clk_reset_sync``, two       Counts, filters, queues, lists,
                                stages on ``clk``               reports, quotas and ``clk``
                                                                registers
``ring_rst_n``    ``ring_clk``  ``u_ring_reset_sync``, two      Ring nodes and ``SCRATCH``
                                stages on ``ring_clk``          registers
================  ============  ==============================  ==================================

Each reset is asserted asynchronously at its pin and synchronized once at
the top. Its synchronizer drops at once when the pin falls and releases on
the second clock edge after the pin rises. The released reset then passes
one register stage on its way to each partition, and the top logic takes
the same number of stages, so all levels leave reset in the same cycle
(Murrelet-HMU Plan, section 4). All other registers reset synchronously,
because no ASAP7 scan flop has an asynchronous reset, so the clock of a
domain must run while its reset is low. Each reset pin reaches only its
synchronizer. Its path is bounded to 1,000 ps without clock latency and has
no removal check at the pin. In run 021 both meet the bound with at least
708.2 ps to spare at the slow corner (sign-off of the top).

Either domain can be reset while the other runs. What the block does at its
ports in each case is listed in the following table.

==============================  ===================================================  ==================
Event                           Behaviour at the ports                               Interface section
==============================  ===================================================  ==================
``rst_n`` falls                 Within 4 cycles, and for as long as the ``clk``      7.2, 8.2
                                domain is in reset, ``headN_active``,
                                ``mig_active`` and ``mig_valid`` are 0 and no
                                credits are sent. The ``ring_clk`` domain keeps
                                running. A ring access to a ``clk`` register
                                completes at once with status 1 and has no effect.
``rst_n`` rises                 ``headN_active`` rises within 8 cycles, and the      2.2, 6.3, 8.2
                                8 credits of each head follow within 16 cycles of
                                it. ``mig_active`` rises within 8 cycles, and the
                                first word after it is a header. Epoch 0 starts in
                                the first cycle after reset, and the first epoch
                                end follows ``EPOCH_CYCLES`` (4,096) cycles later.
``ring_rst_n`` falls            ``ring_out_valid`` is 0 from the first ``ring_clk``  8.3
                                edge after ``ring_rst_n`` falls until the
                                ``ring_clk`` domain leaves reset. Counting and
                                reports go on. A frame in flight is lost, and a
                                write already passed to the ``clk`` domain may or
                                may not take effect.
``ring_rst_n`` rises            Each node ignores ring bytes until it has seen an    8.3
                                idle cycle. A frame whose first byte arrives 8 or
                                more ``ring_clk`` cycles after the rise, with the
                                ring idle in between, is served.
==============================  ===================================================  ==================

While ``headN_active`` is 0 the sender must clear its credit counter
(Murrelet-HMU Interface, section 2.2). When ``mig_active`` falls, the
migration engine must discard any report that it has not received completely
(Murrelet-HMU Interface, section 6.3).

6 Scan
======

The layout flow swaps all flops except the four of the top's reset
synchronizers for a scan flop and stitches the scan flops of each level into
chains by placement. Each chain holds the flops of one clock. The last chain
of a level takes its ``ring_clk`` flops, and the others share its ``clk``
flops evenly (Murrelet-HMU Plan, section 4.4). A flop behind a clock gate
belongs to the chains of the clock ahead of its gate. ``scan_en`` at 1
selects shift, holds every clock gate open and must be 0 in functional
mode. Shift and capture run at 200 MHz (5,000 ps) on both ``clk`` and
``ring_clk``, driven in phase from one tester clock, each chain on the
clock of its flops. The chains behind the top's scan pins are listed in
the following table with their lengths in the scan chain reports of
release 1.0.1 (run 021), where s is the index of the slice (0 to 3).

==================  ===========  ==========  ============  ====================
Top scan pins       Level        Chains      Clock         Flops per chain
==================  ===========  ==========  ============  ====================
0 to 2              top          0 to 2      ``clk``       604, 604, 604
3                   top          3           ``ring_clk``  112
4 to 10             ingress      0 to 6      ``clk``       827 or 828
11                  ingress      7           ``ring_clk``  102
12+4s to 14+4s      slice s      0 to 2      ``clk``       997, 998, 998
15+4s               slice s      3           ``ring_clk``  111
==================  ===========  ==========  ============  ====================

The seven ``clk`` chains of the ingress partition share its 5,794 ``clk``
flops, with 827 in chains 0 and 3 and 828 in the others. The longest chain
sets the shift time of one load. It is a slice chain of 998 flops, 5.0 us
at 200 MHz, against an ingress chain of 1,932 flops (9.7 us) in run 010.

Each scan flop feeds the next from its inverting output, so a chain of odd
length returns its ``scan_in`` data complemented at ``scan_out``. These are
the chains on top scan pins 4 and 7 and on pins 12+4s and 15+4s. In run 021
all 28 chains flushed through the final netlists of all levels with no
mismatch.

7 Port budgets
==============

The outside delays of the top ports are those of the sign-off configuration
and the constraints of the top (Murrelet-HMU Plan, section 5.1). They count
from the mean clock arrival at the block's port registers. All inputs are
driven by a ``BUFx4_ASAP7_75t_L`` and all outputs loaded by 10 fF, in both
modes and at all corners, and the minimum outside delay is 0 ps on all
ports. Each port meets a buffer inside the block before any logic
(sign-off, run 021). The budgets of functional mode are listed in the
following table. The inside share is the period less the outside delay and
the 30 ps setup uncertainty.

==========================  =======================================  ============  ===========  ============
Interface                   Ports                                    Clock         Outside      Inside
                                                                                   delay (ps)   share (ps)
==========================  =======================================  ============  ===========  ============
Head inputs                 ``headN_valid``, ``headN_rec``           ``clk``       450          520
Head outputs                ``headN_credit``, ``headN_active``       ``clk``       450          520
Migration input             ``mig_ready``                            ``clk``       550          420
Migration outputs           ``mig_valid``, ``mig_data``,             ``clk``       550          420
                            ``mig_last``, ``mig_active``
Ring input                  ``ring_in_valid``, ``ring_in_data``      ``ring_clk``  3,200        4,770
Ring output                 ``ring_out_valid``, ``ring_out_data``    ``ring_clk``  3,200        4,770
Scan, ``clk`` chains        ``scan_in``, ``scan_out`` of pins 0      ``clk``       450          520
                            to 2, 4 to 10 and 12+4s to 14+4s
Scan, ``ring_clk`` chains   ``scan_in``, ``scan_out`` of pins 3,     ``ring_clk``  3,200        4,770
                            11, 15, 19, 23 and 27
Scan enable                 ``scan_en``                              --            held         --
Resets                      ``rst_n``, ``ring_rst_n``                --            1,000 max    --
==========================  =======================================  ============  ===========  ============

``scan_en`` is held at 0 in functional mode and at 1 in shift mode by case
analysis, so it has no budget in the hand-off constraints. Its timing at
the port is given in the Murrelet-HMU Interface, section 2.4. The layout
flow builds its tree by placement against 1,000 ps from the port to every
scan flop of either clock and every clock gate's test enable. Of it, the
top's share, from the port to each partition's pin, and each partition's
share, from its pin to its own loads, are at most 500 ps each. The
``scan_en`` report fails on a share over its limit and on any load other
than a scan flop or a gate's test enable. In release 1.0.1 (run 021) it
reaches all 20,236 scan flops within 476.6 ps at the slow corner, through
1,255 buffers (174 at the top, 197 in each slice and 293 in the ingress)
and at most 8 cells in series. The resets are bounded by a maximum delay
instead of a budget (section 5). In shift mode the same outside delays
apply at the 5,000 ps period of both clocks.

The mean clock arrivals at the port registers, which the outside delays
count from, are listed in the following table as the sign-off of release
1.0.1 (run 021) measured them, in ps.

============  ========  ========  ========  ==============
Clock         Slow      Typical   Fast      Port registers
============  ========  ========  ========  ==============
``clk``       261.1     206.0     176.8     78
``ring_clk``  226.7     189.4     171.3     44
============  ========  ========  ========  ==============

At the slow corner the ``clk`` port registers lie within 7.2 ps of their
mean, against a limit of 50 ps, and the ``ring_clk`` port registers within
61.1 ps, against 400 ps (run 021).

8 Hand-off views
================

``make handoff``, which ``make signoff`` also runs, gathers the views for the
chip from the final database of each level into ``build/handoff/LEVEL/``,
where LEVEL is ``murrelet_hmu``, ``hmu_ingress`` or ``hmu_slice``. The
corners are slow (SS), typical (TT) and fast (FF), and the modes are
``func`` and ``shift``. The views are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 34 30 24

   * - View
     - Top
     - Each partition
     - Corners or modes
   * - Layout
     - ``murrelet_hmu.gds``, with the partitions' GDS merged in
     - ``LEVEL.gds``
     - --
   * - Netlist
     - ``murrelet_hmu.v``
     - ``LEVEL.v``
     - --
   * - Parasitics
     - ``murrelet_hmu_slow.spef``, ``murrelet_hmu_typical.spef``,
       ``murrelet_hmu_fast.spef``
     - ``LEVEL.spef``
     - One extraction
   * - Constraints
     - ``murrelet_hmu_MODE_CORNER.sdc``, such as
       ``murrelet_hmu_func_slow.sdc``
     - ``LEVEL_MODE_CORNER.sdc``, the budgets that the partition was
       built to
     - ``func`` and ``shift``; slow, typical, fast
   * - Abstract
     - ``murrelet_hmu.lef``, with signal pins on M4 and M5 at the edges,
       blockages over M1 to M7, and the M8 and M9 straps as supply pins
     - ``LEVEL.lef``, with signal pins on M4 or M5, supply pins on the M5
       straps, and blockages over M1 to M5
     - --
   * - Timing
     - ``murrelet_hmu_slow.lib``, ``murrelet_hmu_typical.lib``,
       ``murrelet_hmu_fast.lib``
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Slow, typical, fast

The netlist and parasitics of the top hold the top's cells and nets with the
partitions as cells, so the partition views complete them for flat analysis.
The three SPEF files of the top hold the flow's one extraction, because the
platform's extraction rules have a single RC set. The SRAMs have no layout
and stay empty cells in the GDS. The Liberty views are functional, with
``scan_en`` low. Their arcs include the block's insertion delay but carry no
derates and no source latency, so the chip applies its derates and clock
latency.

The hand-off constraints stand alone. For each level, mode and corner they
are written by ``make handoff`` from the flow's SDC as sign-off reads it,
with ``scan_en`` held at 0 in ``func`` and at 1 in ``shift``, the input
drivers set and the clocks propagated. Each port budget counts from a named
reference pin (``-reference_pin``), the clock pin of the register whose
arrival lies nearest the mean arrival of its clock at that corner, as the
flow's SDC picks it, measured in the level's final database and SPEF with
that corner alone loaded. A comment above the pins gives the mean arrival
of each clock and the pin's offset from it. The files source no other
file, so a chip flow reads them as they are, each with its own corner. One
file for all corners does not serve: the top's 114 ``ring_clk`` registers
spread unevenly, and in run 021 the register nearest the mean at every
corner lay 7.7 ps from it at the fast corner, where the flow's SDC counts
from a register 0.01 ps from it.

``make handoff-check``, which ``make signoff`` also runs, times the netlist,
SPEF and hand-off SDCs of every level in OpenSTA alone, with the platform's
and the SRAMs' Liberty and, at the top, the partitions' Liberty views, in
both modes at the slow, typical and fast corners. Each session is repeated
with the flow's own SDC, and each session writes back its constraints as
OpenSTA holds them. The two sets of constraints must agree line for line,
with each clock's reference pin set aside. The worst setup and hold slack
and the worst slack through each port are then compared. A port's slack
may differ only where the port is timed from a reference pin that the
hand-off SDC moves to another register, and then by that pin's shift in
arrival, within 1 ps, and a worst slack only where both sessions find it at
such a port. Any other difference over 2 ps fails the check, as does an
unconstrained endpoint.

``build/handoff/MANIFEST`` gives the commit that the views were built from,
whether the checkout was clean, the name of the run (``HANDOFF_RUN``,
otherwise ``unrecorded``) and the SHA-256 of every view in the format of
``sha256sum``.

9 Estimates
===========

Several figures of this datasheet rest on models that are not signed-off
views, and are therefore estimates. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Figure or view
     - Rests on
     - Note
   * - Timing through the SRAMs at the slow and fast corners: setup and
       hold at their pins, read clock-to-output, minimum period, the SRAM
       clock lead
     - The SRAMs ``fakeregfile_128x64`` (16, in the slices) and
       ``fakeram_256x64`` (2, at the top) have a typical Liberty view only,
       read at all corners
     - The constraints derate the SRAMs' delays and their setup and hold
       checks by 0.67 early and 1.56 late, against 0.95 and 1.05 for the
       cells' delays (below)
   * - Power, current per rail and per bump, static drop (section 3)
     - SRAM power: each instance's typical Liberty power plus an estimate
       of 3 mW for a ``fakeregfile_128x64`` and 4 mW for a
       ``fakeram_256x64``. In the sign-off runs this makes 8.5 mW and
       6.8 mW an instance (5.5 and 2.8 mW from Liberty), and 149.8 mW for
       the 18 SRAMs out of 210.4 mW (run 021)
     - Activity comes from a simulation without cell delays, so glitch
       power is left out
   * - Static drop at the top (section 3)
     - The partition abstracts: each partition's current enters the top's
       grid as one node at its centre, with the power of the partition's
       sign-off run (43.81 and 16.34 mW, run 021)
     - The drops inside the partitions add (section 3)
   * - Top's sign-off timing and the top's hand-off Liberty views
     - The Liberty abstracts of the partitions, written from their routed
       databases
     - The flat timing of run 021 reads the netlists and parasitics of
       all levels instead and passes both modes and corners (setup
       +25.3 ps slow, hold +5.9 ps fast, against +28.4 and +6.9 ps in the
       top's sign-off, run 021)
   * - Parasitics at the slow and fast corners
     - One RC set for all corners
     - The three SPEF files of the top are identical
   * - DRC and LVS of the SRAM areas and of the partitions at the top
     - The SRAMs are taken as their LEF pins. The partitions are traced to
       their pins at the top
     - The sign-off of each partition checks its inside

The SRAM views give one delay at every corner, whereas the delays of the
standard cells change by about 1.3 to 1.5 times from the typical to the
slow corner and by 0.7 to 0.8 times to the fast corner. The ratios were
read from the platform's NLDM views of four cells at the middle point of
their delay tables, the fourth of seven points on both axes (40 ps of
input or clock transition and the load given below). Each ratio range
covers the rise and fall delays of the LVT, RVT and SLVT variants. They are
listed in the following table, with the RVT rise delay at each corner.

=======================  =========  ======================  ============  ============
Cell and arc             Load (fF)  RVT rise delay, SS /    SS/TT         FF/TT
                                    TT / FF (ps)
=======================  =========  ======================  ============  ============
``DFFHQNx1``, CLK to QN  5.76       122.4 / 83.4 / 59.5     1.39 to 1.48  0.71 to 0.77
``BUFx4``, A to Y        23.04      81.9 / 57.8 / 43.1      1.31 to 1.42  0.75 to 0.80
``INVx2``, A to Y        11.52      54.5 / 39.6 / 30.3      1.29 to 1.38  0.77 to 0.78
``NAND2xp5``, A to Y     2.88       48.5 / 36.2 / 28.0      1.30 to 1.39  0.73 to 0.79
=======================  =========  ======================  ============  ============

A derate of 10% therefore covers only a small part of the spread between
corners. Because a constraint file cannot tell the corners apart, the
SRAM derates apply at every corner. The late derate is 1.56, the largest
SS/TT ratio of the table (1.48, the fall delay of ``DFFHQNx1`` RVT) times
the 1.05 of the cells' OCV (1.554), rounded up. The early derate is 0.67,
the smallest FF/TT ratio (0.71, the rise delay of the same arc) times 0.95
(0.6745), rounded down. Both apply to the SRAMs' delays and to their setup
and hold checks, so the early derate also shortens the SRAMs' hold times at
every corner. Release 1.0.1 derated the delays alone. The derates are
pessimistic for hold at the slow corner and for setup at the fast corner,
where the margins are large. Flat timing reports the worst setup and hold
slack into the SRAM pins.

The sign-off of run 016 applied 0.90 and 1.10 to the SRAMs. Timed again in
run 018 on the final databases of run 016, with derates derived from the
same ratios and applied to the delays alone, the SRAM read paths
keep 167.8 ps of setup slack in the slice and 406 ps at the top at the slow
corner, and the paths through the SRAMs keep at least 81 ps of hold slack
at the slow corner and 111 ps at the fast corner. The worst paths of every
level in run 016 pass no SRAM, and their slack does not change.

10 Open items
=============

In release 1.0.1 the sign-off's pending list held one item, which kept no
level from SIGNOFF PASS. It is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Item
     - State
     - Run
   * - Surviving mutants (``surviving_mutants``)
     - The mutants check passes at every level. Ten mutants survive it
       that no test at the ports can see. Top mutants 25 (quota reset
       value) and 97 (launch toggle of slice 2's ring node) are killed
       only by the bound assertions of ``tests/assertions/run.sh``
       (``make assertions``), which the sign-off bench may not hold.
       Top mutant 29 (carry of the dropped-reports counter) needs 65,536
       dropped reports, and top mutant 103 is equivalent. Ingress mutant
       93 needs a one-cycle ring reset that the top never gives, and
       ingress mutant 99 changes only an order that the Murrelet-HMU
       Interface, section 8.1, leaves free. Slice mutant 3 is
       equivalent, 90 is unreachable as ingress 93 is, and 99 and 107
       change only the handshake's timing and the data of a status 1
       response
     - 014, 017, 021

The port-register skew, the SRAM clock lead, the ``ring_clk`` tree and the
length of the ingress scan chains, which stood open after run 010, are
closed in run 012 (sections 4.3, 6 and 7).
