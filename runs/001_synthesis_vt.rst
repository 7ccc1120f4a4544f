.. ============================================================================
.. 001_synthesis_vt.rst : SLVT share at the first slice synthesis
.. ============================================================================

======================================
Run 001: SLVT share at first synthesis
======================================

The first synthesis of ``hmu_slice``, from an early draft of its RTL with
``LIST_DEPTH`` 32, used ``ASAP7_USE_VT = LVT RVT SLVT`` and stopped in the
cell count, whose limit is 28% SLVT at each level::

    total         25084     3549    14428     7103
    share %                 14.2     57.5     28.3

Most of the excess was in ABC's fanout buffers (1,917 of 3,031 buffers were
SLVT). Placement rebuilds those trees anyway, so the SLVT buffers were put
on the synthesis don't-use list. Three settings were compared on the slice
by their worst setup slack after a quick placement with ``repair_design``
and no timing repair, as listed in the following table.

=========================================  ==========  ============
Setting                                    SLVT share  Worst slack
=========================================  ==========  ============
LVT RVT SLVT, stock don't-use list         28.3%       -150 ps
SLVT buffers barred                        20.2%       -142 ps
SLVT buffers and inverters barred          18.4%       -172 ps
No SLVT in synthesis                       --          -337 ps
=========================================  ==========  ============

Barring the SLVT buffers alone kept the slack and took the share well under
the limit, so the Makefile's don't-use list carries ``BUF*_ASAP7_75t_SL``.
Later syntheses read 23.2% (ingress), 8.3% (slice at ``LIST_DEPTH`` 24) and
12.2% (top).
