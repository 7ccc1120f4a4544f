.. ============================================================================
.. 021_release.rst : release 1.0.1, clean build and sign-off of every level
.. ============================================================================

====================================================
Run 021: Release 1.0.1, clean build and sign-off
====================================================

Commit 77a99f2 was cloned beside the locked limits, so that ``signoff lock``
judges the copies, into a new checkout with an empty ``build/`` on a
machine with no earlier build, and built with
``make -j3 -k signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=021``. That one
make built every level from synthesis, signed off all three levels, and ran
the own checks, the hand-off views and the hand-off check. It carries every
flow change since release 1.0: those of run 019, the restored rows of run
020, the bench phases and assertions of run 017, and the repeater at a
partition pin that drives a top net over the slew limit.

The hand-off check failed on the top (below), the checkout was brought
forward by fast-forward only to commit c0a07cf, which writes the hand-off
SDCs one a corner, and ``make -j3 handoff handoff-check HANDOFF_RUN=021``
ran again. The two commits differ only in ``flow/handoff.mk``,
``flow/handoff/resolve_sdc.py``, ``tests/handoff/`` and documentation,
which neither the layout flow nor ``signoff run`` reads, so every layout
stage and every sign-off of 77a99f2 stands for c0a07cf. The content stamps
ran only the hand-off stages again. ``signoff run --release`` ran for the
partitions at 77a99f2 and for the top at c0a07cf.

The recording run rewrites ``runs/signoff.csv``, so
``build/handoff/MANIFEST`` marks the checkout as changed in that file
alone (commit c0a07cf, run 021).

==========================================  =======================  ========
Step                                        Wall time (-j3)          Commit
==========================================  =======================  ========
Synthesis to finish, both partitions        22:32 to 23:05 (33 min)  77a99f2
Top, floorplan to GDS                       23:05 to 23:43 (38 min)  77a99f2
``signoff run``, partitions                 to 23:17 and 23:20       77a99f2
``signoff run --release``, partitions       to 23:36 and 23:53       77a99f2
``signoff run``, top, and own checks        23:43 to 00:24 (41 min)  77a99f2
Hand-off views and check again              00:13 to 00:23           c0a07cf
``signoff run --release``, top              00:13 to 01:20 (67 min)  c0a07cf
==========================================  =======================  ========

Verdicts
========

The verdicts of the release build are listed in the following table.

================================  ===============  ===============  ================
Figure                            ``hmu_slice``    ``hmu_ingress``  ``murrelet_hmu``
================================  ===============  ===============  ================
``signoff run``                   SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
``signoff run --release``         SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
Checks passed (plain run)         28               27               29
``lock``                          pass             pass             pass
Setup slack, worst (ps)           +22.1            +35.0            +28.4
Hold slack, worst (ps)            +5.9             +7.6             +6.9
Worst slew, SS (ps, limit 320)    --               --               299.6
Static drop, worst rail           0.42%            0.31%            1.15% (VSS)
================================  ===============  ===============  ================

.. code-block:: text

   SIGNOFF PASS hmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hmu_ingress: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS murrelet_hmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hmu_ingress: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS murrelet_hmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partitions' figures equal those of run 019 to the last digit: their
flow did not change. The top's drop is 8.03 mV (1.15%) on VSS at the
centre of ``u_slice1`` and 7.70 mV (1.10%) on VDD at the centre of
``u_slice3``, as in runs 016 and 019 with the rows cut, so the restored
rows (run 020) leave the worst drop where it was. These figures are
estimates (Murrelet-HMU Integration, section 9).

Eco stage of the top
====================

The top's eco stage put buffers at 233 ports, seven delay buffers in front
of endpoints under 5 ps of hold slack (worst -0.8 ps), sized five cells up
for slew, and put a ``BUFx4`` repeater after seven partition pins whose
top nets read over 300 ps of slew: ``upd_credit`` of ``u_slice1`` and
``u_slice3``, ``upd1_valid`` and ``upd3_valid`` of ``u_ingress``, and
``ring_out_valid`` of ``u_slice0``, ``u_slice3`` and ``u_ingress``. No
``slew_clone`` was needed. 505 nets were routed again with no violation.
The worst slew of the top's sign-off is then 299.6 ps at SS, at the input
of the port buffer of ``scan_out[17]``, against 340.7 ps in run 019.

Own checks
==========

The project's own checks of the release build are given below.
``runs/021_flat_excerpts.txt`` holds the worst paths of each corner and
mode, the boundary hold, tree, trunk-layer and ``scan_en`` tables, written
by ``scripts/flat_excerpts.py``.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Flat timing, slow corner            setup +25.3 ps (func), hold +26.3 ps
Flat timing, fast corner            setup +210.3 ps, hold +5.9 ps
Boundary hold, fast, both modes     +6.1 ps over 21 classes, 794 endpoints
``scan_en``, slow corner            476.6 ps of 1,000, 20,236 of 20,236 pins
``clk`` tree, slow and fast         taps 2.8 and 2.6 ps, skew 28.2 and 24.4 ps
``ring_clk`` tree, slow and fast    taps 1.0 and 2.2 ps, skew 98.5 and 76.9 ps
Insertion delay, slow and fast      ``clk`` 297.3 and 202.9 ps, ``ring_clk``
                                    308.4 and 231.0 ps
