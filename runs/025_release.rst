.. ============================================================================
.. 025_release.rst : release 1.1, the top through its eco stage and sign-off
.. ============================================================================

===================================================
Run 025: Release 1.1, the top to sign-off
===================================================

Run 025 takes run 024's build of release 1.1 forward. Its checkout was
brought forward by fast-forward, and ``make`` ran only the stages whose
inputs changed (the stages are stamped by the content of their inputs, not
by dates). The table lists the starts.

======================  ========  ==============================================
Start                   Commit    Stages that ran, and why the run went on
======================  ========  ==============================================
14:21 (run 024's        54bba43   eco, finish, views and GDS of both partitions
build)                            (their eco stage changed), their sign-off with
                                  and without ``--release``; the top from its
                                  tree stage to GDS; the top's sign-off failed
                                  its clocks check and was stopped
15:48 (the same build,  b58ebd8   the top from its tree stage (its tree script
copied)                           changed), then ``make -j4 -k signoff``
======================  ========  ==============================================

The commands were ``make -j3 -k signoff SIGNOFF_FLAGS=--record
HANDOFF_RUN=025`` at the first start, and ``make gds-murrelet_hmu``, then
``make -j4 -k signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=025``, at the
second. The ``--release`` runs are ``signoff run signoff/LEVEL.toml
--release -j 4 --out build/signoff-release/LEVEL``.

Causes found in run 024's top, and their fixes
==============================================

Run 024's top failed its eco stage on hold at the SI pins of ``u_list0``'s
input registers. Global routing's hold repair had left them at -47.5 ps.
The path report gave the cause: the clock pin of
``u_list0.in_data[26]`` hung on ``clknet_4_11__leaf_clk_channel``, whose
leaf buffer stood at x = 147 um, in the vertical channel, while its eleven
registers stood at x = 241 to 245 um, east of the slices. The clock there
arrived 90.8 ps after the leaf buffer's output, with 273.4 ps of slew. The
tree builder puts its buffers on the points of an H-tree over the sinks'
box, and legalization took the points inside the slices to the nearest
channel: all 16 leaf buffers of the channel branch stood at x = 143 to
160 um.

- The top's tree stage (``flow/murrelet_hmu/htree.tcl``) now splits every
  leaf net with a register more than 30 um from its buffer into clusters
  no wider than 20 um. The clusters within reach stay on the leaf buffer,
  and every other cluster gets a copy of it at its centre, driven from the
  leaf buffer's own input; a leaf with no cluster within reach moves to its
  nearest cluster. The first start skipped every leaf net that held one of
  the tree builder's dummy loads (``clkload``), so eight far leaves stayed,
  and ``signoff``'s clocks check failed on them (below); the second start
  counts those nets as leaves too.
- The eco stage puts hold buffers in by slack, one for each 12 ps short of
  the 5 ps margin (a ``BUFx2`` with one load gave 12.6 to 16.6 ps at the
  fast corner there), where it put one an endpoint a pass. Endpoints
  within 7 ps of the margin still get one buffer, so the partitions'
  passes are unchanged.
- The eco stage sizes scan flops (``SDFHx1`` to ``SDFHx4``) for slew, and
  its buffer list holds ``BUFx4f``, ``BUFx5`` and ``BUFx12``, which run
  024's top needed.
- A third eco pass whose findings all lie under the stage's own margins
  (slew between 300 and 320 ps, hold met but under 5 ps) now ends the
  stage, since its database meets every sign-off limit. On the first
  start the top's second pass sized a placement buffer that drove 318.1 ps
  of slew, and the third read 300.2 ps and asked for one more size.

Partitions
==========

The partitions' eco stage ran again because its script changed. Its
passes were those of run 024 (slice: hold WNS -4.20, then +4.07 ps, clean
at pass 2; ingress: clean at pass 1), and every figure below equals run
024's.

================================  ===============  ===============
Figure                            ``hmu_slice``    ``hmu_ingress``
================================  ===============  ===============
``signoff run``                   SIGNOFF PASS     SIGNOFF PASS
``signoff run --release``         SIGNOFF PASS     SIGNOFF PASS
Checks passed (plain run)         28               27
Checks passed (``--release``)     29               28
Setup slack, worst (ps)           +14.0            +35.7
Hold slack, worst (ps)            +2.8             +2.5
Hold buffers, share of area       3.36%            3.58%
SLVT, share of cells              12.77%           20.63%
Die area (um2, goal)              8,125.1 (8,306)  7,939.5 (9,468)
================================  ===============  ===============

Top, first start (commit 54bba43)
=================================

