Three lanes
===========

The plan builds the lane count whose synthesized cell count comes nearest the
estimate of 37,000, and a count that stays off corrects the estimate. The first
synthesis gave 55,137 instances at ``LANES`` = 4. The trial synthesis repeated
it at ``LANES`` = 3 with the same settings from ``flow/config.mk``
(OpenROAD-flow-scripts, hierarchical synthesis, ABC with ``ABC_AREA = 1`` and a
5.0 ns target, no adder map). The count was taken from
``build/trial3/orfs/reports/sky130hd/tcc/base/synth_stat.txt``. The flow's own
synthesis of the RTL at commit d4ee529 in ``build/flow3`` gave the same count::

    instances                       48091
    SRAM macros                         7
    standard cells                  48084
    flip-flops                       7938
    clock gates                       147
    buffers                          2484
    standard-cell area             352584 um2

Cell counts
-----------

The two syntheses are compared below. The figures at four lanes are those of
the first synthesis, and the counts include the SRAM macros.

==============================  ==============  ==============
Item                            ``LANES`` = 4   ``LANES`` = 3
==============================  ==============  ==============
instances                       55,137          48,091
SRAM macros                     8               7
flip-flops                      9,344           7,938
clock gates                     181             147
buffers                         2,681           2,484
standard-cell area              407,785 um2     352,584 um2
cell area with scan flops       466,241 um2     402,245 um2
distance from 37,000            18,137          11,091
==============================  ==============  ==============

Three lanes come nearer the estimate, so ``LANES`` was set to 3 (commit
d4ee529) and the test cases were generated again for three lanes. Neither count
comes near 37,000, so the estimate is corrected to about 48,000 at three lanes.
One lane accounts for about 7,000 instances and 1,400 flip-flops.

Outline
-------

The floorplan stage sized the core from the netlist at three lanes::

    outline: macros 1654148 um2, cells with scan 402245 um2
    outline: core at 46% 2528592 um2 (2248.8 x 1124.4 um), fixed 2246.6 x 1123.4 um
    outline: utilization of the fixed core 46.3%

The fixed outline in ``flow/floorplan.tcl`` is 2,246.64 x 1,123.36 um, 413 rows
and 4,884 sites.

Redrawn rows
------------

The north row of four lanes (track store 0, the error table, lanes 0 and 1)
needs 2,073 um of macros, four 30 um channels and the 75 um register port
channel, 2,268 um in all against a core of 2,247 um. The rows were redrawn. The
north row holds track stores 0 and 1 (MX) and the error table (R0) with 30 um
channels, and leaves its east end free for the register port pins and logic.
The south row holds track store 2 and lanes 0, 1 and 2, all R0, and shares its
spare width in five channels. From ``build/flow3/logs/macros.log``::

    macro u_track_loop/u_track_store/bank\[0\].u_sram/u_macro MX    30.36   667.56   713.46  1084.10
    macro u_track_loop/u_track_store/bank\[1\].u_sram/u_macro MX   743.82   667.56  1426.92  1084.10
    macro u_track_loop/u_track_store/bank\[2\].u_sram/u_macro R0    39.10    39.66   722.20   456.20
    macro u_track_loop/u_error_table/u_sram/u_macro        R0  1457.28   686.60  1937.06  1084.10
    macro g_lane\[0\].u_coder/u_memory/u_macro             R0   761.30    37.34  1216.60   483.80
    macro g_lane\[1\].u_coder/u_memory/u_macro             R0  1255.80    37.34  1711.10   483.80
    macro g_lane\[2\].u_coder/u_memory/u_macro             R0  1750.30    37.34  2205.60   483.80
    macros: north row ends 309.58 um, south row 41.04 um from the east edge

The floorplans at four and three lanes are compared below, with track stores
(TS), the error table (ET) and lane macros (L) named by index.

==============================  ==========================  ==========================
Item                            ``LANES`` = 4               ``LANES`` = 3
==============================  ==========================  ==========================
core                            2,393.6 x 1,196.8 um        2,246.64 x 1,123.36 um
starting utilization            46.3%                       46.3%
north row                       TS0, ET, L0, L1             TS0, TS1, ET
south row                       TS1, TS2, L2, L3            TS2, L0, L1, L2
south orientations              MY R0 MY R0                 R0 R0 R0 R0
north channels                  30 um                       30.36 um
register port                   75 um channel               free east end, 309.58 um
south channels                  23.0 um                     39.10 um, 41.04 um at the east edge
==============================  ==========================  ==========================

The register port pins sit on the north edge east of the error table (2,120.3
to 2,226.1 um), the cluster input in the 211 um spine between track stores 0
and 2, and the coded output on the upper half of the east edge. Soft blockages
cover the eight channels narrower than 60 um, three north and five south. The
spine is lowest, 183.76 um, between track store 1 and lanes 0 and 1. The
derivation of the margins is in the aardwolf-tcc Specification, section 15.

Placement
---------

Placement at three lanes is recorded in record 05: WNS +0.112 ns at
ss_100C_1v60 with ideal clocks, and a spine density of 67.3%, above the plan's
65%. The layout picture coloured by unit (``runs/placement_three_lanes.png``)
shows part of the coder logic of lanes 0 and 1 west and east of its own macro
rather than beside it, with the densest bins where the lanes and the track
loop meet in the spine. Region constraints for the lanes are the next step.
