.. ============================================================================
.. 011_top_grid.rst : top power grid rebuilt from the drop sections
.. ============================================================================

======================================================
Run 011: Top power grid rebuilt from the drop sections
======================================================

The sign-off drop analysis of run 010 read 8.2% at the top, against the
top's 1.5% share, worst at the centre of ``u_slice3``:

.. code-block:: text

   drop/VSS  fail  8.2253 % (at most 1.5), 57.6 mV at u_slice3 (204.648, 48.601)
   drop/VDD  fail  8.1777 % (at most 1.5), 57.2 mV at u_slice3 (204.84, 48.6)

Where the voltage is lost
=========================

``scripts/ir/grid_sections.py`` solves the same network as the sign-off
analysis. It takes the resistors that ``write_pg_spice`` writes from the
analysed database, with the analysis's own layer resistances and bumps, and
the analysis's instance powers at the nodes of its voltage file. On the
run-010 database the solution agrees with the analysis's
``VDD.voltage.csv`` to 0.44 mV at every instance; the script fails when
the two differ by more than its tolerance (1 mV), as it did with a
tolerance of 0.1 mV. The script then averages
the voltage at the via landings of each layer inside a block's outline,
weighted by the via currents, which splits the drop into sections.

The network shows how the analysis joins a hardened partition to the grid:
its supply terminal is one node at the partition's centre, tied by 1 mOhm
resistors to one point on each of its M5 supply pins, all on the row
through the centre (16 points a slice, 8 for the ingress). The pins run the
full height of each M5 strap, so the top's vias land on them at every M6
crossing. The sections of the worst partition, before the change, are
given below, with each slice drawing 62.5 mA a rail.

==============================  ===========  ===========
Section, ``u_slice3``           VDD (mV)     VSS (mV)
==============================  ===========  ===========
Bumps to M9                     5.83         8.07
Vias onto M8                    0.45         0.32
Along M8                        5.91         5.99
Vias onto M7                    0.31         0.30
Along M7                        12.30        11.30
Vias onto M6                    0.50         0.49
Along M6                        4.79         3.74
Vias onto M5 (16 cuts each)     0.72         0.74
Along the M5 pins to the node   26.84        26.86
Total                           57.64        57.80
==============================  ===========  ===========

The M5 pins are 0.12 um wide (3.9 ohm/um), and the centre row lay 2.3 um
from the nearest M6 strap. Nearly half the drop is therefore along the
pins, and the rest is spread over a grid whose M7, M8 and M9 straps covered
5 to 6% of their layers, fed by one bump every 50 um a rail. Each slice
gets 256 M5-to-M6 via arrays of 16 cuts, about 4 mA in the worst array.
The top's own worst cells read 25.6 mV (VDD) and 27.1 mV (VSS); the VSS
figure sits at the H-tree buffer ``clk_htree_top`` in the row next to a
slice's edge, whose VSS rail has no via to the M5 straps for 90 um.

Grid
====

The grid was rebuilt on copies of the run-010 database (``pdngen -ripup``
and the new ``flow/scripts/pdn.tcl``) and each trial solved by the same
script. The trials, in order:

====  ===============================================================  ===========  ===========
Try   Change                                                           VDD (mV)     VSS (mV)
====  ===============================================================  ===========  ===========
e1    M6 pairs through the south slices' centre row                    50.5         52.6
e2    and M7 at 5.4 um                                                 40.5         43.6
f7    M6 at 5.76 um through every partition's centre row, M7 at
      2.7 um, M8 and M9 2 um on 5 um, bumps 25 um apart                6.2          12.0
h1    the centre row between the VSS and the VDD strap of a pair       6.2          7.3
i1    M8 and M9 2 um on 6 um (1 um spacing), bumps on a 24 um array    7.9          8.1
====  ===============================================================  ===========  ===========

Trial i1 is the grid that was built. The partition centres lie 51.84 um
apart (the ingress at 100.44 um, the slice rows at 48.6 and 152.28 um),
nine pitches of 5.76 um, so one M6 pair crosses every partition's centre
row. Setting the VDD strap on the row left the VSS row 0.385 um from its
strap (6.1 mV along the pin), hence the pair straddles the row. The M8 and
M9 straps follow the kit's wide-wire spacing of 1 um, which the earlier
0.4 um broke. The sections of trial i1 are given below.

==============================  ====================  ====================
Section                         ``u_slice3`` VDD      ``u_slice1`` VSS
==============================  ====================  ====================
Bumps to M9                     1.10                  0.87
Vias onto M8                    0.04                  0.06
Along M8                        0.50                  0.47
Vias onto M7                    0.05                  0.07
Along M7                        1.97                  0.84
Vias onto M6                    0.48                  0.44
Along M6                        0.75                  2.27
Vias onto M5                    2.23                  2.18
Along the M5 pins to the node   0.72                  0.91
Total                           7.85                  8.12
==============================  ====================  ====================

The VSS rows next to the partitions' and SRAMs' north and south edges keep
their drop (22.8 mV at ``clk_htree_top``): ``pdngen`` stops the top's M5
straps short of the partitions, so the outermost row's far rail has no via.
The top's rows now start one row further from those edges (the row halo in
``flow/murrelet_hmu/floorplan.tcl``).

Bumps
=====

The bumps stand on a 24 um square array, on every fourth M9 pair, with the
rails alternating in a checkerboard: 48 bumps a rail, about 6.3 mA each at
the 300 mA a rail that the analysis draws. Each bump's 16 um pad is given
to the analysis as points every 2 um along its strap.

Not checked here
================

The trials ran on the run-010 placement and routing; the rebuilt top's
figures, its routing with the denser M7, and the sign-off verdict are in
run 012.
