.. ============================================================================
.. 006_scan_stitch.rst : scan chains stitched after global placement
.. ============================================================================

=======================================
Run 006: Scan chains and new slice
=======================================

Every level was rebuilt from synthesis to placement with the reworked
update stage of the slice (commit 951a7e2) and with scan chains (commit f32b0e3) stitched
by location after global placement (``flow/scripts/scan_stitch.tcl``).
Chains 0 to 2 of every level hold its ``clk`` flops and chain 3 its
``ring_clk`` flops; the top's reset synchronizers stay out, and no chain
ends on a synchronizer's first stage. The slice's chains are 997 to 998
flops long. Timing is at the slow corner with ideal clocks, as in run 005.

================  =========  =====  ========================
Level             WNS (ps)   TNS    Run 005 WNS (ps)
================  =========  =====  ========================
``hmu_slice``     +130.6     0      +76.0
``hmu_ingress``   +150.1     0      +170.5
``murrelet_hmu``  +108.4     0      +130.7
================  =========  =====  ========================

Before the stitch, the partitions tied ``scan_out`` low, so their abstracts
carried no arc to those pins and the top's gate failed on 20 unconstrained
``scan_out`` endpoints (run 005). With the chains in place the gate passes
at every level, and the early constraint checks pass on the slice's
global-placement database and the top's netlist. ``make scan-flush``
shifts patterns through all 24 chains of the placed netlists with scan
enable high and finds no mismatch::

    chain 23  length  111  inversions odd   checked 2252  mismatches    0
    24 passed, 0 failed
    SCAN_FLUSH PASS

Not checked in this run: the flush on routed netlists, which do not exist
yet, and hold in shift mode after the clock tree.
