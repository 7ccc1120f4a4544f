.. ============================================================================
.. 012_closure_rebuild.rst : every level rebuilt with the closure changes
.. ============================================================================

=====================================================
Run 012: Every level rebuilt with the closure changes
=====================================================

Every level was rebuilt from synthesis with the changes of runs 011 and 013
(commit 72ae656, with the working copy of the scan and grid commits before
it): the ingress's eight scan chains and the top's 28 scan ports, the new
top grid and bumps, the H-tree's ring_clk, channel and SRAM balance, GDS
streamed without dates, and the shared timing report. Both partitions and
the top then went through the full ``signoff run``, each with
``--record``. The slice's database came out as in run 008.

Results
=======

The verdicts and main figures are given below. Slack is the worst over
both modes and the slow, typical and fast corners.

================================  ===============  ===============  ================
Figure                            ``hmu_slice``    ``hmu_ingress``  ``murrelet_hmu``
================================  ===============  ===============  ================
Verdict                           SIGNOFF PASS     SIGNOFF PASS     SIGNOFF FAIL
Setup slack, worst (ps)           +23.1            +40.5            +35.6
Hold slack, worst (ps)            +6.0             +7.3             +2.3
Static drop, worst rail           0.47%            0.27%            4.89% (VSS)
Die area (um2)                    8,305.7          9,467.9          57,622.0
Power, typical corner (mW)        43.8             16.3             210.2
Router and DRC violations         0 and 0          0 and 0          0 and 0
================================  ===============  ===============  ================

The top passed 27 checks, DRC and LVS among them. Its ``clocks`` check
failed only on the pending row, since the port skew it stood for now
passes:

.. code-block:: text

   port_skew/func/SS/clk  0.010436 ns (at most 0.05), u_list1.in_data[14]$_DFF_P_/CLK at 0.2726, mean 0.2621
   fail pending/*: nothing fails under the pending row murrelet_hmu:clocks: remove the row

The drop passed on VDD and failed on VSS:

.. code-block:: text

   drop/VSS  fail  4.8903 % (at most 1.5), 34.2 mV at clkbuf_2_0_0_clk_channel (118.422, 104.76)
   drop/VDD  pass  1.0981 % (at most 1.5), 7.69 mV at u_slice3 (204.84, 48.6)

Routing with the new grid
=========================

The top's global route had no overflow on any layer; the straps leave
M6 at 5.3% and M7 at 0.5% of their remaining capacity in use. Detailed
routing ended with no violation, and the eco stage routed 404 nets again,
from 1,553 violations after its first pass to none after five.

.. code-block:: text

   M6              580982         30930            5.32%             0 /  0 /  0
   M7              617721          3077            0.50%             0 /  0 /  0
   Total          2949453        230367            7.81%             0 /  0 /  0

Cause and fix
=============

All 194 instances whose VSS drop exceeded 9.5 mV stood at y = 104.76 um,
the VSS rail of the row just outside ``u_slice0`` and ``u_slice1``'s south
halo. ``pdngen`` ends the top's M5 straps short of the partitions, so that
rail met its first via 90 um away, at the channel ends. Run 011 had found
the same row at ``clk_htree_top``, and the cure it tried, a larger row halo
at ``tapcell``, cut no row. A hard placement blockage over the row was tried
next and failed detailed placement, because ``tapcell`` had already put
taps there (``DPL-0033``). The top's floorplan now cuts that row out beside
every slice and SRAM before taps and rails are made; a trial floorplan and
placement left no cell there (108 in run 012). The sign-off of the rebuilt
top is run 015.

Own checks
==========

``make own-checks`` passed on the run-012 databases. The figures are given
below.

================================  ======================================
Check                             Result
================================  ======================================
Flat timing, slow corner          setup +33.2 ps (func), hold +26.6 ps
Flat timing, fast corner          setup +203.9 ps, hold +2.3 ps
Clock tree, ``clk``, slow         taps 6.2 ps, insertion 319.8 ps,
                                  skew 57.9 ps
Clock tree, ``ring_clk``, slow    taps 18.6 ps, insertion 247.4 ps,
                                  skew 84.1 ps
Clock tree, fast                  ``clk`` taps 6.4, skew 50.5 ps;
                                  ``ring_clk`` taps 1.5, skew 39.6 ps
Hold buffers, share of cell area  slice 2.03%, ingress 1.65%, top 1.64%
SLVT, share of cells              slice 12.6%, ingress 17.6%, top 13.0%
Scan flush of the final netlists  28 chains of 28
Four-state and latency            pass (latency 11 cycles)
================================  ======================================

The worst flat hold path is a scan path of the top's own, from
``u_list0.in_data[24]`` to ``u_list2.in_data[23]``'s scan input, at the
same 2.3 ps as the top's own sign-off. The ring_clk taps keep 1.4 ps of
their 20 ps at the slow corner; the tap delays were set on placement
estimates, where the taps lay within 1.5 ps.
