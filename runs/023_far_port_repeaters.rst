.. ============================================================================
.. 023_far_port_repeaters.rst : repeaters on partition pins to far ports
.. ============================================================================

=================================================
Run 023: Repeaters on partition pins to far ports
=================================================

The eco stage judges slew on the routed database and then routes its own
changes again, with no slew check after that routing. The nets from the
``scan_out`` pins on the south edges of the slices to the ``scan_out``
ports on the north edge run 138 to 148 um, around or over the slice. In
run 021 the worst of them read 299.6 ps at SS, just under the eco stage's
300 ps threshold, and in run 022 one of them moved in the eco stage's
reroute and read 349.9 ps against the limit of 320 ps.

The trial had the eco stage put a ``BUFx4`` repeater after every partition
pin that feeds an output port more than 50 um away, directly or through the
port's buffer, whatever its slew on the routed database. The run started from a
copy of run 021's build at commit 4a7620e with the change uncommitted, ran the eco stage of
every level again (the partitions' eco databases came out byte for byte
the same, since a partition holds no partition pin, so nothing after them
ran again), and the top from its eco stage to GDS, then ``make flat``
and ``signoff run`` on the top.

Result
======

The top's eco stage put repeaters after 19 partition pins: the seven of the
slew list, as in run 021, and the twelve ``scan_out`` pins of ``u_slice0``,
``u_slice1`` and ``u_slice3``, 138.1 to 147.7 um from their ports. The
reroute ended with no violation. The figures are listed in the following
table.

================================  ===============  ===============
Figure                            Run 021          Run 023
================================  ===============  ===============
Worst slew, SS (ps, limit 320)    299.6            314.8
Setup slack, sign-off (ps)        +28.4            +32.3
Hold slack, sign-off (ps)         +6.9             +6.9
Flat setup, slow (ps)             +25.3            +28.8
Flat hold, fast (ps)              +5.9             +5.9
Boundary hold, fast (ps)          +6.1             +6.8
``ring_clk`` flop skew, slow      98.5             98.1
``scan_en``, slow (ps)            476.6            480.2
Trunk layers                      18 of 18 pass    18 of 18 pass
================================  ===============  ===============

The top's ``signoff run`` gave SIGNOFF PASS with 30 checks, but the worst
slew rose from 299.6 to 314.8 ps, at the port buffer of ``scan_out[18]``,
whose repeater now stands at ``u_slice1``'s pin. The repeater, a
``BUFx4`` of the RVT flavour, drives the whole 150 um or more from the
slice's south edge to the port, the same wire that the partition's own
``BUFx2`` of the LVT flavour drove before, and at SS it is no faster. The
wire sets the slew, so a repeater at the pin does not cut it. A repeater
near the middle of the route, or a larger or faster cell, is the next
step. The change made the margin worse and was not kept.

Not run
=======

This run is not a release: no ``--release`` run, hand-off view or
hand-off check was made from it, and the partitions were not signed off
again, since their databases did not change.
