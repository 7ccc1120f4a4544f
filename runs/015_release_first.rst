.. ============================================================================
.. 015_release_first.rst : first clean build, top stopped on one slew
.. ============================================================================

===================================================
Run 015: First clean build, top stopped on one slew
===================================================

Commit 8008c90 was cloned into a new folder with an empty ``build/`` and
built with ``make -j3 -k signoff SIGNOFF_FLAGS=--record`` as the release
run. Both partitions were signed off. The top's sign-off was stopped once
22 of its checks had passed and one had failed, with drc, gatesim, mutants
and levels still running, because the failure called for a change to the
eco stage:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 185 s
         fail slew/func/SS: 1 pins over; worst _09547_/Y 0.3304 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst _09547_/Y 0.3304 ns (at most 0.32)

The eco stage had reported the driver and left it, since it sized only
buffers from ``BUFx2`` up:

.. code-block:: text

   eco: slew driver _09547_ is a INVx2_ASAP7_75t_R and is left as it is
   eco: slew driver _09627_ is a INVx2_ASAP7_75t_R and is left as it is
   eco: slew driver place896 is a BUFx3_ASAP7_75t_L with no larger size in the list

Commit c08d9c0 sizes inverters and ``BUFx3`` as well, and the release run
was made again from it (run 016). The partitions' eco stages had no slew
driver to size.

Static drop of the rebuilt top
==============================

The drop check passed on both rails, with the rows beside the slices' and
SRAMs' edges cut out (run 012):

.. code-block:: text

   VDD  Worstcase IR drop: 7.68e-03 V   Percentage drop  : 1.10 %
   VSS  Worstcase IR drop: 8.01e-03 V   Percentage drop  : 1.14 %

``scripts/ir/grid_sections.py`` reproduced the analysis of this top within
0.18 mV at every instance. The sections of the worst partition before the
grid was rebuilt (run 010) and in this top are given below, in mV.

==============================  ==========  ==========  ==========  ==========
Section                         VDD before  VDD after   VSS before  VSS after
==============================  ==========  ==========  ==========  ==========
Worst partition                 u_slice3    u_slice3    u_slice3    u_slice1
Bumps to M9                     5.83        1.10        8.07        0.87
Vias onto M8                    0.45        0.04        0.32        0.06
Along M8                        5.91        0.50        5.99        0.47
Vias onto M7                    0.31        0.05        0.30        0.07
Along M7                        12.30       1.98        11.30       0.84
Vias onto M6                    0.50        0.48        0.49        0.44
Along M6                        4.79        0.74        3.74        2.27
Vias onto M5                    0.72        2.23        0.74        2.18
Along the M5 pins to the node   26.84       0.72        26.86       0.91
Total                           57.64       7.85        57.80       8.11
==============================  ==========  ==========  ==========  ==========

The M5-to-M6 vias now carry the largest share: each slice's supply joins
the top through 256 via arrays of 16 cuts a rail, up to 4.9 mA in one
array, because the analysis puts all of a slice's current on the one row
of points at its centre. The top's own cells read 2.3 mV (VDD) and 2.7 mV
(VSS) at most.
