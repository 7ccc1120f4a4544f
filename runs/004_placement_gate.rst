.. ============================================================================
.. 004_placement_gate.rst : unconnected supplies after global placement
.. ============================================================================

=========================================
Run 004: Supply pins after placement
=========================================

The placement gate of CI (``flow/scripts/gate.tcl``) was first run on the
top's global-placement database of run 003 and failed::

    GATE FAIL check_setup: Warning: There are 24 unconstrained endpoints.
    GATE FAIL supply pin place1452/VDD is unconnected
    GATE FAIL 1048 more unconnected supply pins
    GATE FAIL power grid of VDD: PSM-0069

Timing-driven global placement inserts buffers (``place*``), and nothing
joined their supply pins to the grid, so the databases of every level held
cells off VDD and VSS. The placement stage now runs ``global_connect`` after
global placement and again before the placed database is written. Run
ahead of the parasitics estimate, because a later one left the estimate
inconsistent and stopped the stage (EST-0104).

The 24 unconstrained endpoints were the top's list inputs of bit 41, a
constant output of the slice that left the slice abstract without a timing
arc. The list word was narrowed to 41 bits (commit 96dcdaa).
