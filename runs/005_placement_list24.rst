.. ============================================================================
.. 005_placement_list24.rst : placement of every level at LIST_DEPTH 24
.. ============================================================================

==============================================
Run 005: Placement with the 24-entry lists
==============================================

Every level was rebuilt from synthesis to placement after the list depth
was set to 24 and the list word narrowed to 41 bits (commit 96dcdaa), with
the supply fix of run 004. Timing is at the slow corner with the SDC's 5%
derates and 30 ps setup uncertainty, ideal clocks and placement parasitics.
Hold is at the fast corner. The results are listed in the following table.

================  =============  =========  =====  ==========  ========  =====
Level             Core (um)      WNS (ps)   TNS    Hold (ps)   Cells     SLVT
================  =============  =========  =====  ==========  ========  =====
``hmu_slice``     84.9 x 86.4    +76.0      0      -51.8       19,194    8.8%
``hmu_ingress``   47.3 x 187.9   +170.5     0      -51.9       27,289    24.8%
``murrelet_hmu``  278.6 x 192.2  +130.7     0      -12.0       9,692     10.8%
================  =============  =========  =====  ==========  ========  =====

The cells are the placed standard cells of the level's own netlist, taps
aside. The worst ``clk`` paths were::

    hmu_slice     u_pipeline.stage_flags[14]/D     941.8  865.8   76.0 (MET)
    hmu_ingress   upd2_data[15] (output)           320.0  149.5  170.5 (MET)
    murrelet_hmu  u_reader.mig_data[9]/D           933.6  802.9  130.7 (MET)

The slice's worst path runs from the retired-write compare of the update
stage into the forwarding flags. Its slack fell from +121 ps (run 003, 32
entries) to +76 ps; the path was not traced further, since it meets timing
with margin.
The negative hold slack is the minimum input delay of the partition ports
(-40 ps) and is repaired after the clock tree.

The placement gate passes on the placed databases of every level but the
top, where 20 ``scan_out`` outputs of the partitions are unconstrained: the
partitions tie them low until the chains are stitched, so their abstracts
carry no arc to those pins. The floorplan check passes at every level
(utilization 53.9% in the slice, 52.0% in the ingress, channels 10.6 to
11.0 um).

Not checked in this run: global routing and congestion, and hold repair.
