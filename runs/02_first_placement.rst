First placement
===============

The netlist of the first synthesis ran through every stage from the floorplan
to detailed placement (``make synth floorplan place``, 26 minutes on 8
threads): scan replacement, macros in two rows, pins by interface, taps, the
power grid, soft blockages over the eight narrow channels, an untimed global
placement for the scan chains, stitching, timing-driven global placement,
``repair_design`` and detailed placement. Timing is with the flow's constraints
(``constraints/tcc_flow.sdc``) and ideal clocks.

Results
-------

From ``build/flow/reports/3_place_summary.rpt``::

    setup WNS at ss_100C_1v60                -1.299 ns
    setup TNS at ss_100C_1v60               -24.670 ns
    hold WNS at ff_n40C_1v95                  0.074 ns
    standard cells without taps              563878 um2
    utilization, cells over core less macros         56.0 %
    spine density, taps included               67.8 %

The nine chains hold all 9,344 scan flops: chains 0 to 7 on ``clk`` with 1,146
or 1,147 flops each, chain 8 on ``axi_clk`` with 170. The floorplan check
passed all 96 of its items. Global placement ended at an overflow of 0.099.

Worst paths by unit
-------------------

The table below gives the worst setup slack at ss_100C_1v60 for the unit pairs
that bind (``build/flow/reports/3_place_units_ss.rpt``).

=====================================  ========  =========
From, to                               Slack     Failing
=====================================  ========  =========
lane 2 coder, itself                   -1.299    52
lane 0 coder, itself                   0.523     0
lane 3 coder, itself                   0.651     0
track loop, itself                     0.928     0
lane 1 coder, itself                   1.288     0
front end, itself                      1.777     0
=====================================  ========  =========

Every failing path is the coding step of lane 2, from ``code_select`` through
the rLPS lookup (``tcc_range_table``), the range and low update and the
renormalization to the forward slots (``step_slot``). It is about 40 gates
deep, and its ends are long wires: ``code_select[0]`` drives two ``buf_12``
(0.84 ns), and the result reaches ``step_slot[0].entry[4]`` through four
placement buffers (1.27 ns). The other three lanes close the same path with
0.5 to 1.3 ns to spare, so the failure is the spread of lane 2's logic over a
wider span of the spine, and the path has no margin for it.

Area
----

Timing-driven global placement kept the resizer's changes, 99,008 um2
(+20.2%), and ``repair_design`` added 507 buffers. From 466,241 um2 at the
start of placement the cells grew by 21%, and the spine reached 67.8%, above
the plan's 65% before the clock tree is built. Record 03 tries placement
without keeping those changes.

Not checked: clock tree, routing, parasitics. The figures rest on the SRAMs'
typical-only view and are estimates.
