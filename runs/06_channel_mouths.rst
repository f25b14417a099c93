Channel blockages and spine density
===================================

Record 05 left the spine at 67.3% after placement, above the plan's 65%. Two
runs at three lanes, each from the floorplan database of record 05, looked for
the cause.

A lower density target changes nothing
--------------------------------------

Global placement at a target of 0.52 (in ``build/flow_density``) gave the same
placement as at 0.60, to the last figure, because the placer raised both
targets to the least that fits::

    [INFO GPL-1003] Available Free Area         667515.2000
    [INFO GPL-1004] Minimum Feasible Density        0.6400 (cell_area / free_area)
    [INFO GPL-0023] Placement target density:       0.6400

The core less the macros is 869,638 um2, so the soft blockages over the eight
narrow channels, the halos and the taps left the placer 77% of it. The target
setting was therefore dropped again.

Blocking the mouths only
------------------------

The soft blockages covered each channel from the die edge to the spine. In
``build/flow_mouth`` they covered only the 50 um of each channel next to the
spine, where routing crowds, and left the rest of the channel open, as the
plan needs for the address registers beside the SRAMs' far-side pins. The
placer then had 761,859 um2 and a least density of 0.56.

=====================================  ==============  ==============
Item                                   Whole channel   Mouth, 50 um
=====================================  ==============  ==============
setup WNS at ss_100C_1v60              0.112 ns        0.093 ns
setup TNS                              0.000 ns        0.000 ns
hold WNS at ff_n40C_1v95               0.085 ns        0.084 ns
placed cells without taps              476,261 um2     484,147 um2
spine density                          67.3%           65.5%
spine, 95th percentile bin             90.4%           90.0%
=====================================  ==============  ==============

The flow now blocks the mouths only (``flow/global.tcl``). The binding paths
moved: lane 0 from its SRAM data register ``memory_data`` to the forward slot
``step_slot`` (0.093 ns), lane 2 from ``code_select`` to ``low`` (0.224 ns) and
the frame control's ``state[0]`` to the front end's skid buffer enables
(0.227 ns).

Open
----

The spine is still 0.5 points over 65% before the clock tree and its repair
add more. Whether cells in the channels route is not known until global
routing.
