.. ============================================================================
.. 008_partitions_signed_off.rst : partitions signed off, top's first run
.. ============================================================================

===============================================
Run 008: Partitions signed off, top's first run
===============================================

Every level was rebuilt from the floorplan with the mends of run 007
(commit 379d169) and the eco stage. Both partitions pass the full
``signoff run`` in both modes at all three corners; the top went through
its first full run, which failed on five checks.

Partitions
==========

================================  ===============  ===============
Figure                            ``hmu_slice``    ``hmu_ingress``
================================  ===============  ===============
Verdict                           SIGNOFF PASS     SIGNOFF PASS
Setup slack, worst (ps)           +23.1            +47.6
Hold slack, worst (ps)            +6.0             +6.6
Power, typical corner (mW)        43.8             16.5
Standard cells, final             21,537           29,307
Hold buffers, share of cell area  2.03%            1.60%
SLVT, share of cells              12.6%            17.7%
SRAM lead over the flops (ps)     66               no SRAM
================================  ===============  ===============

The slice's static drop is within its 0.5% now that its SRAM clock buffers
stand 4 um from the SRAMs' edge (0.75% in run 007). Detailed routing of
both ended with no violation; the slice's eco stage buffered
``slice_id[1]`` and routed two nets again in 4.3 minutes. The ingress was
built with six threads and the slice with eight.

Top, first full run
===================

The top routed with no violation once the partition pins were as wide as
the M5 wires. Its clock tree report came from flat timing (``tests/flat``):
tap spread 3.9 ps, insertion 333.5 ps and flop skew 75.7 ps at the slow
corner. The sign-off run failed on:

================  =============================================================
Check             Fault
================  =============================================================
``lvs``           The mirrored slices stood 93 um below the die in the GDS: the
                  Makefile gave KLayout an unexpanded LEF path for the
                  partitions.
``clocks``        ring_clk slew 167.7 ps at the typical corner (limit 60 ps),
                  71 register pins; port skew 50.007 ps (limit 50) at one
                  register.
``electrical``    147 ports met a partition pin with no buffer between; one
                  net's slew 326.5 ps (limit 320).
``slack``         Hold -2.5 ps at the fast corner on two scan inputs of the
                  ring node.
``crossings``     No entries for the reset synchronizers and the ring write
                  data.
``ir``            Static drop 8.2% (limit 1.5%), worst at the centre of
                  ``u_slice3``.
================  =============================================================

The run was stopped before its DRC, since the GDS was wrong. The first five
are mended for run 009 (commit 7509d2e).

Static drop at the top
======================

The drop was examined by running the sign-off's own drop analysis on
copies of the final database with wider straps, at the bump points of the
run:

=======================================  ===============  ===============
Top grid                                 Top's cells      Partitions
=======================================  ===============  ===============
As built (M8, M9 1.6 um)                 25.3 mV, 3.6%    57.2 mV, 8.2%
M8, M9 10 um                             15.5 mV, 2.2%    46 mV, 6.6%
M6 1 um, M7 2 um, M8 and M9 10 um        7.7 mV, 1.1%     32.6 mV, 4.7%
=======================================  ===============  ===============

The top's own cells come within the 1.5% share with wider M6 to M9
straps, but each partition reads about 25 mV below the top grid around it
in every variant. The analysis gives a partition one node at its centre,
so this part depends on how its current enters the grid and not on the
top's straps. The miss stands in ``signoff/pending``; the wider straps are
not built yet.
