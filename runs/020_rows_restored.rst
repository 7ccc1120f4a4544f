.. ============================================================================
.. 020_rows_restored.rst : top rows beside the partitions restored
.. ============================================================================

=============================================
Run 020: Rows beside the partitions restored
=============================================

Releases 1.0 and 1.0.1 cut the top's row just outside the halo of each
slice and report SRAM, because that row's outer rail met no via for up to
90 um (34.2 mV of VSS drop at a clock buffer there, run 012). This run
found the cause on an uncut floorplan and removed it. It was built on the
release 1.0 flow (commit d26ae8f) with the final partitions of run 016,
from the top's floorplan to finish at 4 threads, and the change was then
carried to the later flow, where only its floorplan stage was run again.

Cause
=====

Rows and rails are 0.27 um. The north slices' south halo edge lies at
y = 104.76, 1.08 um below the slice, exactly on the M2 VSS rail of the row
below it, and the south slices' north halo edge at y = 96.12 likewise.
pdngen ends the M5 straps one M5 spacing (0.072 um) short of the halo, at
104.688, and trims them back to their last via, at 104.22 (VSS) and 104.49
(VDD). A via on the 104.76 rail needs the strap to reach 104.783. The rail
therefore had vias only in the channels. The SRAMs were never affected:
the top's M5 straps run over them, and the rails beside their halos had
vias. A grid halo of 0 leaves pdngen on the instance's own 1.08 um halo.

Fix
===

The partition grid takes a halo of 1.08 um east and west and 0.81 um, one
row less, north and south. The straps then reach over the rail, and pdngen
drops 66 VSS via stacks (M2 to M5) on it, one at each strap over a slice
edge. M6 and above do not change, and the bump file is the same. The row
cutting of the top's floorplan is removed, which restores 7,444 sites
(4 x 1,696 beside the slices and 2 x 330 beside the SRAMs, 108.5 um2).

Results
=======

The drop sections of the worst partition nodes, from
``scripts/ir/grid_sections.py``, did not change (VSS at ``u_slice1`` 8.11 mV,
VDD at ``u_slice3`` 7.85 mV in both). The sign-off's ir check gives the
same figures as run 016. The worst standard cells are listed in the
following table, in mV. The last column is the grid of release 1.0 built
again on this run's placement, with the rows present.

============  ======================  ========================  ==============================
Rail          Run 016, rows cut       This run                  Earlier grid, rows present
============  ======================  ========================  ==============================
VSS           2.74 (``clk_sram_0``)   2.71 (``clk_sram_0``)     33.85 (``clkbuf_2_0_0_clk_channel``)
VDD           2.26                    3.00 (``clk_htree_top``)  3.00
============  ======================  ========================  ==============================

The buffer that failed in run 012 sits in a restored row at
(118.422, 104.76) and now reads 1.84 mV on VSS, the worst of the restored
rows. Global routing had no overflow, detailed routing ended with no
violation (2,975, 315, 159, then 0), and the eco stage routed 415 nets
again with none left. The sign-off's placement, grid, routing and macros
checks passed, and its drc check passed on its sampled 122 of 609 windows.
The finish stage read +40.5 ps of setup and +5.5 ps of hold, against
+38.7 ps and +2.1 ps in run 016.

Unchecked
=========

The change was built to the end only on the release 1.0 flow. On the
flow of release 1.0.1, with the new ``ring_clk`` tree, the trunk layers and
the ``scan_en`` tree, only the floorplan stage was run, and it gave the same
supply shapes. The change is not part of release 1.0.1, which keeps the
cut. The first ir run read 0.68% because it found no partition reports
and gave the partitions no power, without a note, so the partitions'
reports of run 016 were put beside it. The top's flow here ran at 4 threads
instead of the Makefile's 8.

Correction
==========

The restored rows are part of release 1.0.1. The change (commit f55bb2d)
lies before commit 77a99f2, from which run 021 built release 1.0.1 through
every stage on its own flow and signed it off. The opening paragraph and
the Unchecked section are therefore wrong where they say that release 1.0.1
cuts the row, and the change has been built to the end on the flow of
release 1.0.1 as well. The cut belonged to the release candidate of run 019
only. The floorplan of the release's top holds 2,120 rows of 678,528 sites,
as left by the macros' own row cut, with no row cut beside a slice or SRAM
(run 021).
