.. ============================================================================
.. 018_flow_trials.rst : scan_en tree, ring_clk tree and trunk layers
.. ============================================================================

=====================================================
Run 018: scan_en tree, ring_clk tree and trunk layers
=====================================================

The flow changes of release 1.0.1 were tried on the final partitions of
release 1.0 (run 016), with the top's floorplan, placement, tree and
global-route stages run again in a scratch build, and the partitions'
place stage tried on their own placements. Every figure below is at the
slow corner on placement or global-route estimates, from the stage logs
quoted. The partitions and the top were then built again in full by the
release run (run 019), whose figures are extracted.

scan_en
=======

Release 1.0 left the scan_en net to repair. Timing-driven placement and
repair_design strung it into one chain, and the flat check of run 016's
databases reads the worst SE pin 2,059.6 ps after the port through 32 cells
in series, 775 buffers in all, hold buffers among them.

.. code-block:: text

   SCAN_EN slow  worst 2059.6 budget 1000.0 reached 20236 of 20236 at u_ingress/g_head[0].u_head.u_filter.entry_key[1][23]$_DFFE_PP_/SE FAIL

The place stage now removes the buffers that placement put on the net and
builds a tree by median splits (``flow/scripts/scan_enable.tcl``), against
a budget bounded in the layout SDCs. The first top trial gave the top's
tree 350 ps to the partition pins, and a slice pin, a single leaf among the
top's flops, came 345 to 347.5 ps after the port. The partition pins now
get a buffer each on the root's net, and the budget is split 500 ps to the
partition pins and 500 ps inside each partition.

The trees of the trials are listed in the following table, the partitions
at their clock tree stage and the top at global route of its first trial.

==========================  ==============  ==============  ==============
Level                       Loads           Buffers         Worst arrival
==========================  ==============  ==============  ==============
``hmu_ingress``             5,896           293 (4 levels)  236 ps
``hmu_slice``               3,104           197 (4 levels)  222 ps
``murrelet_hmu``, own SE    1,924           172 (4 levels)  315 ps
==========================  ==============  ==============  ==============

Clock trees
===========

``ring_clk`` was rebuilt as a tree of equal ``BUFx16f`` stages
(Murrelet-HMU Plan, section 7). Three trials of the tree stage led to it.

===============================================  ============  ===============
Trial                                            Tap spread    Top ring regs
===============================================  ============  ===============
Tap of the top's registers on the builder's net  34.7 ps       --
Branch buffer at the registers' centroid         1.0 ps        +32.1 ps
Leaf buffers of the script's own                 1.0 ps        +9.6 ps
===============================================  ============  ===============

In the first trial the tree builder moved the driver of the net it was
given, the top's tap, 44 um to the centre of its sinks, and repair then
put a wire buffer on the east node's net, so the east slices came 34 ps
after the west ones. With the leaf buffers the five taps read 181.6, 182.0,
181.9, 182.3 and 182.7 ps, and the top's ring registers come 9.6 ps after
the partitions' ring registers (cts log, ``htree: ring_clk taps``).

Trunk layers
============

The top's clock nets that drive no register are held to M6 and M7. After
global route and before repair, every trunk and arm net lay on M6 and M7
apart from the pin stacks. After repair and the incremental route, the
ring trunk's upper half lay 97 um on M4, although none of its pins had
moved: the incremental route does not keep the clock layers. The global
route stage now locks the trees' buffers and marks their nets
do-not-touch before repair, and the same net then read 94 um on M6.

The nets that drive the partitions' clock pins from the arms (about 11 um
each) and the top's own tree roots route below M6 as landings, and the
trunk-layer table of the flat report judges them against its allowance.

Global route of the last trial had no overflow (M6 5.5%, M7 0.7% of the
remaining capacity in use) and the clk setup slack after repair was
+76.6 ps, against +70.0 ps in run 016.

SRAM derate
===========

The release 1.0 databases were timed again with the SRAMs derated by 0.68
early and 1.54 late, in place of 0.90 and 1.10. The SRAM read paths kept
167.8 ps of setup slack in the slice and 406 ps at the top, and the paths
through the SRAMs at least 81 ps of hold slack at the slow corner and
111 ps at the fast one. The late derate was then set to 1.56, from the
largest SS/TT ratio of the cells' delays (Murrelet-HMU Integration,
section 9).

Unchecked
=========

The top's detailed route of the trial was killed by the kernel for lack
of memory (14 GB while other runs were loaded), so routing of the new
trees was first seen in run 019.
