.. ============================================================================
.. 019_release.rst : release 1.0.1, clean build and sign-off of every level
.. ============================================================================

====================================================
Run 019: Release 1.0.1, clean build and sign-off
====================================================

Commit e4d4411 was cloned beside the locked limits, so that ``signoff lock``
judges the copies, with an empty ``build/``, and built with
``make -j3 -k signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=019``. The
partitions were built and signed off by that make. The top's first build
then showed two faults, and the checkout was brought forward twice, by
fast-forward only, to the candidate commit 7704152. Every stage and check
that a change reached ran again. The content stamps kept every stage whose
inputs were unchanged, and in particular every stage of both partitions.

==========  ===========================================================================
Commit      Change, and what ran again
==========  ===========================================================================
e4d4411     Clean build of every level; both partitions signed off and then passed
            ``signoff run --release``
b3c4f73     The ring trunk's middle buffer had the name of its net, which Verilator
            refused (scan flush) and which left the net without parasitics in flat
            timing, and the clk trunk routed on M5 from its pin; the top from its
            tree stage. Trunk-layer allowance for the arm landings and buffer spurs
03fdd93     The top's eco stage left a ``BUFx10`` with 98 loads at 334.8 ps of slew
            (limit 320 ps), because ``BUFx10`` was missing from its size list; the
            eco stage of every level. The partitions' eco databases came out
            byte for byte the same, so nothing after them ran again
7704152     Sizing took that net's slew only to 322.1 ps (SS) and 340.7 ps (FF); the
            eco stage now also clones a buffer with more than 48 loads on the slew
            list. The eco stage of every level ran again, and the partitions' eco
            databases were again the same
==========  ===========================================================================

The top's sign-off, the own checks and the hand-off views of the release
ran with ``make -j3 -k signoff-murrelet_hmu own-checks handoff handoff-check
SIGNOFF_FLAGS=--record HANDOFF_RUN=019`` at 03fdd93 and again at
7704152. The partitions' sign-off of e4d4411 stands for 7704152, because no file that their build
or their sign-off reads differs between the two commits. The recording run
rewrites ``runs/signoff.csv``, so ``build/handoff/MANIFEST`` marks the
checkout as changed in that file alone.

Verdicts
========

The verdicts of the candidate's build are listed in the following table.

================================  ===============  ===============  ================
Figure                            ``hmu_slice``    ``hmu_ingress``  ``murrelet_hmu``
================================  ===============  ===============  ================
``signoff run``                   SIGNOFF PASS     SIGNOFF PASS     SIGNOFF FAIL
``signoff run --release``         SIGNOFF PASS     SIGNOFF PASS     not run
Checks passed (plain run)         28               27               28, 1 failed
Setup slack, worst (ps)           +22.1            +35.0            +24.8 (own)
Hold slack, worst (ps)            +5.9             +7.6             +7.3 (own)
Static drop, worst rail           0.42%            0.31%            1.15% (VSS)
================================  ===============  ===============  ================

.. code-block:: text

   SIGNOFF PASS hmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hmu_ingress: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hmu_ingress: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  electrical   11 of 13 items passed, 98 s
           fail slew/func/SS: 1 pins over; worst port_buffer_2302124/A 0.3407 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst port_buffer_2302124/A 0.3407 ns (at most 0.32)

At 03fdd93 the top's sign-off ended with 28 checks passed and electrical
failed (45 pins at SS, 57 at FF, all loads of one net).

The ``lock`` check was judged and passed at every level. The top's slack
figures are those of the own hand-off check with the flow's SDCs. At
03fdd93 every pin over the limit was a load of ``place1242``, a
timing-driven placement buffer with 98 loads; at 7704152 its clone takes
49 of them and the net passes at every corner. The one pin left is the
input of ``port_buffer_230``, which the eco stage puts at a ``scan_out``
port on the north edge; the net that reaches it from a partition's pin is
left unbuffered at the top, and the eco stage does not size a partition's
output. Every other check of the top's sign-off of 7704152 passed.

.. code-block:: text

   SIGNOFF FAIL murrelet_hmu (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
==========

The project's own checks of the release build are given below.
``runs/019_flat_excerpts.txt`` holds the worst paths of each corner and
mode, the boundary hold, tree, trunk-layer and ``scan_en`` tables, written
by ``scripts/flat_excerpts.py``.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Flat timing, slow corner            setup +20.8 ps (func), hold +16.8 ps
Flat timing, fast corner            setup +216.7 ps, hold +5.9 ps
Boundary hold, fast, both modes     +10.2 ps over 21 classes, 794 endpoints
``scan_en``, slow corner            493.9 ps of 1,000, 20,236 of 20,236 pins
``clk`` tree, slow and fast         taps 3.4 and 3.3 ps, skew 52.4 and 36.1 ps
``ring_clk`` tree, slow and fast    taps 2.1 and 2.2 ps, skew 90.5 and 67.5 ps
Trunk layers                        18 of 18 nets within their allowance
Placed cells, whole block           126,677, logic 110,436
Hold buffers, share of cell area    slice 2.04%, ingress 1.69%, top 1.80%
SLVT, share of cells                slice 12.6%, ingress 17.5%, top 12.8%
Scan flush of the final netlists    28 chains of 28
Hand-off views alone (OpenSTA)      pass, no unconstrained endpoint
==================================  ==========================================

The boundary hold table covers 21 classes and 794 endpoints in each mode.
The worst class is ``u_slice2`` to the top (+10.2 ps over 55 endpoints),
the worst from the top into a partition is the ingress (+38.9 ps over 177
endpoints), and partition to partition the least is ``u_slice1`` to
``u_slice3`` on the ring (+104.1 ps). The session applied 0.95 and 1.05 to
every cell and net and 0.68 and 1.56 to the 18 SRAMs.

The five ``ring_clk`` taps lie within 2.1 ps at the slow corner and 2.2 ps
at the fast, against 17.7 ps and 1.5 ps in run 016. The ``ring_clk`` skew
of 90.5 ps is set by the top's own ring registers, which arrive from 217.5
to 308.0 ps against 229.6 to 237.5 ps in the partitions.

Not run or not part of this release
===================================

The bench phases and assertions of run 017 and the restored rows of run 020
came after the release commit and are not in this build. The tests of the
``assertions`` target ran on the RTL of the release at its own commit.
