Fourth pass: repair on the global route and the frame control spread
====================================================================

Record 18 left two faults in the flow's order. Timing was repaired only on
placement estimates before the global route, which then read 0.8 ns worse,
and the repair stage on the routed database restarted an unconverged
detailed route and left it at 9,321 markers. It also left one spot at the
frame control that held 636 of the detailed route's last 2,038 markers. This
record gives the changes that answer them, the probes that chose between
them on the global route, and the fourth pass built with them. Unless a line
says otherwise, the probes ran on four threads and the stages of the fourth
pass on eight (global placement, its repair and the tree on four).

Timing repair on the global route
---------------------------------

The global route stage now repairs slew, capacitance and timing on the
route's own parasitics before the antenna repair, and then legalizes the
changed cells and routes their nets again incrementally. The repair runs
outside the incremental route, since run inside it the repair had made no
progress in 25 minutes on one thread. Each probe below started from a tree
stage's database. Setup is at ss and hold at ff, on the stage's own route.

======================================  ================  ================  ================
Global route stage                      Before repair     After repair      After antennas
======================================  ================  ================  ================
third pass (no repair)                  -0.823 / -0.009                     -1.090 / -0.018
third pass's tree, one round            -0.823 / -0.009   -0.088 / +0.048   -0.298 / +0.049
third pass's tree, two rounds           -0.823 / -0.009   +0.017 / +0.047   -0.098 / +0.010
new placement, one round                -0.644 / -0.075   -0.976 / +0.050   -0.976 / -0.032
new placement, two rounds with margins  -0.644 / -0.075   -2.816 / +0.150   -2.826 / +0.004
new placement, two rounds               -0.644 / -0.075   +0.005 / +0.050   -0.181 / -0.021
======================================  ================  ================  ================

After one round on the new placement, legalization moved a cell by 470.6 um,
and the track loop's state update read -0.976 ns. A probe that listed the
moves found it: ``wire3394``, a ``buf_16`` that the repair put at x 977.0, y
10.9 um on a net to lane 0's SRAM, in the strip between the macro and the
south edge, which has no rows. The detailed placer moved it to the spine at
y 481.4 um. A second ``buf_16`` (``wire3332``) moved 113 um from the same
strip into a channel. A probe that kept the strips' rows under a soft
blockage (so that only repair cells are placed there) moved no cell more
than 34.7 um and ended at -0.271 ns and +0.051 ns after antennas, but its
first global route overflowed in 696 cells against 177, most of them in the
north strip and its channel mouths at x 0 to 1,250 um, which now hold rails
and taps beside the far-side buses; it was not taken. A second round
repairs on the new routes and took setup to +0.005 ns. A repair after the
antenna repair, in the same session, stops with ``[ERROR EST-0104]
inconsistent parasitics state``, so the antenna repair's cost (0.19 ns of
setup, 0.07 ns of hold on the new placement) stays. Margins of 0.3 ns
(setup) and 0.15 ns (hold) on both rounds, meant to cover that cost, found
941 hold endpoints in the first round and left -2.816 ns through an
``o21ai_0`` whose net had grown to 0.087 pF (4.6 ns of slew). They were
dropped.

The antenna repair placed 1,769, 532 and 256 diodes and 282 jumpers in its
three rounds, and 13 pins stayed over the ratio on the global route.

The frame control spread
------------------------

The frame control's 370 cells are packed by the global placer into a band
about 24 um high below the error table. Global placement now puts a blockage
of 50% density over the unit's place after the first placement (the 10th to
90th percentile of its cells' x and y, grown by 40 um on each side: x 1,769
to 2,085 um, y 629 to 790 um), and removes it before legalization, which
would treat it as a hard blockage. The cell area in three windows is given
below.

=============================  ==========  ============  ============  ============
Window (um)                    Third pass  Third pass    Fourth pass   Fourth pass
                               placement   global route  placement     global route
=============================  ==========  ============  ============  ============
spot, x 1820-1880, y 655-695   78.0%       98.2%         38.0%         47.1%
x 1700-2000, y 610-714         69.8%       78.2%         51.3%         59.8%
x 1500-1700, y 480-700         69.2%       76.3%         70.8%         78.3%
=============================  ==========  ============  ============  ============

