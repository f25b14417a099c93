Placement at three lanes
========================

With ``LANES`` = 3 and the redrawn floorplan (2,246.64 x 1,123.36 um, record
03), the flow ran from the floorplan to detailed placement in ``build/flow``
(``make place``, 21 minutes on 8 threads), with two changes to the scripts
since record 02. Hard placement blockages now cover the 5 um halos, because
global placement ignores the cut rows, and every stage that adds cells calls
``global_connect``, since CI found the 281 port buffers of ``buffer_ports``
without supplies::

    FAIL supplies: 1124 supply pins without their net

Results
-------

From ``build/flow/reports/3_place_summary.rpt``, with the flow's constraints
and ideal clocks::

    setup WNS at ss_100C_1v60                 0.112 ns
    setup TNS at ss_100C_1v60                 0.000 ns
    hold WNS at ff_n40C_1v95                  0.085 ns
    standard cells without taps              476261 um2
    utilization, cells over core less macros         54.8 %
    spine density, taps included               67.3 %

The floorplan check passed all 88 items. The nine chains hold 7,938 scan
flops: 971 on each ``clk`` chain and 170 on the ``axi_clk`` chain. Global
placement ended at an overflow of 0.097. Timing-driven placement kept 77,747
um2 (+18.3%) of resizer changes, and ``repair_design`` inserted 447 buffers.

The worst setup slack by unit pair is given below
(``build/flow/reports/3_place_units_ss.rpt``).

=====================================  ========
From, to                               Slack
=====================================  ========
lane 1 coder, itself                   0.112 ns
lane 0 coder, itself                   0.302 ns
track loop, itself                     0.636 ns
lane 2 coder, itself                   1.463 ns
front end, itself                      1.653 ns
error table read to register core      2.674 ns
=====================================  ========

The lanes' coding step still binds, from ``code_select`` to ``low``. The worst
port paths keep 4.08 ns (cluster input), 4.58 ns (``clu_ready``), 4.55 ns
(``cod_ready``), 4.80 ns (coded output) and 10.67 ns (register port) of
slack, more than the revision's extra 1.2 and 1.3 ns.

Comparison
----------

The table compares the first placement at four lanes with this one.

=====================================  ==============  ==============
Item                                   ``LANES`` = 4   ``LANES`` = 3
=====================================  ==============  ==============
setup WNS                              -1.299 ns       0.112 ns
setup TNS                              -24.670 ns      0.000 ns
hold WNS                               0.074 ns        0.085 ns
cells at the start of placement        466,241 um2     402,245 um2
placed cells                           563,878 um2     476,261 um2
spine density                          67.8%           67.3%
=====================================  ==============  ==============

Open
----

The spine is at 67.3% before the clock tree, above the plan's 65% after the
tree and repair. The plan asks for another arrangement in that case, not
another utilization. Not run here: the clock tree, routing and parasitics. The
SRAMs have a typical view only, so the figures are estimates.
