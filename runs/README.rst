.. ============================================================================
.. README.rst : table of flow runs
.. ============================================================================

=================
Murrelet-HMU Runs
=================

Each run that decided something has a record beside this table. Timing is
at the slow corner for setup and the fast corner for hold, in ps. Area is
the placed standard-cell area of the level's own netlist. Overflow and DRC
count stay empty until a run reaches global and detailed routing.

=====  ========  ================  ===========  ========  =====  ======  ========  =====  ==========
Run    Commit    Level             Stage        WNS       TNS    Hold    Overflow  DRC    Area (um2)
=====  ========  ================  ===========  ========  =====  ======  ========  =====  ==========
001    --        ``hmu_slice``     synthesis    -142      --     --      --        --     --
002    96dcdaa   ``hmu_slice``     synthesis    --        --     --      --        --     --
003    10e4ba4   ``hmu_slice``     placement    +121.2    0      -52     --        --     4,477
003    10e4ba4   ``hmu_ingress``   placement    +171.6    0      -52     --        --     4,584
003    10e4ba4   ``murrelet_hmu``  placement    +120.3    0      -12     --        --     48,233
004    96dcdaa   ``murrelet_hmu``  gate         --        --     --      --        --     --
005    15ac351   ``hmu_slice``     placement    +76.0     0      -51.8   --        --     3,938
005    15ac351   ``hmu_ingress``   placement    +170.5    0      -51.9   --        --     4,574
005    15ac351   ``murrelet_hmu``  placement    +130.7    0      -12.0   --        --     44,121
006    f32b0e3   ``hmu_slice``     placement    +130.6    0      --      --        --     --
006    f32b0e3   ``hmu_ingress``   placement    +150.1    0      --      --        --     --
006    f32b0e3   ``murrelet_hmu``  placement    +108.4    0      --      --        --     --
=====  ========  ================  ===========  ========  =====  ======  ========  =====  ==========

Run 001 compared SLVT settings in synthesis (its slack is after a quick
placement without timing repair), run 002 sized the slice lists, and run
004 found the unconnected supply pins. The top's area counts its partitions
as macros.