The spine as a whole stays at 63.2% after placement. Placement timing read
-0.663 ns (third pass -0.248 ns), and the tree stage -0.497 ns after its
repair (-0.299 ns). The first global route overflowed in 177 cells against
171. Insertion at ss on the global route is 4.061 ns with 0.591 ns of spread
(3.937 and 0.557 ns on the third pass's tree).

Lane regions
------------

Review finding C2 asked for each lane's coding step in a region beside its
context SRAM. A region per step had stopped the global placer (record 13).
A probe gave each whole lane a region, the spine above its own SRAM from
the middle of one channel to the next (6,756 to 6,777 cells each). The
global placer ran its 5,000 iterations without converging (``GPL-1010``),
with overflow at 0.82 overall and 0.84 to 0.85 in the three regions. The
frame control's cells spread from x 14 to 2,196 um, and the stage stopped on
the blockage derived from them. If the placer keeps other cells out of a
region, as the overall overflow suggests, three regions of 115,000 to
130,000 um² leave too little spine for the rest; that was not checked.
Neither kind of region stands.

The routed repair stage dropped
-------------------------------

The repair stage on the routed database (record 18) is removed, with the
wire extraction that fed it. Fill now reads the detailed route stage's
database. Timing, hold and antennas are repaired on the global route, and
record 18's probe without the stage read fewer router markers (1,944
against 8,983), fewer DRC markers (569 against 2,666), 2 SRAM LVS faults
against 4,499, and -1.210 ns of setup against -2.896 ns. Its antenna count
was higher (185 nets against 28), nearly all on met3.

Routing on from a routed database
----------------------------------

A probe called ``detailed_route`` again on the third pass's routed database
(2,038 markers), unchanged, on four threads. It did not restart: its first
round ended at 2,042 markers in 2.6 minutes. Its rounds read 2,042, 2,042,
2,042, 1,810, 1,698, 1,670, 1,625 and 1,598 markers, about 7 minutes each,
and the probe was stopped in its ninth. So the restart of record 18's repair
stage came from the cells and nets that it changed, and a route can be
continued, but only slowly where it is stuck.

Where the markers stand
-----------------------

Of the third pass's 2,038 last markers, 666 lie in the 100 x 50 um bin at x
1,800, y 650 um (the frame control), 312 in the bins at x 700 to 900 um, y
600 to 650 um, around the channel between the two north track stores, and
184 at x 1,200 um, y 450 um, above the channel between lanes 0 and 1. After
round 6 (10,161 markers) half of them lay in the band at y 600 to 700 um
along the north row's read-port edge. The SRAM signal pins are on met4 at
the macro edge.

Detailed route
--------------

The detailed route of the fourth pass's global route ran on eight threads
with 11 rounds, as in record 18, and took 3 h 34 min (4 h 04 min). It ended
at 1,496 markers (2,038), 866 shorts and 626 spacing faults, 1,311 of them
on met1, and 175 nets over the antenna ratio (245 pins). The rounds are
given below beside the third pass's.

=====  ===========  ===========  =======
Round  Third pass   Fourth pass  Minutes
=====  ===========  ===========  =======
1      79,853       79,612       20.9
2      62,178       63,041       23.0
3      58,815       59,473       23.8
4      29,252       28,229       39.0
5      15,754       15,664       22.2
6      10,161       10,012       16.1
7      7,000        6,829        11.4
8      5,409        5,397        9.8
9      4,483        4,073        9.1
10     3,882        3,170        11.4
11     2,038        1,496        27.5
=====  ===========  ===========  =======

The spot at the frame control is gone: the densest 100 x 50 um bin now holds
121 markers (x 400, y 550 um, the track loop), and the frame control's nets
appear in 111 markers against 705. The markers now spread over the track
loop's part of the spine (x 400 to 1,200 um), whose nets appear in 1,749 of
them, and the lane coders' (254 and 238).

Final database
--------------

Fill, the final database and the GDS took 3 min (``make gds``). On the
flow's own extraction the final database reads -0.614 ns of setup at ss
(440 endpoints), from the front end's read pointer to a clock gate of the
track loop's valid flags, and -0.042 ns of hold at ff (18 endpoints), on
shift paths of the track loop's payload pipe whose capturing register's
clock arrives 0.339 ns after the launching one's. Insertion at ss is 4.346
ns and the spread over both clocks and the SRAMs 0.957 ns (4.061 and 0.591
ns on the global route): ``clk``'s registers reach 3.754 to 4.346 ns and
``axi_clk``'s 3.389 to 3.477 ns.

Sign-off of the final database
------------------------------

``make handoff`` took 6 min. ``signoff run signoff/tcc.toml --record -j 8``
took 28 min and ended ``SIGNOFF FAIL tcc (not signed off): 22 passed;
failed: slack; open: routing, antenna, drc, lvs, clocks, electrical``. The
failure is hold at ff in both modes, which passed on the third pass and had
no pending row; a row now lists it. The misses are given below beside the
third pass's final database (record 18).

