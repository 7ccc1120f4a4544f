.. ============================================================================
.. 016_release.rst : release 1.0, clean build and sign-off of every level
.. ============================================================================

====================================================
Run 016: Release 1.0, clean build and sign-off
====================================================

Commit c08d9c0 was cloned into a new folder with an empty ``build/`` and
built with ``make -j3 -k signoff SIGNOFF_FLAGS=--record``, which runs every
stage of every level, ``signoff run`` on each level, the project's own
checks and ``make handoff``. The make ended with no error after 1 h 56 min
of wall time (peak memory 17.9 GB). ``runs/signoff.csv`` holds the figures
that this run recorded. ``signoff run --release`` then ran on every level
of the same build.

Verdicts
========

The verdict of each level is given below. Slack is the worst over both
modes and the slow, typical and fast corners.

================================  ===============  ===============  ================
Figure                            ``hmu_slice``    ``hmu_ingress``  ``murrelet_hmu``
================================  ===============  ===============  ================
``signoff run``                   SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
``signoff run --release``         SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
Checks passed (plain run)         27               26               28
Setup slack, worst (ps)           +23.1            +40.5            +40.6
Hold slack, worst (ps)            +6.0             +7.3             +6.8
Static drop, worst rail           0.47%            0.27%            1.15% (VSS)
Die area (um2)                    8,305.7          9,467.9          57,622.0
Power, typical corner (mW)        43.8             16.3             210.2
DRC and router violations         0 and 0          0 and 0          0 and 0
================================  ===============  ===============  ================

.. code-block:: text

   SIGNOFF PASS hmu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hmu_ingress: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS murrelet_hmu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   drop/VSS  1.1451 % (at most 1.5), 8.02 mV at u_slice1 (204.648, 152.278)
   drop/VDD  1.0981 % (at most 1.5), 7.69 mV at u_slice3 (204.84, 48.6)
   port_skew/func/SS/clk  0.021737 ns (at most 0.05), partition_rst_n$_DFF_P_/CLK at 0.2849, mean 0.2632

The lock check had nothing to compare in the clean folder, which has no
locked copy beside it; ``signoff lock`` passes in the working checkout.
The release runs passed 28, 27 and 29 checks; each compared its figures
with this run's record and found them within 2%.

.. code-block:: text

   SIGNOFF PASS hmu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hmu_ingress: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS murrelet_hmu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Own checks
==========

The project's own checks of the same build are given below.
``runs/016_flat_excerpts.txt`` holds the worst paths of each corner and mode
and the tree tables, written by ``scripts/flat_excerpts.py``; the top's tree
is built by ``flow/murrelet_hmu/htree.tcl``.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Flat timing, slow corner            setup +42.3 ps (func), hold +22.5 ps
Flat timing, fast corner            setup +200.8 ps, hold +6.0 ps
``clk`` tree, slow corner           taps 4.9 ps, insertion 303.8 ps, skew 39.1 ps
``clk`` tree, fast corner           taps 4.5 ps, insertion 205.6 ps, skew 31.4 ps
``ring_clk`` tree, slow corner      taps 17.7 ps, insertion 251.6 ps, skew 80.9 ps
``ring_clk`` tree, fast corner      taps 1.5 ps, insertion 168.9 ps, skew 39.4 ps
SRAM lead, top, slow and fast       61 to 64 ps, 29 to 32 ps
Hold buffers, share of cell area    slice 2.03%, ingress 1.65%, top 1.62%
SLVT, share of cells                slice 12.6%, ingress 17.6%, top 13.0%
Floorplan and chain check           every level passes
Scan flush of the final netlists    28 chains of 28
Four-state and latency              pass, latency 11 cycles
Hand-off views                      written to ``build/handoff/``
==================================  ==========================================

The flat hold slack of 6.0 ps lies inside the slices (queue to pipeline),
as in every earlier run. The ``ring_clk`` taps keep 2.3 ps of their 20 ps
at the slow corner: the slices behind four delay buffers come 18 ps after
the ingress, which the tap delays, set on placement estimates, did not
foresee.

Continuous integration
======================

``.ci/run`` on a clean clone of commit d3a2bda, with an empty HOME, ran
``make -j4 THREADS=3 ci`` to the end with no failure in 11 min 20 s.
