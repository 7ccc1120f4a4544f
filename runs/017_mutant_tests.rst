.. ============================================================================
.. 017_mutant_tests.rst : tests and assertions for the surviving mutants
.. ============================================================================

=============================================
Run 017: Tests for the surviving mutants
=============================================

Run 014 left ten mutants alive over the three levels, six of them
untraced. Each was traced again on the RTL, with the mutation applied to a
copy of the RTL and the port traces of all ten bench runs compared with
those of the design. The testbench gained two directed phases, and a new
own check, ``tests/assertions/run.sh``, holds the assertions that only
internal signals can carry. The mutant numbers are the sign-off's own, at
the level named.

Counter carry
-------------

The ``random`` run now ends with a quiet epoch and then one stretched to
1,048,575 cycles (``EPOCH_CYCLES`` written 0xFFFFF). In it the bench's
traffic generator, capped on each head by a record budget, brings every
``RECORDS`` and ``UPDATES`` counter of the ingress to 0xFFC0, where the
counters are read with the slices' ``UPDATES``, and then to 0x10040, where
all twelve are read again. The run grows from 28,612 to 96,276 cycles. It
kills ingress mutant 9, whose ``UPDATES3`` counter carries 128 counts
early:

.. code-block:: text

   [92108000] cycle 92056: read of node 1 register 08: 131008 (0001ffc0), expected 65472 (0000ffc0)
   BENCH FAIL

Ring reset at the decode cycle
------------------------------

No bench run had reset a ring node in the cycle in which it decodes a
request for a ``clk`` register, which is the only cycle in which mutant 97
acts. The ``ringreset`` run now ends with 18 write requests to read-only
``clk`` registers, six nodes by three cuts, timed so that the reset reaches
each node one cycle before, in and one cycle after that cycle. A write to a
read-only register has no effect whether or not it is carried out. The
port traces of mutant 97 still equal those of the design on every run,
because the request and down-flag synchronizers of the bridge resolve on
the same ``clk`` edge in simulation.

Assertions
----------

The testbench must not reach inside the design, and the mutants check
simulates a flattened netlist, so no assertion on an internal signal can
act in the sign-off's mutants check. ``tests/assertions/hmu_assertions.sv``
binds the assertions listed below into the RTL modules. The own check
builds the sign-off bench with them and runs its ten runs as built, and
twice more (seeds 1 and 2) with ``tests/assertions/hmu_sync_skew.v`` in
place of ``rtl/hmu_sync.v``. In that model every synchronizer takes a
change of its input at once or, at random, one clock later, as a flop
that goes metastable on the edge may. A late synchronizer lengthens each
register access, so the skewed runs widen the bench's quiet windows by
200 cycles (``+deadline_slack``). Without that margin the occupancy reads
of the ``random`` run closed 70 cycles late in the skewed runs. In the
runs as built they close 10 cycles inside their window. A bind whose
target module is missing is dropped without a warning, so every run must
also report all 18 bound checkers.

The assertions are listed in the following table.

==============================  ===============================================  =================================
Assertion                       Rule                                             Bound into
==============================  ===============================================  =================================
Toggle and down flag apart      The request toggle is stable on every            ``hmu_ring_node``
                                ``ring_clk`` edge on which the down flag
                                (``ring_down``) changes
No launch while down            The request toggle never rises while the         ``hmu_ring_node``
                                down flag stays up
Quiet in reset                  A partition port valid is 0 in every cycle       ``hmu_ingress`` (``updS_valid``),
                                after a clock edge on which its sender's         ``hmu_slice`` (``lst_valid``),
                                own reset is low                                 ``hmu_top_quota``
                                                                                 (``quota_valid``),
                                                                                 ``hmu_ring_node``
                                                                                 (``ring_out_valid``)
==============================  ===============================================  =================================

Each assertion was seen to fail once. Every bad input was applied to a
copy of the RTL, and the own check then failed with the message listed in
the following table. The design as built passes all 30 runs, in 287 s on
two threads.

=================================  =================================================  ===============================================
Assertion                          Bad input                                          First message
=================================  =================================================  ===============================================
Toggle and down flag apart         Mutant 97, slice 2's node launching in the first   ``ring node 6: request toggle changed on the
                                   ring cycle of a ring reset                         ring_clk edge on which the down flag changed``
                                                                                      (``ringreset``, built and skewed)
No launch while down               The reset clear setting the request toggle         ``ring node 1: request toggle rose while the
                                   instead of clearing it                             down flag was up`` (``ringreset``)
Quiet in reset, ``quota_valid``    Mutant 25, ``quota_valid`` 1 in reset              ``quota_valid is 1 in the cycle after a clock
                                                                                      edge with its sender in reset`` (all 30 runs)
Quiet in reset, ``updS_valid``     Arbiter output valid 1 in reset                    ``upd3_valid to upd0_valid is 1111 ...``
                                                                                      (all 30 runs)
Quiet in reset, ``lst_valid``      ``lst_valid`` 1 in reset                           ``lst_valid is 1 ...`` (all 30 runs)
Quiet in reset, ring               Node output valid 1 in reset                       ``ring_out_valid is 1 ...`` (all 30 runs)
Bound checkers                     ``hmu_top_quota`` renamed in the RTL               ``bound 17 checkers, not 18`` (all 30 runs)
=================================  =================================================  ===============================================

Results
-------

The mutants check's own lines on the RTL and the new bench are given
below for each level (``--only lock,design,bench,mutants -j 3``); the
item figures are those of its report.