The tree stage made one leaf copy and moved six leaf buffers. Global
routing read hold WNS -17.7 ps before repair and -9.3 ps after it (run
024: -21.6 and -47.5 ps). The eco stage's pass lines were:

.. code-block:: text

   eco: pass 1: worst slew 291.8 ps, worst cap ratio 0.554, setup WNS +74.95 ps, hold WNS -5.12 ps, 311 cells added, 0 sized, not clean
   eco: pass 2: worst slew 318.1 ps, worst cap ratio 0.554, setup WNS +31.82 ps, hold WNS +4.98 ps, 1 cells added, 1 sized, not clean
   eco: pass 3: worst slew 300.2 ps, worst cap ratio 0.554, setup WNS +31.82 ps, hold WNS +5.02 ps, 0 cells added, within the sign-off limits with 1 repairs under the margins left

``signoff run --release`` on this top reported 24 checks passed before it
was stopped (lock, placement, size, structure, design, equiv, crossings,
grid, parasitics, electrical, slack, corners, routing, constrained,
exceptions, sdc, power, bench, macros, coverage, rtl, lvs, ir, gatesim),
and failed ``clocks``, as did the plain run: 100.95 ps of clock slew at the
typical corner on ``u_list3.in_data[7]$_DFF_P_/CLK`` against 60 ps, 30
of 1,928 clock pins over, in both modes. The eight leaf nets that the tree
stage had skipped for their dummy loads were still far: the worst,
``clknet_4_8__leaf_clk_channel``, reached 126 um from its buffer. The run
and its ``--release`` twin were stopped, and the second start rebuilt the
top from its tree stage.

The own checks ran on this first top under ``make -k``; they are not the
release's, and are listed for what they showed:

- Flat timing (``make flat``): setup +62.9 ps (slow, func), hold +2.5 ps
  (fast, func and shift), hold across partition boundaries +18.5 ps over
  21 classes and 794 endpoints (19,350 in shift), SRAM pins setup +506.2
  and hold +22.0 ps at the fast corner.
- Trees (slow / fast): ``clk`` tap spread 3.1 / 3.1 ps, insertion 345.1 /
  239.8 ps, skew 59.7 / 52.0 ps; ``ring_clk`` 2.8 / 3.4 ps, 239.0 / 175.6
  ps, 29.4 / 25.1 ps. The ``ring_clk`` skew is under the 50 ps aim (98.5
  ps in release 1.0.1).
- ``scan_en`` (slow, shift): 573.9 ps worst, partitions' share 222.3 of
  500 ps, 20,495 of 20,495 pins reached, PASS.
- Trunk layers: FAIL. Six hand-built nets over 20 um keep less than 80% of
  their wire on M6 and M7: ``clk_htree_trunk`` 0.0% (97.0 of 97.4 um on
  M5), ``ring_htree_trunk`` 0.2%, ``clk_gates`` 46.2%, ``ring_top``
  61.9%, ``ring_htree_east_node`` 64.7% and ``ring_htree_west_node``
  78.4%. The figures are the same on the routed database before the eco
  stage, so detailed routing set them. The check itself first stopped at
  the gate branch's delay chain (``clk_gates_delay_*`` was missing from
  its list of hand-built cells) and said that ``clk_htree_gates`` was not
  reached from a clock pin; with the list corrected it judges
  ``clk_gates`` as above.
- Hand-off check: FAIL. Every shift session, hand-off and flow alike,
  finds unconstrained endpoints (1,762 at the slice, 4,576 at the ingress,
  1,709 at the top): the registers behind the clock gates, since an ICG
  whose test enable is held at 1 passes no rising edge in OpenSTA. At the
  top, 508 port slacks differ by up to 2.18 ps in the slow functional
  session and 374 in the slow shift session, beyond the check's 1 ps
  excuse for a moved reference pin, and two ``set_max_delay`` lines of the
  typical and fast shift sessions differ between the hand-off and the flow
  constraints.
- Floorplan and cell checks of the partitions, the four-state, latency and
  assertion runs passed.

Top, second start (commit b58ebd8)
==================================

The tree stage made seven leaf copies and moved eleven leaf buffers.
Global routing read hold WNS -6.5 ps before repair and -7.3 ps after it.
The eco stage's pass lines were:

.. code-block:: text

   eco: pass 1: worst slew 346.7 ps, worst cap ratio 0.562, setup WNS +79.63 ps, hold WNS -5.64 ps, 318 cells added, 1 sized, not clean
   eco: pass 2: worst slew 286.2 ps, worst cap ratio 0.562, setup WNS +40.17 ps, hold WNS +4.93 ps, 0 cells added, clean

