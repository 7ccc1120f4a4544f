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
007    e5842ea   ``hmu_slice``     sign-off     +23.8     0      +5.8    0         0      3,163
007    e5842ea   ``hmu_ingress``   sign-off     +47.6     0      +6.6    0         0      4,765
007    e5842ea   ``murrelet_hmu``  route        +26.9     0      -8.8    0         979    45,819
008    379d169   ``hmu_slice``     sign-off     +23.1     0      +6.0    0         0      3,163
008    379d169   ``hmu_ingress``   sign-off     +47.6     0      +6.6    0         0      4,765
008    93308e8   ``murrelet_hmu``  finish       +48.9     0      -4.0    0         0      45,832
009    e780c90   ``murrelet_hmu``  finish       +48.8     0      +1.5    0         0      --
010    14ebcdf   ``murrelet_hmu``  sign-off     +48.4     0      +8.2    0         0      45,831
011    --        ``murrelet_hmu``  grid trial   --        --     --      --        --     --
012    72ae656   ``hmu_slice``     sign-off     +23.1     0      +6.0    0         0      3,163
012    72ae656   ``hmu_ingress``   sign-off     +40.5     0      +7.3    0         0      4,762
012    72ae656   ``murrelet_hmu``  sign-off     +35.6     0      +2.3    0         0      45,687
015    8008c90   ``hmu_slice``     sign-off     +23.1     0      +6.0    0         0      3,163
015    8008c90   ``hmu_ingress``   sign-off     +40.5     0      +7.3    0         0      4,762
015    8008c90   ``murrelet_hmu``  sign-off     --        --     --      0         --     --
016    c08d9c0   ``hmu_slice``     release      +23.1     0      +6.0    0         0      3,163
016    c08d9c0   ``hmu_ingress``   release      +40.5     0      +7.3    0         0      4,762
016    c08d9c0   ``murrelet_hmu``  release      +40.6     0      +6.8    0         0      45,688
017    f18fb4a   all levels        mutants      --        --     --      --        --     --
018    --        ``murrelet_hmu``  grt trial    +76.6     0      +4.5    0         --     --
019    7704152   ``hmu_slice``     release      +22.1     0      +5.9    0         0      3,157
019    7704152   ``hmu_ingress``   release      +35.0     0      +7.6    0         0      4,734
019    7704152   ``murrelet_hmu``  sign-off     +24.8     0      +7.3    0         0      --
020    d26ae8f   ``murrelet_hmu``  finish       +40.5     0      +5.5    0         0      --
021    c0a07cf   ``hmu_slice``     release      +22.1     0      +5.9    0         0      3,157
021    c0a07cf   ``hmu_ingress``   release      +35.0     0      +7.6    0         0      4,734
021    c0a07cf   ``murrelet_hmu``  release      +28.4     0      +6.9    0         0      45,690
022    34a4e20   ``murrelet_hmu``  tree trial   +38.3     0      +5.6    0         0      --
023    4a7620e   ``murrelet_hmu``  eco trial    +32.3     0      +6.9    0         0      --
024    d4e1fbd   ``hmu_slice``     sign-off     +14.0     0      +2.8    0         0      3,135
024    d4e1fbd   ``hmu_ingress``   sign-off     +35.7     0      +2.5    0         0      4,176
024    d4e1fbd   ``murrelet_hmu``  eco          +39.4     --     -5.7    0         --     --
025    54bba43   ``hmu_slice``     sign-off     +14.0     0      +2.8    0         0      3,135
025    54bba43   ``hmu_ingress``   sign-off     +35.7     0      +2.5    0         0      4,176
025    54bba43   ``murrelet_hmu``  eco          +31.8     --     +5.0    0         --     --
025    b58ebd8   ``murrelet_hmu``  eco          +40.2     --     +4.9    0         --     --
025    8d0550b   ``murrelet_hmu``  sign-off     +54.9     0      +4.2    0         0      1,609
026    1c4a156   ``hmu_slice``     release      +28.2     0      +4.5    0         0      3,161
026    1c4a156   ``hmu_ingress``   release      +41.5     0      +4.5    0         0      4,167
026    1c4a156   ``murrelet_hmu``  release      +43.8     0      +2.5    0         0      1,601
=====  ========  ================  ===========  ========  =====  ======  ========  =====  ==========

From run 007 on, the slack is that of the full sign-off run (worst over
both modes and the slow, typical and fast corners) where the level reached
it, and otherwise that of the stage's own report, with the global-route
estimate in run 007 and the extracted finish in runs 008 and 009. The DRC count is
that of detailed routing; run 007's top route was stopped at 979.

Run 011 tried power grids on copies of the run-010 top, run 013 records
the clock and scan changes built in run 012, and run 014 traced the
surviving mutants. Runs 015 and 016 are clean builds of the release; run
015's top sign-off was stopped at its one slew miss. Run 017 added tests
for the surviving mutants, run 018 tried the tree and scan_en changes on
run 016's partitions, run 019 is the clean build of the 1.0.1 candidate,
whose top fails one slew check (its slack is the own hand-off check's), and
run 020 restored the rows beside the partitions on the release 1.0 flow,
run 021 is the clean build of release 1.0.1, signed off at every
level, run 022 tried a second tap for the top's west ring registers
(its slack is that of the flat report), and run 023 tried repeaters on
partition pins to far ports. Run 024 is the release 1.1 build with clock
gates: both partitions signed off, and the top stopped in its eco stage
(its slack and hold are those of the third eco pass). Run 025 takes
run 024's build forward with the top's far clock leaves split and the eco
stage's hold buffers by slack (its top rows are those of the eco stage). Run
026 is the clean build of release 1.1 in the frozen outlines, with
SIGNOFF PASS at every level.

Run 001 compared SLVT settings in synthesis (its slack is after a quick
placement without timing repair), run 002 sized the slice lists, and run
004 found the unconnected supply pins. The top's area counts its partitions
as macros.
