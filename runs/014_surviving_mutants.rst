.. ============================================================================
.. 014_surviving_mutants.rst : surviving mutants traced to their behaviour
.. ============================================================================

===============================================
Run 014: Surviving mutants traced to behaviour
===============================================

The mutants check of ``signoff run`` passes at every level, but run 009
left five mutants alive that a better test was to kill. Each was applied
to a copy of the bench and its port traces compared with those of the
design as it stands, on every bench run and on directed cuts. No test
written from the Interface specification can tell any of them apart, so
none was added, and each stays listed with its reason below. The numbers
are the sign-off's own, at the level named.

=====  ===========  =================================  ==========================================
No.    Level        Mutation                           Why no test at the ports sees it
=====  ===========  =================================  ==========================================
25     top          ``quota_valid`` high in reset      The slices reset on the same cycles, so
                    (``hmu_top_quota.v``, line 109)    the only extra pulse reaches them in the
                                                       first cycle after reset and carries the
                                                       reset quotas of 256, which they already
                                                       hold. The signal drives nothing else.
29     top          no carry into the upper 16 bits    The count differs only after 65,536
                    of the dropped-reports counter     dropped reports, at most one an epoch of
                    (``hmu_top_count32.v``, line 19)   at least 1,024 cycles: over 67 million
                                                       cycles, far beyond the bench's time
                                                       limit of 11 s a run.
97     top          ring node launch toggle in the     Acts only in the first ring cycle of a
                    first ring cycle of a ring reset   ring reset with a clk-domain register
                    (slice 2's ring node)              request decoded; the added toggle rises
                                                       with the node's down flag and starts no
                                                       access. 36 reset variants and 66 cut
                                                       positions gave identical port traces.
103    top          a flushed filter slot keeps its    Every slot is emptied at the end of the
                    fold count (head 2)                flush and no record enters during it; an
                                                       empty slot's count is never read, and its
                                                       next use clears it. Traces were identical
                                                       on all ten bench runs.
99     ingress      the round-robin pointer of slice   No head is starved, since slice credits
                    2's arbiter restarts at head 0     run out only during the sweep; only the
                    after an idle cycle                order in which two heads' updates reach
                                                       the slice changes, which the Interface
                                                       specification, section 8.1, leaves free
                                                       to the testbench.
=====  ===========  =================================  ==========================================

The mutants check's own figures on the current RTL and bench are given
below (``--only lock,design,bench,mutants -j 4``).

================  ==============  ===============  =======================================
Level             All mutants     Control          Survivors
================  ==============  ===============  =======================================
``murrelet_hmu``  28 of 30        18 of 20         25, 29 (all); 97, 103 (control)
``hmu_ingress``   29 of 30        18 of 20         9 (all); 93, 99 (control)
``hmu_slice``     29 of 30        17 of 20         3 (all); 90, 99, 107 (control)
================  ==============  ===============  =======================================

The other survivors in the table (ingress 9 and 93, slice 3, 90, 99 and
107) were not traced here.