=================  ===========================================  ===========================================
Check              Third pass (record 18)                       Fourth pass
=================  ===========================================  ===========================================
setup at ss        -2.896 ns, 603 endpoints                     -1.010 ns, 554 endpoints
hold at ff         +0.046 ns                                    -0.022 ns, 8 endpoints (both modes)
clock-pin slew     200.3 ps at tt, 539 pins                     210.7 ps at tt, 476 pins
routing            8,983 markers, 1,730 shorts                  1,434 markers, 246 shorts
antenna            28 nets                                      175 nets
DRC                2,666 markers                                503 markers (m1.2 415, m2.2 65)
LVS                4,499 SRAM faults, 249 shorts                no SRAM fault, 113 shorts
electrical at ss   749 slew, 67 capacitance pins                726 slew, 78 capacitance pins
=================  ===========================================  ===========================================

The worst setup path runs from the front end's read pointer to a clock gate
of the track loop's valid flags; setup passes at tt (+2.558 ns) and ff
(+3.627 ns), and in mode shift (+14.980 ns at ss). Hold passes at ss
(+0.119 ns) and tt (+0.0004 ns). ``clu_ready`` keeps 2.838 ns at ss, and on
the flow's extraction the cluster inputs keep 3.52 ns and the coded outputs
3.97 ns, beyond the revision's 1.2 and 1.3 ns. The port registers' spread
passes (0.277 ns for ``clk`` at ss). Power on the workload is 74.7 mW and the
static drop 0.238% (4.28 mV). Equivalence, the testbench (11 runs), gate-level
simulation of both netlists, coverage (100% of 1,164 lines and 754
branches) and mutants (30 of 30, 20 of 20) pass.

The project's own checks ran on the final netlist and database. The scan
shift simulation passes on all nine chains and fails, as it must, with a cut
chain; the four-state check and its failing case pass; the clock gating
check finds 7,738 of 8,011 registers (96.6%) behind 598 gates; the floorplan
check passes its 88 items and fails, as it must, on a widened outline. The
clock tree check fails, as its pending row says: insertion 4.455 ns and skew
1.040 ns at ss, from ``u_axi_slave/wdata_port[18]`` at 3.415 ns to the track
loop's payload pipe at 4.455 ns (third pass 4.311 and 0.774 ns).

The east-bus revision
---------------------

``make eco`` ran the revision's script on this final database on four
threads in 44.0 minutes: the 67 pins of the east bus moved 101.32 um down on
met3, 37 port buffers followed their pins and 6 cells were added, the wires
of 104 nets were destroyed, and 51 changed nets were routed inside the box
of their pins. Its detailed route (22.5 min) ended at 4,385 markers, 1,300 of
them on changed nets, so the changes restart part of the base's route; 3
changed nets went over the antenna ratio and got 6 diodes. 43 of 53,175
standard cells (0.081%) were added or moved, against the bound of 3%
(1,595), none resized or removed. The revision's own check passed (pins on
the lower half in the base's order, SRAMs unmoved) and failed, as it must,
on the base and on a moved SRAM. The port slacks at the revision's budgets
on the flow's extraction are given below.

=========================  ==============  ==============
Port paths at ss           Before          After
=========================  ==============  ==============
coded-output inputs        1.217 ns        0.998 ns
coded outputs              2.665 ns        2.309 ns
cluster inputs             2.321 ns        2.321 ns
``clu_ready``              2.033 ns        2.033 ns
=========================  ==============  ==============

Hold at ff on the port paths stays at 0.204 ns or more.

``make handoff-eco`` took 5 min and ``signoff run signoff/tcc_eco.toml
--record -j 8`` 30 min. It ended ``SIGNOFF FAIL tcc_eco (not signed off): 23
passed; failed: slack; open: routing, antenna, drc, lvs, clocks,
electrical``. The failures are the base's hold miss at ff, which had no row
under the revision's name, and the row for the revision's setup miss at tt
on the third pass, under which nothing now fails; the rows are changed. The
frozen check passes (ports, logic, clock tree, pin order and outline
unchanged), and the goal on added and moved cells reads 0.070%. Setup at ss
is the base's -1.010 ns, and ``clu_ready`` keeps 1.635 ns at the revision's
5.4 ns. Routing reads 2,165 markers and 510 shorts, DRC 670 markers, LVS no
SRAM fault and 122 shorts, 175 antenna nets (the base's), and 741 slew and
85 capacitance pins over at ss. On the revision's database the scan shift
simulation, the four-state check and the clock gating count pass, and the
clock tree check fails with the base's figures (4.455 ns and 1.040 ns).

What was not run
----------------

No stage of this pass ran from a clean build folder, and ``make signoff``
was not run; global placement, its repair and the tree ran on four threads
in probe folders with the scripts of commit a66f4c3, and the rest on eight.
The lane-region and margin probes were judged at global placement and the
global route only. The probe of routing on was stopped in its ninth round.
