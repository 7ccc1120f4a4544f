.. ============================================================================
.. 013_clocks_and_scan.rst : port skew, ring_clk, SRAM lead and scan chains
.. ============================================================================

==================================================
Run 013: Port skew, ring_clk, SRAM lead and chains
==================================================

Run 010 left four clock and scan figures open at the top. This record
gives their causes and the changes, whose figures come from the run-012
databases.

Port-register skew
==================

The top's clocks check failed by 0.06 ps:

.. code-block:: text

   port_skew/func/SS/clk  fail  0.050062 ns (at most 0.05), u_list0.in_data[11]$_DFF_P_/CLK at 0.3099, mean 0.2599

The clock path showed the cause. ``clkbuf_5_26__f_clk_top`` stood at
x = 252 um in the east column and drove seven leaf buffers at x = 125 to
189 um in the horizontal channel over 22.9 fF of wire, so the leaf buffer
of the list registers took 86 ps where its neighbours took 20 to 40. The
top's own tree is rooted in the east column, and the 375 registers in the
channels (the list, quota and epoch registers at the partitions' pins) hung
on its far leaves.

``flow/murrelet_hmu/htree.tcl`` now gives the channel registers a branch of
their own from the H-tree's arms at their centroid, and delays it to the
east column's tree. A first try hung that branch behind the top's branch
buffer, where the channel registers came 46 ps after the east column's
(placement estimate). A register still 20 ps or more from the port
registers' mean is moved to a near leaf that is not; one was moved.

Report SRAM lead
================

The report SRAMs hang on ``clk_top``, the net of the top's branch buffer.
The top branch's delay buffers stood ahead of that buffer, so they delayed
the SRAMs with the registers, and the SRAMs came only 36 to 41 ps ahead
(run 010). The delay now stands behind the branch buffer at the root of the
east column's tree; a first try placed it beside the branch buffer, 100 um
from that root, and one buffer overshot the target by 30 ps. The SRAM
branch's own delay then sets the lead.

ring_clk
========

The partition taps of ring_clk hung on one net from the pin at the
south-east edge, so the near slices came 50 ps before the ingress. Each tap
is now delayed and sized to the latest tap, and the top's ring registers
are delayed to the partitions' ring registers: the slice's build records
its ring_clk depth (49 ps from pin to flops) beside its clk depth. A first
version placed its delay buffers in parallel instead of in a chain, and
reached 186 ps for a target of 269 ps after twelve of them.

Scan chains
===========

The ingress's three clk chains of 1,931 to 1,932 flops set the chip's
shift time. The ingress now has seven clk chains and one ring_clk chain,
with the top's scan ports grown from 24 to 28 (Plan, section 4). The
floorplan check now holds every level's chains: numbered from 0, the last
on ring_clk, clk chains within one flop of each other, none over 1,000
flops, every scan flop in a chain. It fails on the run-010 ingress chains.

Before and after
================

The figures below are at the slow corner unless named otherwise.

======================================  ===================  ===================
Figure                                  Run 010              Run 012
======================================  ===================  ===================
Top port-register skew, clk             50.06 ps (fail)      10.44 ps
Top SRAM lead over the flops            36 to 41 ps          69 to 77 ps
Top SRAM lead, fast corner              not reported         36 to 43 ps
ring_clk tap spread                     50.4 ps (fail)       18.6 ps
ring_clk skew                           116.7 ps (fail)      84.1 ps
ring_clk tap spread, fast corner        40.7 ps (fail)       1.5 ps
clk tap spread                          8.9 ps               6.2 ps
clk insertion                           333.6 ps             319.8 ps
clk skew                                75.1 ps              57.9 ps
Longest ingress scan chain              1,932 flops          828 flops
Longest chain of the chip               1,932 flops          998 flops (slice)
======================================  ===================  ===================

The ring_clk taps keep 1.4 ps of their 20 ps at the slow corner only. The
tap delays were set on placement estimates, where the taps lay within
1.5 ps; after routing the slices 1 and 3, behind four delay buffers each,
came 18 ps after the ingress.