``signoff run --release`` on this top failed one check, ``clocks``, as
the plain run did (verdicts below): 77.0 ps of clock slew at the typical
corner on ``u_node.u_bridge.reg_write$_DFFE_PP_/CLK`` against 60 ps, 8 of
1,928 clock pins over, in both modes. All eight hang on one leaf that a
repeater of the tree builder's clock-net repair, ``wire2103``, drives from
(199.1, 104.2) um, 85 um from the registers at x = 241 to 244 um; the leaf
split took only the tree builder's own ``clkbuf_`` buffers as leaf
drivers. Commit 8d0550b takes ``wire*`` drivers in too; a trial of it is
below.

Own checks on this top (``make -k signoff``):

====================================  ==============================  =======
Check                                 Figure                          Verdict
====================================  ==============================  =======
Flat setup, slow, func / shift        +64.4 / +672.8 ps               PASS
Flat hold, fast, func / shift         +1.0 / +1.0 ps                  PASS
Flat hold, slow                       +16.7 ps                        PASS
Hold across partition boundaries      +14.0 ps, 21 classes, 794       PASS
                                      endpoints (19,350 in shift)
SRAM pins, slow: setup / hold         +142.8 / +111.8 ps (estimate)   PASS
SRAM pins, fast: setup / hold         +506.2 / +22.0 ps (estimate)    PASS
``clk`` tree, slow: spread,           5.1, 342.0, 56.3 ps             PASS
insertion, skew
``clk`` tree, fast                    4.7, 241.2, 51.8 ps             PASS
``ring_clk`` tree, slow               3.0, 239.1, 31.0 ps             PASS
``ring_clk`` tree, fast               3.4, 175.6, 26.1 ps             PASS
``scan_en``, slow, shift              627.4 ps of 1,000; share 222.6  PASS
                                      of 500 ps; 20,495 of 20,495
Trunk layers                          5 of 9 judged nets fail         FAIL
Hold buffers, share of cell area      slice 3.36%, ingress 3.58%,     PASS
                                      top 4.85%
SLVT, share of cells                  slice 12.77%, ingress 20.63%,   PASS
                                      top 8.87%
Floorplan checks, every level                                         PASS
Hand-off check                        see below                       FAIL
====================================  ==============================  =======

The skew figures count the flop clock pins, gated or not; the SRAM clock
pins lead them by design (the SRAM clock lead) and count toward insertion
only. The
``ring_clk`` skew of 31.0 ps is under the 50 ps aim (98.5 ps in release
1.0.1). The trunk-layer check ran with the script of commit b58ebd8 in the
build, which still stopped at the gate branch's delay chain; run by hand
with the corrected script of commit 8021e0e on this database, it judges 9
nets, and five fail: ``clk_htree_trunk`` 0.0% on M6 and M7 (93.2 of 97.4
um on M5), ``ring_htree_trunk`` 0.2%, ``ring_top`` 61.4%,
``ring_htree_east_node`` 64.8% and ``ring_htree_west_node`` 78.4%;
``clk_gates`` passes at 80.8%.

The hand-off check failed on the same causes as on the first top: every
shift session finds the gated registers unconstrained (1,762, 4,576 and
1,709 at the three levels), in the flow's constraints as in the hand-off
views; at the top, 31 port slacks of the slow functional session and 405
of the slow shift session differ beyond the check's excuse, and four
constraint lines of the slow shift session differ.

Verdicts of the second top
--------------------------

``signoff run`` of this top (``make -j3 -k signoff``): SIGNOFF FAIL, 27
checks passed; failed ``clocks`` (above) and ``levels``. ``signoff run
--release``: SIGNOFF FAIL, 27 checks passed; failed ``clocks``, ``levels``
and ``record``. ``levels`` failed in both because each top run started
while the partitions' own runs in this build were still running ("no run
of its own has judged this GDS"): the Makefile let the top's sign-off
start beside them, and now makes it wait for them. ``record`` failed
because ``runs/signoff.csv`` still held release 1.0.1's top (die area
57,622 against 55,279 um2, power 210.41 against 15.909 mW, excepted
endpoints 284 against 1,846): the plain run with ``--record`` renews it,
and a ``--release`` run has to follow it. In both runs the drc check passed on 118 of
588 windows, and the mutants check passed with the two survivors listed
in ``signoff/pending``.

Power
-----

