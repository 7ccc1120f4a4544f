.. ============================================================================
.. 003_first_placement.rst : first full-size placement of every level
.. ============================================================================

========================================
Run 003: First full-size placement
========================================

Every level was taken through floorplan, power grid, scan flop swap and
timing-driven placement with ``repair_design``, from the netlists of the
first full RTL (``LIST_DEPTH`` 32, commit 10e4ba4 for the scripts). Timing
is at the slow corner with the SDC's 5% derates and 30 ps setup
uncertainty, ideal clocks and placement parasitics. The results are listed
in the following table.

================  ================  =========  ======  ===================
Level             Core (um)         WNS (ps)   TNS     Worst path group
================  ================  =========  ======  ===================
``hmu_slice``     89.6 x 92.9       +121.2     0       into the occupancy count
``hmu_ingress``   44.3 x 200.9      +171.6     0       ``upd2_data`` output port
``murrelet_hmu``  285.1 x 205.2     +120.3     0       ``mig_ready`` to ``mig_data``
================  ================  =========  ======  ===================

Hold at the fast corner before the clock tree read -52 ps at the partition
inputs, which is the SDC's -40 ps minimum input delay less the 10 ps
uncertainty, left for repair after the tree.

Three findings shaped the next runs. The enable ``scan_en``, left free in
the layout flow so that shift paths get hold repair, was timed at 1 GHz and
``repair_design`` built a 23-stage buffer chain to every flop. Both sign-off
modes hold it by case analysis, so the placement stage now drops its setup
check. The scan input tie is marked as a scan net and left unbuffered until
the chains are stitched. The ingress came out 46 um wide, not 28 um, because
it holds 5,895 flops (plan, section 3).

Not checked in this run: routing congestion, which waits for global
routing, and the partitions' pin access at the top.
