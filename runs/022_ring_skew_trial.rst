.. ============================================================================
.. 022_ring_skew_trial.rst : second top tap for the west ring registers
.. ============================================================================

===================================================
Run 022: Second top tap for the west ring registers
===================================================

The ``ring_clk`` flop skew of release 1.0.1 is 98.5 ps at the slow corner
against a limit of 100 ps (run 021). This trial found its cause and tried
one fix on the top alone. It started from a copy of run 021's build at
commit 34a4e20 with the change to ``flow/murrelet_hmu/htree.tcl`` below
uncommitted, and ran the top from its tree stage to GDS, then
``make flat`` and ``signoff run`` on the top. The change was taken out
again and is not in the flow.

Cause
=====

The top's 114 ring registers hang on leaf buffers of one tap in the east
column (``ring_htree_top``). Most of them stand near it, but 16 stand west
of the tree's root: eight at the ingress partition and eight in the west
channel. Their leaves sat 234 and 161 um of wire from the tap. The arrival
of each leaf's registers at the slow corner, read on run 021's final
database, is listed in the following table.

==========================  ===============  =====  ================
Leaves                      Wire from tap    Loads  Arrival (ps)
==========================  ===============  =====  ================
By the ingress (2)          233 to 235 um    8      306.4 to 308.4
West channel (4)            160 to 164 um    8      297.5 to 298.7
East column (13)            17 to 82 um      98     209.9 to 246.0
==========================  ===============  =====  ================

The partitions' ring registers arrive from 220.8 to 228.7 ps, so the
western leaves alone set the skew.

Change tried
============

The registers west of the root moved to a second tap, ``ring_htree_top_west``,
on the west node's net at the west arm, one node run from the west node as
the east tap is from the east node. Each tap got its own delay chain to the
partitions' mean, and a delay buffer that overshoots further than the gap
it closes was taken out again (the first attempt added one 50 ps buffer to
the east group and put it 42 ps late).

================================  ===============  ===============
Figure, slow corner               Run 021          Run 022
================================  ===============  ===============
``ring_clk`` flop skew (ps)       98.5             27.9
``ring_clk`` flop skew, fast      76.9             12.0
``ring_clk`` insertion (ps)       308.4            257.9
Top's ring registers (ps)         209.9 to 308.4   230.0 to 257.9
``ring_clk`` tap spread (ps)      1.0              2.2
Flat setup, slow (ps)             +25.3            +38.3
Flat hold, fast (ps)              +5.9             +5.6
Boundary hold, fast (ps)          +6.1             +5.6
Trunk layers                      18 of 18 pass    17 of 18 pass
================================  ===============  ===============

Result
======

The skew fell as intended, but global routing put the ring trunk from its
middle buffer to the root, ``ring_htree_trunk_upper``, on M4 for 92.8 um
(six of its global route guides on M4, against two in run 021), and the
trunk-layer check failed (87.5 um over its allowance). The first global
route of the grt stage already chose M4, before any repair, so the tree
buffers' lock does not reach it. The layer range that the flow sets for
clock nets (M6 and M7) is not binding on the global router when it
resolves overflow, and a changed tree elsewhere on the top was enough to
move this net. The trial was stopped there, and the change was not kept.

The top's ``signoff run`` of the trial was stopped after 25 checks. Its
``slack`` check passed, and ``electrical`` failed on one pin at SS: the
input of the port buffer of ``scan_out[19]`` read 349.9 ps against
320 ps. That buffer stands at the north edge, and its net comes from a
``scan_out`` pin on the south edge of ``u_slice1``. The eco stage judges
slew on the routed database before it routes its own changes again, and
this net moved in that reroute. In run 021 the same kind of net, to
``scan_out[17]``, read 299.6 ps. Those nets are therefore near the limit in
any top build, and a slew check after the eco stage's own routing, or a
repeater on every net from a partition pin to a far port, would close the
gap.

Not run
=======

The trial's sign-off was stopped, and no ``--release`` run, GDS check or
hand-off view was made from it.
