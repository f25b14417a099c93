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

=====================================  ==============  ==============  ==============
Global route stage                     Before repair   After repair    After antennas
=====================================  ==============  ==============  ==============
third pass (no repair)                 -0.823 / -0.009                 -1.090 / -0.018
third pass's tree, one round           -0.823 / -0.009 -0.088 / +0.048 -0.298 / +0.049
third pass's tree, two rounds          -0.823 / -0.009 +0.017 / +0.047 -0.098 / +0.010
new placement, one round               -0.644 / -0.075 -0.976 / +0.050 -0.976 / -0.032
new placement, two rounds with margins -0.644 / -0.075 -2.816 / +0.150 -2.826 / +0.004
new placement, two rounds              -0.644 / -0.075 +0.005 / +0.050 -0.181 / -0.021
=====================================  ==============  ==============  ==============

After one round on the new placement, legalization moved a cell by 470.6 um,
and the track loop's state update read -0.976 ns. A second round repairs on the new
routes and took setup to +0.005 ns. A repair after the antenna repair, in
the same session, stops with ``[ERROR EST-0104] inconsistent parasitics
state``, so the antenna repair's cost (0.19 ns of setup, 0.07 ns of hold on
the new placement) stays. Margins of 0.3 ns (setup) and 0.15 ns (hold) on
both rounds, meant to cover that cost, found 941 hold endpoints in the first
round and left -2.816 ns through an ``o21ai_0`` whose net had grown to
0.087 pF (4.6 ns of slew). They were dropped.

The antenna repair placed 1,769, 532 and 256 diodes and 282 jumpers in its
three rounds, and 13 pins stayed over the ratio on the global route.

The frame control spread
------------------------

The frame control's 370 cells are packed by the global placer into a band
about 24 um high below the error table. Global placement now puts a
blockage of 50% density over the unit's place after the first placement
(the 10th to 90th percentile of its cells' x and y, grown by 40 um on each
side: x 1,769 to 2,085 um, y 629 to 790 um), and removes it before legalization, which would treat it
as a hard blockage. The cell area in three windows is given below.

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

Detailed route
--------------

The detailed route of the fourth pass's global route started on eight
threads with 11 rounds, as in record 18.