Trunk layers                        18 of 18 nets within their allowance
Placed cells, whole block           126,612, logic 110,436
Hold buffers, share of cell area    slice 2.04%, ingress 1.69%, top 1.49%
SLVT, share of cells                slice 12.60%, ingress 17.53%, top 12.84%
Scan flush of the final netlists    28 chains of 28
Latency, head pin to count write    11 cycles, all 16 head-slice pairs
Four-state reset                    no control output unknown
Bound assertions                    pass, as built and with skewed synchronizers
Hand-off views alone (OpenSTA)      pass at c0a07cf, no unconstrained endpoint
==================================  ==========================================

The boundary hold table covers 21 classes and 794 endpoints in each mode.
The worst class is ``u_slice2`` to the top (+6.1 ps over 55 endpoints),
the worst from the top into a partition is the ingress (+38.8 ps over 177
endpoints), and partition to partition the least is ``u_slice1`` to
``u_slice3`` on the ring (+104.7 ps). The session applied 0.95 and 1.05 to
every cell and net and 0.68 and 1.56 to the 18 SRAMs.

The five ``ring_clk`` taps lie within 1.0 ps at the slow corner and 2.2 ps
at the fast. The ``ring_clk`` skew of 98.5 ps at the slow corner, 1.5 ps
under the limit, is set by the top's own 114 ring registers, which arrive
from 209.9 to 308.4 ps against 220.8 to 228.7 ps in the partitions; in run
019 they spread from 217.5 to 308.0 ps. The ``clk`` skew fell from 52.4 to
28.2 ps. The SRAM clock pins lead the mean flop arrival by 63.3 to 78.6 ps
at the slow corner and 25.6 to 46.3 ps at the fast, estimates.

The placed cells split into logic 110,436, clock tree 4,576, and hold,
repair and ``scan_en`` buffers 11,600, with 217,784 taps, fill cells and
decaps apart. By level: ingress 29,406, each slice 21,638, the top's own
10,654.

Hand-off check
==============

At 77a99f2 ``make handoff-check`` failed on the top: the one hand-off SDC
for all corners named the ``ring_clk`` register nearest the mean at every
corner, which lay 7.7 ps from the fast corner's mean, while the flow's SDC
at the fast corner counts from a register 0.01 ps from it. 61 ring and
scan port slacks in each of the two fast sessions differed by 7.2 to 8.3 ps
with no listed cause, and the check printed ``HANDOFF CHECK FAIL``. The top's 114
``ring_clk`` registers spread unevenly, so no one register lies near the
mean at every corner. At c0a07cf each level, mode and corner has its own
hand-off SDC, and the check passed:

.. code-block:: text

                                           setup (ps)           hold (ps) unconstrained
   level          mode   corner   hand-off      flow  hand-off      flow   hand   flow  ports  diffs
   hmu_slice      func   slow       +22.08    +22.22    +27.11    +27.11      0      0    162      0
   hmu_slice      func   fast      +178.73   +178.69     +5.87     +5.87      0      0    162      0
   hmu_ingress    func   slow       +35.03    +35.03    +30.50    +30.50      0      0    408      0
   hmu_ingress    func   fast      +184.90   +184.90     +7.59     +7.59      0      0    408      0
   murrelet_hmu   func   slow       +28.37    +28.85    +32.03    +32.03      0      0    351     61
   murrelet_hmu   func   fast      +211.58   +212.33     +6.87     +6.87      0      0    351      0
   HANDOFF CHECK PASS

The shift sessions give the same differences. The 61 differences of the
top's slow sessions, up to 7.7 ps on the ring and scan ports, are the
listed reference-pin cause: in OpenSTA alone the flow's SDC counts the
partitions' ``ring_clk`` pins into the mean, because OpenSTA cannot tell a
macro there, and so picks a register 7.66 ps from the one that OpenROAD
picks in the final database and that the hand-off SDC names. The check was
seen to fail on a copy of the c0a07cf views with the two
``set_input_delay`` lines of ``mig_ready`` removed from
``murrelet_hmu_func_fast.sdc``: ``mig_ready`` setup and hold "none"
against +212.33 and +34.31 ps, unexplained, and ``HANDOFF CHECK FAIL``.

Ring latency in the specification
=================================

Murrelet-HMU Interface, section 7.1, gave every node one ring cycle, where
the bench of run 017 measured two for each slice. The RTL registers the
ring at each slice's input (``ring_byte`` and ``ring_valid``) ahead of the
slice's node, and the top has an exit register after slice 2, so a byte
takes 11 ``ring_clk`` cycles through the ring: one in the top's node, one
in the ingress, two in each slice and one in the exit register. The
section now says so. The RTL is unchanged.

Not run
=======

``signoff run`` ran once for each level; the partitions' plain runs and
their ``--release`` runs are those of 77a99f2. The top's plain run ran at
77a99f2 and its ``--release`` run at c0a07cf. No check was skipped or
waived; the checks that ``signoff`` reports as not applicable are listed
in the verdict lines above.