.. code-block:: text

   murrelet_hmu
   PASS  mutants      2 of 2 items passed, 531 s
           note: survivor 25 (all): rtl/hmu_top_quota.v:109: the value after 'if (!rst_n) begin' inverted, ...
           note: survivor 29 (all): rtl/hmu_top_count32.v:19: '&low' stuck at 0 in 'if (!rst_n) begin', ...
           note: survivor 97 (control): rtl/hmu_ring_node.v:120: u_slice2.u_ring_node.ring_rst_n stuck at 1 ...
           note: survivor 103 (control): rtl/hmu_ingress_filter.v:191: 'flush_move && flush_slot[i]' stuck at 0 ...
     all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
     control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

   hmu_ingress
   PASS  mutants      2 of 2 items passed, 197 s
           note: survivor 93 (control): rtl/hmu_ring_node.v:61: u_ring_node.reset_seen stuck at 0 ...
           note: survivor 99 (control): rtl/hmu_ingress_arbiter.v:67: 'grant != 4'b0000' stuck at 1 ...
     all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
     control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

   hmu_slice
   PASS  mutants      2 of 2 items passed, 178 s
           note: survivor 3 (all): rtl/hmu_slice_control.v:46: u_control.clear_address[6] inverted ...
           note: survivor 90 (control): rtl/hmu_ring_node.v:61: u_ring_node.reset_seen stuck at 0 ...
           note: survivor 99 (control): rtl/hmu_ring_bridge.v:76: u_ring_node.u_bridge.u_request_sync.rst_n stuck at 1 ...
           note: survivor 107 (control): rtl/hmu_ring_bridge.v:91: u_ring_node.u_bridge.u_request_sync.stable inverted ...
     all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
     control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

The figures before and after are compared in the following table.

================  ==================  ==================  ====================================
Level             Caught, run 014     Caught, run 017     Survivors, run 017
================  ==================  ==================  ====================================
``murrelet_hmu``  28 of 30, 18 of 20  28 of 30, 18 of 20  25, 29 (all); 97, 103 (control)
``hmu_ingress``   29 of 30, 18 of 20  30 of 30, 18 of 20  93, 99 (control)
``hmu_slice``     29 of 30, 17 of 20  29 of 30, 17 of 20  3 (all); 90, 99, 107 (control)
================  ==================  ==================  ====================================

Each mutant's outcome is listed in the following table. "Traces equal"
means that the port traces of all ten runs equal those of the design.

=====  ===========  ===================================  ============================================
No.    Level        Outcome                              Test or reason
=====  ===========  ===================================  ============================================
97     top          Survives sign-off; caught by the     Traces equal. Caught in ``ringreset`` by
                    own check                            "toggle and down flag apart", built and
                                                         skewed.
25     top          Survives sign-off; caught by the     Traces equal, since the slices leave reset
                    own check                            in the same cycle and take the reset quotas
                                                         of 256 (run 014). Caught in every run by
                                                         "quiet in reset".
29     top          Survives                             Needs 65,536 dropped reports (run 014). The
                                                         own check passes with it.
103    top          Survives, equivalent                 Traces equal. A flushed slot loses its valid
                                                         bit in the same flush, no record enters
                                                         during it, and its next use clears the
                                                         count (run 014). The own check passes.
9      ingress      Caught by the bench                  ``random``, counter carry.
93     ingress      Survives, unreachable                The down flag falls with the last toggle
                                                         clear only if a node's ring reset lasts one
                                                         ``ring_clk`` cycle. The top's reset
                                                         synchronizer and stages hold every node's
                                                         ``ring_rst_n`` low for at least two, so the
                                                         clear always leads by a cycle. Traces equal,
                                                         and the own check passes.
99     ingress      Survives, order only                 The credit pattern differs in 7 of 10 runs,
                                                         but every report word is the same; only the
                                                         order of two heads' updates changes, which
                                                         the Interface specification, section 8.1,
                                                         leaves free. The own check passes.
90     slice        Survives, unreachable                As ingress 93.
3      slice        Survives, equivalent                 The clear visits all 128 rows in another
                                                         order and ends in the same cycle, and
                                                         ``clear_address`` feeds only the SRAM write
                                                         address while clearing. Traces equal.
99     slice        Survives                             The request synchronizer keeps running in
                                                         reset, so the acknowledge toggle takes the
                                                         ring's toggle two cycles earlier after
                                                         ``rst_n``. That can only change the data of
                                                         a status 1 response, which the Interface
                                                         specification does not define. Traces equal.
107    slice        Survives                             Each track period ends in a replay of the
                                                         last request. Every slice register is
                                                         read-only and read without a strobe, so the
                                                         replay changes nothing, and the ring side
                                                         only waits a few cycles longer for a
                                                         settled handshake. Traces equal.
=====  ===========  ===================================  ============================================

For ingress 93 and 99, slice 3, 90, 99 and 107, and top 29 and 103, the
own check was also run with the mutation in place and passed all 30 runs.
Those mutations were applied to every instance of the module, which is a
stronger change than the sign-off's single instance.

Unchecked
---------

The full gate-level check was not run. The ``random`` and ``ringreset``
runs were repeated on each level's final netlist of run 016, from two
random starts and from all ones, and passed. The slowest, ``random`` on
the slice netlist, took 8.0 s. Coverage was not run again. The own check
is not yet a make target, and no fault entry makes the sign-off run it.
Mutant 29 stays without a test, since 65,536 epochs of at least 1,024
cycles are far beyond a bench run.
