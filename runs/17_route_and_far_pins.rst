Third pass routed: far-side SRAM pins, the clock pin and the SRAM LVS faults
============================================================================

Record 16 stopped the third pass's detailed route in its tenth round, before
its database was written. This record routes the same global route for two
rounds more, traces where the global route's overflow comes from and one
kind of record 14's LVS faults at the SRAMs, reads the clock-pin slew pin by pin, and gives
four more trees. Every figure comes from the flow's own reports unless a line
names sign-off.

Detailed route of the third pass
--------------------------------

The third pass's global route (record 16, commit 2076520's flow) was routed
again on eight threads with the router set to stop after 14 rounds (commit
b51eca2). The first nine rounds repeated record 16's markers exactly at the
same thread count. The tenth and eleventh rounds ran longer, their last
workers on a single thread, and at 4 h 26 min the route was stopped in its
twelfth round, since 14 rounds would not end within the session; its
database was not written.

=====  =======  =======
Round  Markers  Minutes
=====  =======  =======
1      79,853   21.5
2      62,178   22.8
3      58,815   21.9
4      29,252   40.1
5      15,754   21.7
6      10,161   13.6
7      7,000    13.4
8      5,409    12.3
9      4,483    21.2
10     3,882    23.7
11     2,038    42.9
=====  =======  =======

Of the 2,038 markers after the eleventh round (the router's report of that
round), 1,675 are on met1 and 325 on met2; 1,216 are shorts and 820 spacing
faults; 1,883 lie in the spine and 110 in the east column, and 28 name an
SRAM. 856 of them, 42%, lie in the 250 x 125 um window under the east half of
the error table (x 1,750 to 2,000 um, y 625 to 750 um) where record 16 found
a fifth. The cells placed between y 625 um and the error table's south edge
in that window fill 67.8% of it, and half of their area (7,472 of
15,076 um²) is lane 1's coder, whose SRAM stands at x 1,256 to 1,711 um, with
2,032 um² of the front end, which belongs at the west end. Review finding C2
asked for each lane's coding step to be held beside its own SRAM; a region
for it stopped the global placer (GPL-0304, record 13), so nothing holds a
lane's coder there, and this window is where that costs most.

The router is now stopped after 10 rounds (3 h 43 min here) and the repair
stage on the routed database after 6 more, so that each stage ends inside a
session with its database written.

Where the global route overflows
--------------------------------

Each SRAM is a 1rw1r macro whose port 0 pins stand on one long edge and
port 1's on the other, so every macro has pins on the side away from the
spine. Counting only the nets with a second terminal, the far-side pins are:

===================  ===========  ===========================================  ==========
SRAM                 Orientation  Far-side pins with a net                     Strip
===================  ===========  ===========================================  ==========
track stores 0, 1    MX (north)   ``din0`` 32, ``wmask0`` 4, address 4: 40     11.7 um
track store 2        R0 (south)   ``din0`` 32, ``wmask0`` 4, address 4: 40     12.1 um
lanes 0 to 2         R0 (south)   ``din0`` 8, ``addr0`` 3, ``wmask0`` 1: 12    16.6 um
error table          R0 (north)   ``addr1`` 1, ``clk1`` 1                      11.7 um
===================  ===========  ===========================================  ==========

``dout0`` of the track stores and port 1 of the error table have no load.
Flipping the track stores would put ``dout1`` (32) and its address on the far
side instead, so no orientation takes those nets off it. Their wires leave
along the strip between the macro and the die edge, on the horizontal layers
met1 and met3, and down the 30 to 39 um channels between macros.

The overflow of the global route was sorted by where it lies. Over an SRAM
the routing cells have no capacity on met1 to met4, so overflow there is a
wire that the global route led across a macro.

