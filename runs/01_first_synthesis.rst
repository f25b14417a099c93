First synthesis and outline
===========================

The first synthesis of the complete RTL (21 modules, ``LANES`` = 4) ran through
OpenROAD-flow-scripts with the settings in ``flow/config.mk``: hierarchical
synthesis, ABC mapping for delay (``ABC_AREA = 1``), no adder map and
``SYNTH_ARGS = -noabc``, against 5.0 ns at the typical corner. The floorplan
stage then replaced every flip-flop by its scan twin and computed the outline.

Cell counts
-----------

The netlist of the RTL at commit 64b97e7 (``make synth``,
``build/flow/reports/synth_cells.txt``) holds the cells below.

==============================  ===========
Item                            Count
==============================  ===========
instances                       55,137
SRAM macros                     8
standard cells                  55,129
flip-flops                      9,344 (9,041 ``dfxtp_1``, 303 ``edfxtp_1``)
clock gates (``sdlclkp_2``)     181
buffers                         2,681
standard-cell area              407,785 um2
==============================  ===========

ABC's mapping leaves many small gates (16,532 ``nand2_1``, 7,327 ``inv_1``), so
the count is about 1.5 times the plan's estimate of 37,000, within the locked
planned size of 74,000. Flip-flops hold 44% of the cell area. An earlier
snapshot of the RTL, synthesized while its last modules were still changing,
gave 54,947 instances and 9,346 flip-flops.

Outline
-------

Scan replacement adds 6.26 um2 to every ``dfxtp_1``, which brings the cells to
466,241 um2 at the start of placement::

    outline: macros 1857421 um2, cells with scan 466241 um2
    outline: core at 46% 2870988 um2 (2396.2 x 1198.1 um), fixed 2393.6 x 1196.8 um
    outline: utilization of the fixed core 46.3%

The fixed outline in ``flow/floorplan.tcl`` is 2,393.6 x 1,196.8 um (440 rows),
which gives 46.3% by the plan's definition.

The south row (two track stores and two lanes, 2,276.8 um of macros) then
leaves 116.8 um for its five channels, 23.0 um each on the site grid, not the
planned 30 um. The plan's 30 um fit only at 500,100 um2 of cells or more. As
the plan asks, the arrangement was redrawn and the outline kept: track store 1
and lane 2 are mirrored about the y axis (MY), so that one channel serves the
track stores' shared write address, one the read addresses of track store 2
and lane 2, and one the write sides of lanes 2 and 3. The north row keeps its
30 um channels and the 75 um register-port channel.

====================  ==========  ==========
South row             Planned     Built
====================  ==========  ==========
channel width         30 um       23.0 um
west, east edge gap   30 um       23.0, 24.7 um
orientations          all R0      MY R0 MY R0
====================  ==========  ==========

Not checked here: whether 23 um channels route. That is for the global route
of the routed flow.
