.. ============================================================================
.. 026_release.rst : release 1.1 from a clean checkout, frozen outlines
.. ============================================================================

===================================================
Run 026: Release 1.1 from a clean checkout
===================================================

Run 026 builds release 1.1 again from a fresh clone with an empty
``build/`` and the locked limits in place, after four corrections: a write
to ``ID`` answers the ID, the outlines are the frozen constants of
Murrelet-HMU Integration, section 1.1, the hold-buffer share counts the eco
stage's buffers, and ``runs/signoff.csv`` takes every level's rows from
this run. The build ran in one checkout, brought forward by fast-forward;
``make`` ran only the stages whose inputs changed (the stages are stamped
by the content of their inputs). The table lists the starts.

======================  ========  ==============================================
Start                   Commit    What ran
======================  ========  ==============================================
01:35                   88f353b   ``make -j3 -k gds`` from an empty ``build/``:
                                  every level through GDS; the top's eco stage
                                  failed (below)
02:32                   0b97ead   the slice's sign-off: SIGNOFF FAIL, design
                                  (13 bench runs, at most 12)
02:52                   dd57d7e   the slice's sign-off again, the ID writes now
                                  opening the ``carryreset`` case: SIGNOFF PASS
04:10                   51928e9   ``make -j3 -k gds``: the eco stage of every
                                  level (its analysis changed), then the top's
                                  finish and GDS
05:21                   51928e9   the ingress's sign-off and idle power run
05:38                   51928e9   the top's sign-off (``-j 8``), and ``make -k
                                  own-checks handoff handoff-check
                                  power-idle-murrelet_hmu``
======================  ========  ==============================================

