.. ============================================================================
.. 009_top_eco.rst : the top's second and third sign-off runs
.. ============================================================================

=========================================
Runs 009 and 010: Top after the eco stage
=========================================

The top was rebuilt from its clock tree with the ring_clk branch, the GDS
fix and the eco stage (run 009, commit e780c90), then from its eco stage
with the stricter port rule, hold at both corners and slew sizing (run
010, commit 14ebcdf). The partitions came out of the eco stage unchanged
both times: the slice's final database and the ingress's final DEF are
those signed off in run 008, so their sign-off stands.

Eco stage at the top
====================

=====================================  ========  ========
Figure                                 Run 009   Run 010
=====================================  ========  ========
Ports buffered                         152       155
Hold endpoints under 5 ps buffered     2         3
Buffers sized up for slew over 300 ps  --        4
Nets routed again                      308       325
Violations after detailed routing      0         0
=====================================  ========  ========

The hold analysis runs in a child session since run 009: with extraction
in the same session, the slice's incremental detailed routing reported
3,638 connectivity errors in an earlier try, which was stopped.

Sign-off of the top
===================

==============  ==============================================  ==========================
Check           Run 009                                         Run 010
==============  ==============================================  ==========================
``lvs``         pass (the mirrored slices in place)             pass
``electrical``  3 ports met flops; one net 329.6 ps of slew     pass
``slack``       pass                                            pass
``clocks``      port skew 50.06 ps (limit 50)                   port skew 50.06 ps
``ir``          8.2%                                            8.2%
==============  ==============================================  ==========================

Run 009's DRC was cut short when the run was stopped for run 010. Run
010's sign-off was run three times on the same databases. The first ended
in SIGNOFF FAIL on ``ir``, ``clocks`` and ``levels``: the ingress's GDS had
been streamed again, with a new date, when its eco stage reran, so no run
of its own had judged that file. The ingress's own run was repeated on it
(SIGNOFF PASS) and the two misses were written into ``signoff/pending``.
The second run of the top began before the ingress's report was written
and failed ``levels`` again; the third gave SIGNOFF OPEN (27 checks passed; ``ir`` and ``clocks`` open, as listed). Setup +48.4 ps,
hold +8.2 ps, DRC and LVS pass; ``runs/signoff.csv`` records its
figures.

Flat timing and clock tree
==========================

``make flat`` on run 010's final netlists and parasitics (all levels, each
partition's SPEF read under each copy's path):

===========  ======  ============  ==========
Corner       Mode    Setup (ps)    Hold (ps)
===========  ======  ============  ==========
slow         func    +51.4         +18.9
slow         shift   +711.0        +18.9
fast         func    +208.0        +6.0
fast         shift   +811.6        +6.0
===========  ======  ============  ==========

Before the slow-corner hold fix of run 010, the same check read -2.3 ps at
the slow corner on ``scan_in[1]`` into ``u_list1``; before run 009's eco
stage, -2.5 ps at the fast corner in the ring node.

The clock tree report (``clk``, slow corner, late arrivals with the 5%
derate): taps at 91.4 to 100.3 ps (spread 8.9 ps), flops at 258.6 to
333.6 ps (insertion 333.6 ps, skew 75.1 ps); at the fast corner spread
9.4 ps, insertion 233.3 ps, skew 64.2 ps. The slices' SRAM clock pins come
64 to 77 ps ahead of the mean flop arrival, the top's two SRAMs 36 to
41 ps. ring_clk is reported but not judged: taps spread over 50.4 ps and
flops over 116.7 ps.

Own checks
==========

- ``make scan-flush-final``: all 24 chains flush through the final
  netlists; the ingress's clk chains are 1,931 to 1,932 flops long.
- ``make cells``: hold buffers 2.03% (slice), 1.60% (ingress), 2.99% (top)
  of standard-cell area; SLVT 12.6%, 17.7% and 13.2% of cells.
- ``scripts/check_floorplan.py`` on the final databases: slice 54.0%,
  ingress 52.1%, every item passed.
- Seen to fail: flat timing on a missing input folder (exit 1), the tree
  report with the tap spread limit set to 5 ps (exit 1), and flat timing
  itself on the databases of runs 008 and 009 (hold).
