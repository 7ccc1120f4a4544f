# ============================================================================
# murrelet_hmu_flat.sdc : partition constraints kept in flat timing
# ============================================================================

# Units are ps. Read after the top's SDC of either mode.
# The crossing bounds of the partitions (clk to ring_clk and back) are set
# on the clocks, so the top's own bounds already cover every partition's
# ring node and need no second copy here.

# ============================================================================
# Variation
# ============================================================================
# The count-table SRAM of each slice has a typical view only, read at every
# corner, so it takes the slice's own derates.
set_timing_derate -early -cell_delay 0.67 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.56 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_check 1.56 [get_lib_cells */fakeregfile_128x64]