The partitions' eco stage, finish, views and GDS of the 04:10 start gave
files identical in every byte to those of the first start (SHA-256 of
``5_3_eco.odb``, ``6_final.def``, ``6_final.gds`` and the views), so the
slice's sign-off of 02:52 judged the same layout. The sign-off runs with
``--record`` are ``signoff run signoff/LEVEL.toml -j 4 --record --out
build/signoff/LEVEL`` (the top's with ``-j 8``).

Corrections in this run
=======================

- Write to ``ID``. The ring node loaded the ID into a response only for a
  read, so a write to ``ID`` answered status 2 with the data written. It
  now loads the ID for both. The project's own case ``carryreset`` opens
  with writes to ``ID`` at nodes 0, 1 and 4 to 7 and reads of it
  (``tests/cases/gen_idwrite.py``). On the RTL before the mend the case
  failed: "write of a5a5a5a5 to node 0 register 00: response carries
  a5a5a5a5, the register holds 484d5500". The writes first had a bench run
  of their own, which made 13, and ``signoff``'s design check allows 12.
- Frozen outlines. The floorplans now take the outlines as constants. The
  floorplan check fails another outline: ``tests/floorplan/run.sh`` narrows
  the slice's die by 2.16 um and reads "FAIL die 87.264 x 92.880 um, frozen
  89.424 x 92.880 um". The ingress no longer reads the slice's floorplan.
- Hold-buffer share. ``scripts/check_cells.py`` counts the eco stage's
  ``hold_eco_N`` buffers and holds their number to the eco log.
  ``tests/cells/run.sh`` renames the slice's 7,247 hold-repair buffers as
  the eco stage names its own: the former check passed that database at
  0.00%, and the check now fails it at 15.32%.
- Eco stage and setup. The top's first start failed its eco stage after
  three passes: setup read +33.90 ps before the first pass and -0.91 ps
  after it, at ``u_reader.mig_data[51]``, ``[54]`` and ``[61]``. The path
  runs from ``mig_ready`` through the port buffer that the first pass put
  there (43.4 ps), a hold buffer of global routing, an ``OR2x2`` and
  ``place1617``, a ``BUFx5`` with 64 loads at 129 ps of slew and 55 ps of
  wire to the next gate. No pass repaired setup. Each pass now also sizes
  up the buffers and inverters on the worst path to each endpoint under
  0 ps of setup slack, hold buffers aside, and clones those with many
  loads; the stage allows four passes.

Partitions
==========

The eco passes, the same in both starts:

.. code-block:: text

   hmu_slice:   eco: pass 1: worst slew 280.1 ps, worst cap ratio 0.601, setup WNS +26.44 ps, hold WNS +1.35 ps, 51 cells added, 0 sized, not clean
   hmu_slice:   eco: pass 2: worst slew 280.0 ps, worst cap ratio 0.601, setup WNS +26.46 ps, hold WNS +4.87 ps, 0 cells added, clean
   hmu_ingress: eco: pass 1: worst slew 277.1 ps, worst cap ratio 0.704, setup WNS +34.40 ps, hold WNS +1.17 ps, 186 cells added, 0 sized, not clean
   hmu_ingress: eco: pass 2: worst slew 265.4 ps, worst cap ratio 0.704, setup WNS +36.21 ps, hold WNS +3.95 ps, 0 cells added, clean

The ingress's first pass put hold buffers at 184 endpoints, most of them
scan inputs of the head filters, and its reroute stopped with DRT-1231 on
a pin beside the new cells; the stage's fallback routed 13,637 nets again
(about 40 minutes).

================================  ===============  ===============
Figure                            ``hmu_slice``    ``hmu_ingress``
================================  ===============  ===============
``signoff run --record``          SIGNOFF PASS     SIGNOFF PASS
Checks passed                     28               27
Setup slack, worst (ps)           +28.2            +41.5
Hold slack, worst (ps)            +4.5             +4.5
Die (um)                          89.424 x 92.880  48.168 x 196.560
Core (um)                         87.264 x 88.560  46.008 x 192.240
Utilization at floorplan          53.1%            43.1%
Hold buffers, share of area       3.47% (1,457 +  3.58% (1,862 +
                                  49 eco)          184 eco)
SLVT, share of cells              12.20%           16.59%
Cells as placed                   21,618           23,283
================================  ===============  ===============

Top
===

The tree stage made six leaf copies and moved three leaf buffers to their
registers. Global routing read hold WNS -6.1 ps before repair and +3.6 ps
after it. The eco stage's pass lines at the 04:10 start:

.. code-block:: text

   eco: pass 1: worst slew 321.3 ps, worst cap ratio 0.573, setup WNS +33.90 ps, hold WNS -6.08 ps, 301 cells added, 1 sized, not clean
   eco: pass 2: worst slew 327.3 ps, worst cap ratio 0.573, setup WNS -0.91 ps, hold WNS +5.00 ps, 2 cells added, 4 sized, not clean
   eco: pass 3: worst slew 304.7 ps, worst cap ratio 0.573, setup WNS +23.82 ps, hold WNS +4.99 ps, 1 cells added, 1 sized, not clean
   eco: pass 4: worst slew 294.0 ps, worst cap ratio 0.573, setup WNS +23.82 ps, hold WNS +5.02 ps, 0 cells added, clean

The first start's passes 1 and 2 were the same; its third pass sized one
buffer for slew, found setup still at -0.91 ps, and failed the stage.

``signoff run --record`` of the top (``-j 8``, 05:38): **SIGNOFF PASS**,
29 checks passed (``lock`` judged, ``levels`` passed on the partitions'
own runs of this build; not applicable: frozen, antenna, rebuilt, faults,
record), setup +43.8 ps, hold +2.5 ps, die 286.848 x 200.880 um (57,622.0
um2), core 282.528 x 196.560 um, drc on its windows and mutants passed.
The hold-buffer share of the top is 5.57% of its cell area (1,145 of hold
repair and 78 of the eco stage).

Own checks
==========

``make -k own-checks`` and ``tests/flat/run.sh`` on this build:

====================================  ==============================  =======
Check                                 Figure                          Verdict
====================================  ==============================  =======
Flat setup, slow, func / shift        +44.5 / +679.8 ps               PASS
Flat hold, fast, func / shift         +2.5 / +2.5 ps                  PASS
Flat hold, slow                       +8.7 ps                         PASS
Hold across partition boundaries      +22.5 ps, 21 classes, 794       PASS
                                      endpoints (19,350 in shift)
SRAM pins, slow: setup / hold         +133.0 / +94.7 ps (estimate)    PASS
SRAM pins, fast: setup / hold         +487.8 / +23.1 ps (estimate)    PASS
``clk`` tree, slow / fast: spread,    3.6, 330.3, 44.8 ps /           PASS
insertion, skew                       3.9, 226.6, 40.0 ps
``ring_clk`` tree, slow / fast        3.1, 227.1, 27.5 ps /           PASS
                                      3.8, 165.4, 24.6 ps
``scan_en``, slow, shift              557.6 ps of 1,000; share 229.7  PASS
                                      of 500 ps; 20,495 of 20,495
Trunk layers                          2 of 9 judged nets fail         FAIL
Hold buffers, share of cell area      slice 3.47%, ingress 3.58%,     PASS
                                      top 5.57%, eco stage's counted
SLVT, share of cells                  slice 12.20%, ingress 16.59%,   PASS
                                      top 9.23%
Floorplan checks, every level         frozen outlines                 PASS
Four-state reset, latency             none unknown; 11 cycles         PASS
Scan flush, final netlists            28 chains                       PASS
Assertions, 36 runs                   as built and skewed             PASS
Hand-off check                        see below                       FAIL
====================================  ==============================  =======

The skew figures count the flop clock pins, gated or not; the SRAM clock
pins lead them by design and count toward insertion only. The trunk-layer
check judges nine hand-built nets over 20 um: ``clk_htree_trunk`` (99.6%
on M6 and M7), ``ring_htree_trunk`` (99.4%), the arms and nodes pass;
``clk_gates`` (31.8%, 80.1 of 147.0 um on M5) and ``ring_top`` (9.3%,
79.5 of 102.6 um on M5) fail.

Cells as placed
---------------

``make placed-cells``, against release 1.0.1 (run 021):

================  =========  =========  ===========  ================
Level             Logic      Clock      Hold and     Cells
                             tree       repair
================  =========  =========  ===========  ================
Ingress           19,049     1,353      2,881        23,283 (29,406)
Each slice        18,217     686        2,715        21,618 (21,638)
Top's own         8,054      444        2,266        10,764 (10,654)
Block             99,971     4,541      16,007       120,519 (126,612)
================  =========  =========  ===========  ================

Hand-off check
--------------

``make handoff`` wrote the views (``build/handoff/MANIFEST`` names run
026), and ``make handoff-check`` (``tests/handoff/run.sh``) failed on the
causes of run 025: every shift session, hand-off and flow alike, finds the
registers behind the clock gates unconstrained (1,762 at the slice, 4,576
at the ingress, 1,709 at the top), since an ICG whose test enable is held
at 1 passes no rising edge in OpenSTA; and port slacks of the top differ
between the hand-off views and the flow's constraints beyond the check's
excuse (31 in the slow functional session, 508 in the typical functional
session, 217 and 187 in the slow and typical shift sessions). No
constraint line differs. The partitions' sessions otherwise agree within
the check's limits.

Power
-----

Block power as placed on the sustained workload at the typical corner,
from the power check of each level's plain sign-off run, by
``scripts/power/power_table.py`` against release 1.0.1 (run 021):

========================  ===========  ===========
Figure (mW)               1.0.1        1.1
========================  ===========  ===========
Clock network             30.48        15.60
Sequential                25.00        10.46
Combinational             5.10         4.27
SRAMs (estimate)          141.84       141.84
Total                     202.41       172.16
Clock plus sequential     55.48        26.06
========================  ===========  ===========

The clock plus sequential power falls by 53.0%, against the target of at
least 30%. By level: slice 2.76 mW clock and 1.86 mW sequential (5.06
and 3.86 in 1.0.1), ingress 3.17 and 2.36 (7.33 and 7.35), top's own 1.41
and 0.67 (2.90 and 2.24). On the idle case (``make power-idle``, the
signoff power check on ``signoff/idle/``) the block reads 14.07 mW of
clock and 8.76 mW of sequential power, 22.83 mW in all against release
1.0.1's 55.18 mW (58.6% less, no target).

Release runs
============

Commit 1c4a156 holds the ``runs/signoff.csv`` of the three plain runs
above. From that checkout, with the build unchanged, ``signoff run
signoff/LEVEL.toml --release --out build/signoff-release/LEVEL`` ran on
every level without ``--record`` (``-j 3`` for the partitions, ``-j 8``
for the top, side by side from 06:03), so that the record check judged
each level against the committed rows:

================  ==================  ============  ======================
Level             Verdict             Checks        Record check
================  ==================  ============  ======================
``hmu_slice``     SIGNOFF PASS        29 passed     PASS, 17 of 17 items
``hmu_ingress``   SIGNOFF PASS        28 passed     PASS, 17 of 17 items
``murrelet_hmu``  SIGNOFF PASS        30 passed     PASS, 17 of 17 items
================  ==================  ============  ======================

Every level passed, with ``lock`` judged; the top's ``levels`` check
passed on the partitions' plain runs of this build. Release 1.1 is signed
off at commit 1c4a156.
