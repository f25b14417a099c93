Timing-driven placement without the resizer's changes
=====================================================

Timing-driven global placement keeps the buffers and sizes of its internal
repair (``keep resizer changes at: 1``), which grew the cells by 20.2% in the
first placement and left the spine at 67.8%. This run asked whether placing
with ``-keep_resize_below_overflow 0`` (``GPL_KEEP_RESIZE=0``) saves area that
``repair_design`` would not take back. It started from the same floorplan
database, at four lanes, in ``build/flow_nokeep``, and ran global placement,
repair, detailed placement and the reports.

Results
-------

Global placement ended with the synthesis buffers removed and none put back,
so the scan enable and the resets drove thousands of pins unbuffered::

    worst slack max -631.957
    tns max -6015264.500

``repair_design`` then found 5,234 slew and 267 capacitance violations and
inserted 6,187 buffers. The table compares the two runs after detailed
placement, at ss_100C_1v60 with ideal clocks.

=====================================  ==============  ==============
Item                                   Changes kept    Not kept
=====================================  ==============  ==============
setup WNS                              -1.299 ns       -6.915 ns
setup TNS                              -24.670 ns      -9,076 ns
hold WNS at ff_n40C_1v95               0.074 ns        0.103 ns
standard cells without taps            563,878 um2     548,191 um2
spine density                          67.8%           64.5%
run time, global placement to report   about 24 min    89 min
=====================================  ==============  ==============

Decision
--------

The changes stay kept. Dropping them saves 2.8% of cell area but leaves the
scan enable and the reset trees to ``repair_design``, which buffers for slew
alone: the worst paths were ``scan_en`` into the lanes' flops (-6.9 ns), and
the run took almost four times as long. The area is better held by the
netlist and the floorplan than by this setting.

Not checked: the same comparison at three lanes.