Block power as placed on the sustained workload at the typical corner,
from the sign-off power check of each level (the partitions' plain runs,
and the second top's ``--release`` run, whose power check passed), by
``scripts/power/power_table.py`` against release 1.0.1 (run 021):

========================  ===========  ===========
Figure (mW)               1.0.1        1.1
========================  ===========  ===========
Clock network             30.48        15.85
Sequential                25.00        10.44
Combinational             5.10         4.39
SRAMs (estimate)          141.84       141.84
Total                     202.41       172.52
Clock plus sequential     55.48        26.28
========================  ===========  ===========

The clock plus sequential power falls by 52.6%, against the target of at
least 30%. The top's own part fell from 2.90 to 1.52 mW of clock and
from 2.24 to 0.67 mW of sequential power. On the idle case the block
reads 14.33 mW of clock and 8.76 mW of sequential power, 23.09 mW in all
against release 1.0.1's 55.18 mW (58.2% less, no target).

Cells as placed
---------------

``make placed-cells`` on the second top's build, against release 1.0.1
(run 021):

================  =========  =========  ===========  ================
Level             Logic      Clock      Hold and     Cells
                             tree       repair
================  =========  =========  ===========  ================
Ingress           19,088     1,347      2,929        23,364 (29,406)
Each slice        17,996     692        2,688        21,376 (21,638)
Top's own         8,053      446        2,257        10,756 (10,654)
Block             99,125     4,561      15,938       119,624 (126,612)
================  =========  =========  ===========  ================

The block's logic fell by 11,311 cells, from 110,436 to 99,125, with the
feedback muxes that the gates replaced; the 255 gates count as logic.
Scan flush of all chains through the final netlists passed.

Trial of commit 8d0550b
=======================

The top was built again from its tree stage at commit 8d0550b in a copy of
the second top's build. The tree stage made eight leaf copies and moved 14
leaf buffers. The eco stage's pass lines were:

.. code-block:: text

   eco: pass 1: worst slew 278.4 ps, worst cap ratio 0.571, setup WNS +72.77 ps, hold WNS -13.30 ps, 328 cells added, 0 sized, not clean
   eco: pass 2: worst slew 315.9 ps, worst cap ratio 0.571, setup WNS +21.34 ps, hold WNS +5.02 ps, 0 cells added, 1 sized, not clean
   eco: pass 3: worst slew 298.6 ps, worst cap ratio 0.571, setup WNS +21.34 ps, hold WNS +5.02 ps, 0 cells added, clean

``signoff run signoff/murrelet_hmu.toml --only clocks`` on it: PASS, 16 of
16 items. ``make flat`` on it (``tests/flat/run.sh``):

====================================  ==============================  =======
Check                                 Figure                          Verdict
====================================  ==============================  =======
Flat setup, slow, func / shift        +55.0 / +674.3 ps               PASS
Flat hold, fast, func / shift         +2.5 / +2.5 ps                  PASS
Flat hold, slow                       +18.4 ps                        PASS
Hold across partition boundaries      +8.5 ps, 21 classes, 794        PASS
                                      endpoints (19,350 in shift)
SRAM pins, slow: setup / hold         +142.8 / +102.5 ps (estimate)   PASS
SRAM pins, fast: setup / hold         +506.2 / +22.0 ps (estimate)    PASS
``clk`` tree, slow / fast: spread,    3.3, 348.2, 65.0 ps /           PASS
insertion, skew                       3.2, 250.9, 63.1 ps
``ring_clk`` tree, slow / fast        3.9, 238.7, 29.5 ps /           PASS
                                      4.1, 174.1, 24.3 ps
``scan_en``, slow, shift              591.7 ps; share 222.2 of 500    PASS
Trunk layers                          6 of 9 judged nets fail         FAIL
====================================  ==============================  =======

The six trunk nets that fail: ``clk_htree_trunk`` 0.0%, ``ring_htree_trunk``
0.2%, ``clk_gates`` 48.2%, ``ring_top`` 61.6%, ``ring_htree_east_node``
64.9% and ``ring_htree_west_node`` 78.4% on M6 and M7.

``signoff run signoff/murrelet_hmu.toml -j 4 --record`` on this top, with
the partitions' runs of the second top's build (the same GDS and RTL)
copied beside it: **SIGNOFF PASS**, 29 checks passed (``lock`` judged,
``levels`` passed; not applicable: frozen, antenna, rebuilt, faults,
record), setup +54.9 ps, hold +4.2 ps, drc on its windows passed, mutants
passed with the two survivors of ``signoff/pending``. ``runs/signoff.csv``
carries this run's top figures. ``signoff run --release`` did not run on
this top, nor did the hand-off views, the hand-off check or the power runs:
the session ended first. This top is therefore signed off by the plain run
only, and release 1.1 as a whole is not: the ``--release`` run, the
trunk-layer and hand-off checks remain.