=====================================  ========  ==========  =====  =======  =====  ===========
Global route                           Overflow  Over SRAMs  Spine  Channel  Strip  East column
=====================================  ========  ==========  =====  =======  =====  ===========
third pass, 0.2 and 0.2 (the flow's)   137       76          59     2        0      0
0.45 and 0.35 (record 16's probe)      5,842     4,554       1,105  53       62     68
0.35 and 0.30                          1,489     1,114       333    22       1      19
=====================================  ========  ==========  =====  =======  =====  ===========

These counts are routing cells from the congestion report; the router's own
totals (GRT-0096) were 171, 6,160 and 1,594. In the third pass's own global
route 58 nets pass through overflowed routing cells of no capacity; the four
with the most such cells (25, 20, 19 and 13) are write data of track stores
0 and 1 (``din0``, far side), and the other 54 have one or two each. The
global route with met1 and met2 held
to 0.35 and 0.30 was run with the flow's antenna repair from the third
pass's tree:

=========================  ========  ========  =========  =========  ======  ======
Adjustment met1, met2      Overflow  Setup ss  TNS        Insertion  Spread  Wire
=========================  ========  ========  =========  =========  ======  ======
0.2, 0.2 (the flow's)      171       -1.090    -20.687    3.937      0.500   3.24 m
0.35, 0.30                 1,594     -1.014    -88.470    4.312      0.735   3.50 m
=========================  ========  ========  =========  =========  ======  ======

Holding back more of met1 and met2 moves wires onto met3, where the clock
runs, so the tree slows by 0.375 ns, and it sends more far-side wires across
the SRAMs. The flow's adjustments stay.

A probe that gave the channels and strips their own adjustment
(``set_global_routing_region_adjustment`` at 0.1) read met1's resources as
-11,670% reduced, that is with their capacity multiplied, and was stopped;
no figure of it is used.

Placed density, in bins of 25 um, runs from 0.56 to 0.71 along the spine
(100 um steps of x) and is highest in the row just north of the lanes
(y 475 um, their read ports) and under the error table at x 1,600 to
1,900 um, where record 16 found a fifth of the router's markers.

The SRAM LVS faults
-------------------

Record 14's sign-off found 663 LVS faults where wires touch the 2 kbyte
SRAMs' inner met1. To find them, the repair probe's database of record 16
(two rounds of detailed routing, then the repair stage, 20,129 markers) was
taken through the fill, final and GDS stages, which ran in eight minutes, and
sign-off's LVS check alone was run on it (``signoff run ... --only lvs`` on a
copy of the configuration pointing at the probe's files, in a folder of its
own). It failed as expected: 176 faults at the 2 kbyte SRAMs, 515 at the
error table, 5 at the lanes, and 1,613 shorts.

The first fault, at (840.82, 816.85) um, lies 121 um inside track store 1.
The GDS holds there a met1 wire of the net ``u_track_loop/writeback[45]``,
which goes to ``din0[13]`` of that bank, a far-side pin: it enters the macro
from the channel on met4 at y 817.7 um, within the macro's first 7 um,
where the LEF's met4 rectangle at that point begins 7.1 um in, drops to met2
and met1 and runs east on met1 over the decoder. The faults that follow lie
about 0.4 um apart along the wire, where it crosses the decoder's vertical
met1 lines; one of them, at x 840.75 to 840.89 um, was read. The LEF covers met1 and met2 of the macro in one rectangle each
(0.62 to 682.48 by 0.62 to 415.92 um), and the kit's GDS has no met1 or met2
outside them, so the LEF is not short of obstructions there; met3 and met4
are obstructed shape by shape, and 16 met3 and 107 met4 pieces of the GDS
(3.65 and 24.4 um²) lie outside the LEF's rectangles and pins.

The wire was not in the database after detailed routing: the repair stage's
incremental route made it. In DEF, 5 nets had wires inside an SRAM's
footprint after the two rounds of detailed routing, and 37 after the
repair stage. The router's report after the stage lists 331 markers against
the SRAMs (14 met1 shorts), but not this wire. This fault therefore follows
a route that the global route led across an SRAM and a residual router marker
against it. 515 of the 696 faults lie at the error table, whose far side has
two nets only; those were counted, not read, so their cause is not known. A
route with no overflow over the macros and no markers removes the kind that
was read.

Clock tree: two more attempts
-----------------------------

On the placement of the third pass the latest ``clk`` register
(``u_front_end/slot[2].entry[29]``) is reached through the port buffer,
which drives 0.367 pF at 0.560 ns of slew (0.615 ns), and the first tree
level, which drives 0.231 pF behind that slew (0.755 ns): 1.45 ns of the
3.45 ns are in the top two stages, whose wires span the die from the
port to the two halves of the tree.

Two trees were built from the same placement with the committed tree stage,
each changed in one way only, on four threads.

==========================================  =========  ======  ========  ==============
Tree (placement estimate, ss)               Insertion  Spread  clk mean  Added cells
==========================================  =========  ======  ========  ==============
third pass (record 16)                      3.669      0.606   3.302
``clk`` pin at the south edge, x 1,236 um   3.475      0.463   3.256
gates and heads drive their registers       3.802      0.688   3.235     1,155 clones,
(16 within 100 um), no leaf buffer                                        1,019 pads
==========================================  =========  ======  ========  ==============

The pin was moved to the gap between lanes 0 and 1 on the south edge, which
shortens the longest Manhattan reach to a ``clk`` sink from 2,843 um (west
edge, y 509 um) to 2,117 um, the best of five edge points tried. The port
buffer's load fell only from 0.367 to 0.343 pF, since it still drives both
halves of the tree, and the ``clk`` registers' mean arrival fell by 0.046 ns;
the lower insertion comes from ``axi_clk``'s root padding, which follows
``clk``'s branches. Removing the leaf buffer took a stage off each register
but doubled the tree's sinks (1,352), which added levels and padding, and
the mean fell by 0.067 ns. Neither is worth its cost: the pin move changes
the interface and the revision's notes, and the other adds 2,174 cells to
the spine. With record 16's three trees these are five attempts; the
insertion target stays a listed miss.

Clock-pin slew at tt
--------------------

Sign-off holds every clock pin to 150 ps of slew at tt, and record 14 failed
it at 213.6 ps on 1,847 of 8,017 pins. Record 16's probe of the smaller
leaves set a 150 ps limit on the clock paths (``set_max_transition
-clock_path``) and counted no pin over it; the same probe counts no pin at a
60 ps limit either, so that count was void. The slew is now read pin by pin
(the ``slew_max`` property of every ``CLK`` pin), with the tt Liberty, after
a global route of the tree stage's database:

==================================  =========  ========  =========  ======  ============  ===========
Leaves (registers, span)            Pins over  Worst     Insertion  Spread  Leaf buffers  Gate clones
==================================  =========  ========  =========  ======  ============  ===========
32 within 200 um (third pass)       734        174.7 ps  3.669      0.606   617           438
24 within 150 um                    36         164.4 ps  3.465      0.309   864           681
16 within 100 um                    10         152.0 ps  4.087      0.930   1,356         1,155
==================================  =========  ========  =========  ======  ============  ===========

Insertion and spread are the tree stage's own, at ss on the placement
estimate. The pins counted are 8,599, 8,842 and 9,316 ``CLK`` pins (registers
and gates). On the third pass's own global route after its tree repair and
antenna diodes the same reading gives 704 pins over, worst 175.7 ps, so the
tree stage's database stands in fairly for the routed tree. Leaves of 16
took the slew nearly to the limit but doubled the gates and padded 1,281
buffers (the third pass: 423), and ``axi_clk``'s padding overshot to
4.087 ns. Leaves of 24 within 150 um cut the pins over the limit twentyfold
for 247 more leaf buffers and 243 more gate clones; their lower insertion
comes from ``axi_clk``'s root padding (``clk`` registers' mean 3.335 against
3.302 ns), not from a shorter ``clk`` tree. All three read slews on
global-route parasitics at tt, not on sign-off's extraction.

Leaves of 24 within 150 um were then taken into the flow (commit 52158b3)
and the tree, its repair and the global route with antenna repair were built
by make on eight threads; the tree stage repeated the probe's figures
exactly. On the global route the tree did not hold:

==================================  =========  ======  ========  =======  ========  =========
Global route with antenna repair    Insertion  Spread  clk mean  Hold ff  Setup ss  Pins over
==================================  =========  ======  ========  =======  ========  =========
leaves of 32 within 200 um          3.937      0.500   3.686     -0.018   -1.090    704
leaves of 24 within 150 um          4.415      1.014   3.884     -0.069   -0.420    37
==================================  =========  ======  ========  =======  ========  =========

Before antenna repair the smaller leaves' ``clk`` registers already spanned
3.691 to 4.072 ns, against ``axi_clk``'s 3.400 to 3.523 ns, so the root
padding of ``axi_clk``, learned on the placement estimate, fell 0.43 ns short
of ``clk``'s mean; after the antenna repair (243 jumpers, its diodes and one
legalization) the latest ``clk`` register read 0.34 ns later, and which of
the repair's changes touched the clock was not read. The spread breaks the 0.6 ns limit and the
hold at ff grew, so the leaves went back to 32 within 200 um (commit
76df2ce), and the clock-pin slew at tt stays a miss, now with its measured
figure.

What was not checked
--------------------

The clock-pin slew figures are the flow's global-route estimate at tt, not
sign-off's. No tree of this record and not the global route at 0.35 and 0.30
was routed in detail, and the third pass's route left no database, so no
sign-off check other than the LVS probe ran. The LVS diagnosis rests on one probe database with many markers
left, and on one fault read in full; the others were counted, not read. The
probes of this record ran at four threads beside the detailed route at eight,
and the pin move was made on the placed database without placing again. The
region for lane 1's coder that the marker window calls for was not tried,
since a region stopped the global placer in record 13.
