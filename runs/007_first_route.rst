.. ============================================================================
.. 007_first_route.rst : first pass through clock trees, routing and sign-off
.. ============================================================================

=============================================
Run 007: First clock trees, routes and checks
=============================================

Every level was rebuilt from synthesis at commit e5842ea, which added the
clock tree, routing, fill and GDS stages. The partitions went to GDS and
through a full ``signoff run``; the top stopped in detailed routing. The
run found five faults, each mended for run 008.

Partitions
==========

Setup is at the slow corner and hold at the fast corner, in ps. The
sign-off figures are those of the full run in both modes at all three
corners.

================  ===========  ===========  ===========  ==============
Step              Slice WNS    Slice hold   Ingress WNS  Ingress hold
================  ===========  ===========  ===========  ==============
Clock tree        +25.5        +9.8         +45.2        +6.0
Global route      +22.6        +6.4         +37.6        +6.8
Sign-off          +23.8        +5.8         +47.6        +6.6
================  ===========  ===========  ===========  ==============

Global routing had no overflow (slice: M2 49.7%, M3 47.5%). Detailed
routing ended with no violation: the slice in 20.7 minutes on four
threads, the ingress in 11.5 minutes on eight. Hold repair added 874 and 9
buffers in the slice and 992 and 53 in the ingress; they are 2.0% of the
slice's standard-cell area. Sign-off power: 43.8 mW in the slice, 16.5 mW
in the ingress.

Slice SRAM clock branch
=======================

The SRAM clock pins should be clocked about 60 ps ahead of the register
leaves. With the SRAMs at the core's east and west edges and the clock pin
at the middle of the south edge, the branch alone could not come early
enough against a register tree built for least delay:

==================================================  ==============
SRAM branch                                         Lead (ps)
==================================================  ==============
Behind the tree's root buffer                       21
On the clock pin, one BUFx24 at each SRAM           6
As above, register tree behind two delay buffers    67
==================================================  ==============

The first row is from an earlier build of the same scripts, whose
database was not kept. The third is what ``cts.tcl`` now does: the flops
move from 138 to 181 ps, and the ingress is delayed to match (185 ps).

Top
===

The H-tree's taps came out at 124.1 ps (slices) and 124.7 ps (ingress,
with the tap sized to ``BUFx6f``), estimated from placement. The top's
registers were delayed by one buffer to 297.7 ps against 300.6 ps for the
partitions' registers. The two report SRAMs came only 29.1 ps ahead of the
top's flops, since the top's tree is balanced to the partitions and is not
moved back. After the tree, setup was +39.5 ps and hold +9.4 ps; after
global route (no overflow) +26.9 ps and -8.8 ps, on scan inputs of the
ring node's registers in ``ring_clk``.

Faults found
============

1. Detailed routing of the top stalled at 979 violations after eleven
   iterations and was stopped. 972 were rectangles-only faults on M5 at
   the pins of the two mirrored (MX) slices: the partitions' M5 pins were
   0.032 um wide, the layer's wires 0.024 um, so every joint was an
   L-shape. Pins are now as wide as their layer's wires.
2. The Makefile exported ``SDC_SCAN_FREE=1`` to every recipe, so the first
   sign-off run timed ``scan_en`` in the functional mode (setup -1.45 ns on
   the scan enable tree). It is now set only inside the layout stages.
3. ``slice_id[1]`` met a NAND gate with no buffer between (sign-off check
   ``electrical``, item ``port_buffers``). The new ``eco`` stage puts a
   buffer at every port that meets a gate, on the routed database.
4. The slice's static drop was 0.75% (VDD) and 0.72% (VSS) against the
   partition's 0.5%, worst at the SRAM clock buffers, which stood at the
   SRAMs' edge where the rails are fed from one side only. They now stand
   4 um into the logic.
5. Both partitions lacked the ``[[crossing]]`` entries of the ring bridge,
   and the ingress the ``[[allow]]`` entry for the record bits that the
   count does not read.

The rest of both partitions' sign-off passed, DRC and LVS included.
