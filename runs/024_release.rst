.. ============================================================================
.. 024_release.rst : release 1.1, clean build with clock gates
.. ============================================================================

==============================================
Run 024: Release 1.1, clean build with gates
==============================================

The release 1.1 candidate was cloned beside the locked limits into a new
checkout with an empty ``build/`` and built with
``make -j3 -k signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=024``. The first
start, at commit fb00b2a, was stopped in the partitions' routing when the
early constraint check of CI failed on the SRAMs' early check derate
(below); the build was then started again from an empty ``build/`` at
commit bf2fdfc. Four faults of the eco stage and of the top's tree stage
followed, and each time the checkout was brought forward by fast-forward
and ``make`` ran again, so that only the stages whose inputs changed ran
again. The table lists the starts.

======================  ========  ==============================================
Start                   Commit    Stages that ran, and why the run stopped
======================  ========  ==============================================
05:47 (empty build)     fb00b2a   partitions to routing; stopped for the derate
06:09 (empty build)     bf2fdfc   partitions to eco; slice eco stopped, DRT-1231
07:05                   a29f491   eco of both partitions; the retry read no pin
07:16                   57531fc   eco of both partitions; slice eco failed three
                                  passes with every hold slack met
07:57                   8674648   partitions signed off; top eco left four
                                  registers' outputs at 452.8 ps of slew
09:19                   d4e1fbd   top from its tree stage; top eco failed three
                                  passes, and the build stopped there
======================  ========  ==============================================

Faults on the way
=================

``signoff``'s ``sdc`` check failed the early ``-cell_check`` derate of
0.67 on both SRAMs ("the derate helps, by 33%"): one SDC serves both
corners, and the factor relaxes the hold check at the slow corner too. The
setup check keeps the late factor of 1.56, and the hold check the typical
hold time.

The slice's eco stage stopped in its detailed route with DRT-1231 on the D
pin of ``u_queue.g_entry[5].entry[30]``, a net that it had not touched,
beside new hold buffers. The stage now routes again the nets of every cell
within 3 um of a new or moved cell (6,954 nets at the slice, 11,724 at the
ingress), and that route passed. Its three passes then read hold WNS -4.20,
+4.07 and +4.95 ps and failed, because endpoints stayed under the 5 ps
repair margin; a pass is now clean once every slack is met.

The top's first eco pass read 452.8 ps of slew on the outputs of four ring
exit registers, which the tree stage had moved beside the ring tap while
their placement buffers stayed at the registers' old place, 158 to 168 um
away, on the way to the ``ring_out`` ports near the tap. The buffers now
move to halfway between the register and the chain's end (38 to 41 um).

Partitions
==========

The partitions' verdicts are listed in the following table.

================================  ===============  ===============
Figure                            ``hmu_slice``    ``hmu_ingress``
================================  ===============  ===============
``signoff run``                   SIGNOFF PASS     SIGNOFF PASS
``signoff run --release``         SIGNOFF PASS     SIGNOFF PASS
Checks passed (plain run)         28               27
Setup slack, worst (ps)           +14.0            +35.7
Hold slack, worst (ps)            +2.8             +2.5
Eco passes                        2 (clean)        1 (clean)
Hold buffers, share of area       3.36%            3.58%
SLVT, share of cells              12.77%           20.63%
Die area (um2, goal)              8,125.1 (8,306)  7,939.5 (9,468)
================================  ===============  ===============

The outlines are smaller than release 1.0.1's (8,305.7 and 9,467.9 um2),
since the floorplan sizes each partition from its cell area at a fixed
utilization and the removed feedback muxes gave area back. Both stay
within the locked die-area goals.

Power of the partitions on the sustained workload, typical corner, from
their sign-off power check, against release 1.0.1 (run 021):

====================  ===========  ===========  =============  ===========
Figure (mW)           Slice 1.0.1  Slice 1.1    Ingress 1.0.1  Ingress 1.1
====================  ===========  ===========  =============  ===========
Clock network         5.06         2.78         7.33           3.20
Sequential            3.85         1.86         7.35           2.35
Combinational         0.84         0.81         1.66           1.07
SRAMs (estimate)      34.05        34.05        0.00           0.00
Total                 43.81        39.50        16.34          6.62
====================  ===========  ===========  =============  ===========

On the idle case the slice reads 2.60 mW of clock network and 1.63 mW of
sequential power, and the ingress 2.41 and 1.56 mW.

Top
===

The top's tree stage gave taps within 0.8 ps for ``ring_clk`` and the
slice and ingress ``clk`` taps at 119.5 and 120.2 ps. The top's 114 ring
registers, with the 17 exit and node output registers and 40 of their
chain buffers moved beside the ring tap, came to a mean of 220.7 ps against
the partitions' 231.7 ps, and the 1,305 gated registers to 318.2 ps against
the east column's 319.4 ps (slow corner, estimated parasitics, top alone).
The first global route needed two extra iterations, against more than 40
with the tree builder's double spacing on the gates' root nets (a trial
before commit b0d2441).

The top's eco stage failed. Its pass lines were:

.. code-block:: text

   eco: pass 1: worst slew 333.7 ps, worst cap ratio 0.620, setup WNS +88.88 ps, hold WNS -27.30 ps, 313 cells added, 0 sized, not clean
   eco: pass 2: worst slew 333.8 ps, worst cap ratio 0.620, setup WNS +40.02 ps, hold WNS -16.72 ps, 6 cells added, 0 sized, not clean
   eco: pass 3: worst slew 333.8 ps, worst cap ratio 0.620, setup WNS +39.40 ps, hold WNS -5.70 ps, 0 cells added, not clean
   Error: eco.tcl, 455 eco: 3 passes not clean

Two causes were read from the logs, and neither is fixed in this run:

- Hold at the SI pins of ``u_list0``'s input registers. Global routing's
  hold repair left them at -47.5 ps, and the eco stage puts one buffer in
  front of an endpoint a pass, about 11 ps, so three passes came to
  -5.7 ps. The tree stage moved several of these port registers between
  leaves up to 28 ps apart, while their chain order stayed as stitched at
  placement.
- Slew of 333.8 ps at the output of ``u_list0.in_data[8]``, an
  ``SDFHx1`` that drives a long chain hop; the stage sizes only buffers
  and inverters, and keeps a flop as it is.

The next run should size flops in the eco stage, let a hold repair cover
an endpoint's whole slack in one pass, and find why global routing's hold
repair left the ``u_list0`` chain hops short.

Not run
=======

The top has no final database, so its sign-off, the own checks across all
levels (flat timing with the 15 ps hold aim, trees through the gates and
skew, trunk layers, ``scan_en``, boundary hold, placed cells, scan flush),
the hand-off views and their check, and the block's power table did not
run on release 1.1. The partitions' figures above stand. With release
1.0.1's top figures in place of the top's own, an estimate and not a
result, the block's clock plus sequential power would fall from 55.48 to
29.24 mW (47%). ``doc/images/hmu_slice_final.png`` shows the slice of this
run, and ``doc/images/murrelet_hmu_route_024.png`` the top after detailed
routing, before its failed eco stage.
