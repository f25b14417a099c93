Sixth pass: port registers held at their pins
=============================================

The fifth pass (record 21) routed more slowly than the fourth. This record
gives what its routed database showed, the change to global placement that
followed, and the sixth pass built with it. Up to the clock tree's repair
the sixth pass ran on eight threads, its global routes on four, and its
detailed route and repair stage on twelve.

The fifth pass on the routed database
-------------------------------------

The fifth pass's detailed route ended eight rounds at 10,936 markers. Its
repair stage had run four rounds (11,226, 11,223, 11,223 and 9,908 markers,
about 8 minutes each) when it was stopped at the end of the last session,
so the pass has no sign-off run. Extracted with the flow's own extraction,
which matches sign-off, its detailed route reads::

    corner          setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
    ss_100C_1v60       -0.762    -48.734      110      0.019      0.000        0
    ff_n40C_1v95        3.606      0.000        0     -0.051     -0.085        3

The flags' path of the fourth pass is gone. The worst path now starts at the
front end's read pointer and passes five buffers of 0.36 to 0.60 ns each
before it reaches the track loop::

    u_front_end/read_pointer[0]$_SDFFE_PP0P_/CLK         4.467
    u_front_end/load_slew984/X (buf_16)                  6.245
    u_front_end/wire983/X (buf_16)                       6.644
    u_front_end/wire982/X (buf_16)                       7.011
    u_front_end/rebuffer1921/X (buf_4)                   7.594
    u_front_end/rebuffer1920/X (buf_6)                   8.193
    u_track_loop/gate[1].u_gate/u_gate_split3/GATE      15.120
    slack (VIOLATED)                                    -0.762

A third of the router's markers (3,636 of 10,936) lay in one window of
200 x 100 um, at x 1,700 to 1,900 um and y 600 to 700 um, and 2,700 of them
in a spot of about 60 x 40 um inside it. The nets named most often there
belong to the frame control, the front end's issue and input enables, the
register core and lane 1's bit packer. The fourth pass had 235 markers in
the same window after five rounds, against 3,777.

=========================================  ============  ============
Window x 1,700-1,900 um, y 600-700 um      Fourth pass   Fifth pass
=========================================  ============  ============
router markers after five rounds           235           3,777
cell area, taps and fill aside             12,377 um2    14,104 um2
flip-flops of lane 1's coder               64            196
front-end cells                            181           97
antenna diodes                             349           315
=========================================  ============  ============

Both passes had the same fault in the front end. Nothing held the cluster
port's registers at the west edge, and the placer put the registers of
clu_data[30:0], their three skid entries, the head mux of those bits, the
front end's pointers and clu_ready's register at x 1,400 to 1,800 um,
beside the framer, whose header takes the frame number from
head_data[31:0]. On the fifth pass's global route the median cluster port
register lay 620 um from its pin (953 um at most). The nets from the west
input buffers to those registers ran up to 1.2 mm, and the antenna repair
gives a long wire into one flop input dozens of diodes: of the 1,900 diodes
on the 128 nets that took ten or more, 696 sit on 43 nets into a port
register and 221 on 13 nets from a pin to its input buffer. The read
pointer's path to the track loop crosses the die twice for the same reason.
Which share of the spot's markers the front end caused is not known, since
the spot also holds the frame control and three times the fourth pass's
flops of lane 1.

The change
----------

``flow/global.tcl`` now inserts the port buffers before the first global
placement and places each cluster port's buffer and register in the free
sites nearest its pin, at the west end of the rows, held (FIRM) through both
global placements and released before the repair. A first trial held only
the cluster ports. Its front end stayed within 160 um of the west edge, but
the placer then drew the framer's output registers west, to a median of
704 um and at most 1,321 um from their pins. The coded-output ports are
therefore held too, at the east end of rows centred on the middle of the
east edge, between the base's pins and the revision's, where the
specification's floorplan puts the output registers. The chains are placed
by a first fit against the taps and hard blockages. The floorplan check
passes on the sixth pass's global route (88 of 88).

With the front end compact, the jumpers of the antenna repair no longer
lead a critical net round the die, so the global route stage repairs with
jumpers and diodes again, as before the fifth pass.

The sixth pass up to the global route
-------------------------------------

The table compares the stages with the fifth pass. Setup is at ss and hold
at ff, in ns, and the clock figures are at ss on the global route.

================================  =================  =================
Stage                             Fifth pass         Sixth pass
================================  =================  =================
placement (ideal clocks)          -0.848 (-9.974)    -0.494 (-5.212)
clock tree and its repair         -0.103 (33)        -0.079 (3)
first global route overflow       18                 2
before repair                     -2.151             -0.451 (19)
after two repair rounds           +0.023 / +0.048    +0.002 / +0.051
after antennas, third round       -1.166 / -0.049    +0.002 / +0.053
antenna diodes                    3,390              1,768 and 232 jumpers
nets over the ratio, global wires 19                 4
clock insertion, spread           4.250, 0.799       3.748, 0.498
cluster ports, pin to register    median 620 um      median 27 um
coded outputs, pin to register    median 315 um      median 56 um
================================  =================  =================

The two antenna repairs were both run on the sixth pass's tree. Diodes alone
read -0.063 ns after the antennas and +0.002 ns after the third round, with
1,966 diodes. Jumpers and diodes read +0.002 ns at both points with 1,768
diodes, and the pass goes on with them. The trial with only the cluster
ports held read -0.330 ns (diodes alone) and -0.803 ns (jumpers and
diodes) after the third round.

Spine density on the global route is 68.3%, against 68.9% on the fourth
pass and the plan's 65%. The densest 50 um bins now lie at the west edge,
where the held port cells and the front end sit (0.97 of the bin's area),
against the fifth pass's 0.95 at x 1,650 to 1,750 um.

A probe held back more of each layer from the global router (0.35, 0.30,
0.15 and 0.15 of met1 to met4 against 0.20, 0.20, 0.10 and 0.10), as the
sign-off command's notes on large sky130 blocks suggest, so that the global
route's wires come nearer the detailed router's. On the sixth pass's tree its first
global route overflowed in 1,400 cells (1,512 in all, 844 of them on met2)
against 2, so the adjustments stay.

The sixth pass's detailed route
-------------------------------

The detailed route ran eight rounds on twelve threads in 1 h 25 min, and
reached fewer markers in each round than either earlier pass.

============  ===========  ===========  ===========
Round         Fourth pass  Fifth pass   Sixth pass
============  ===========  ===========  ===========
1             79,612       86,715       65,980
2             63,041       66,824       47,362
3             59,473       62,663       45,789
4             28,229       35,287       19,267
5             15,664       22,841       8,582
6             10,012       16,457       4,806
7             6,829        12,693       2,687
8             5,397        10,936       1,773
============  ===========  ===========  ===========

After eight rounds the markers were spread along the spine: the largest
100 um square held 569 of the sixth round's 4,806, beside the frame
control, and the west edge with the held port cells held none of note.

On the flow's extraction the detailed route reads +0.054 ns of setup at ss
and +0.047 ns of hold at ff, with no failing endpoint. The repair stage
(record 20) therefore added no delay cell, since no hold endpoint lay within
its 0.03 ns margin, and its 24 rounds took the markers from 1,773 to 5 in
52 minutes (1,252, 993, 696, 638, 510, 458, 415, 217, 160, 96, 82, 81, 75,
75, 188, 54, 6, 5, 5, 5 by round). It left 122 nets over the antenna ratio
on the detailed wires, nearly all on met3, at sdfxtp and sdlclkp inputs.

A new stage (``flow/route_antennas.tcl``, database 5_3_antennas) repairs
them on the detailed wires. Every placed cell is locked, repair_antennas
puts diodes beside the gates of the nets over the ratio, the legalizer
moves only the diodes, and the router goes on. A trial of one round on the
detailed route before the repair stage put in 229 diodes, left 7 nets over,
and took the markers from 1,773 to 5,200 and 2,517 in two rounds. In the
flow the stage runs after the repair stage with three rounds of diodes: it
put in 273 and left 8 nets over, and the router went from 5 markers to
3,730, 925, 876, 335, 160, 102, 72, 49, 46, 46, 9, 9 and 0, where it stopped
after 13 of its 16 rounds (30 minutes on twelve threads).

The table compares the database that goes to fill with the fourth pass's.
The fourth pass's timing is sign-off's, and the sixth pass's is the flow's
extraction, which matched sign-off on the fourth pass.

=================================  ===============  ===============
Routed database                    Fourth pass      Sixth pass
=================================  ===============  ===============
router markers                     216              0
nets over the antenna ratio        176              8
setup at ss                        -1.016 ns (555)  +0.048 ns
hold at ff                         +0.038 ns        +0.040 ns
standard cells                     53,195           52,745
=================================  ===============  ===============

Sign-off of the sixth pass
--------------------------

``make gds`` ran the antenna stage, fill and the final stage on twelve
threads, and ``make handoff`` the views on four. The first ``signoff run
signoff/tcc.toml --record`` ran with the pending rows of routing, DRC, LVS
and setup removed, since the router's own check read 0 markers and the
flow's extraction +0.048 ns. It ended::

    SIGNOFF FAIL tcc (not signed off): 24 passed; failed: routing, lvs;
    open: antenna, clocks, electrical

Setup and hold passed in both modes at every corner (36 of 36 items; setup
+0.048 ns at ss, hold +0.040 ns at ff, as the flow's extraction read), and
DRC passed (3 of 3). Routing and LVS failed on one new cause::

    fail shorts: 8 shorts: VDD to axi_wdata[28] on met2 at 2143.380 1123.267 um,
      VDD to axi_wdata[27] on met2 at 2144.290 1123.267 um, VDD to axi_wstrb[2]
      on met2 at 2170.970 1123.267 um, ...
    fail shorts: 1 shorts: VDD [_08_/VPB (1073.87, 480.08)] with axi_rresp[1]
      [output194/X (2224.10, 1108.40)] with axi_rresp[0] ...

The register port's pins on met2 meet VDD at the north edge, where die and
core share an edge. Each met4 strap of the grid is joined to the top row's
met1 rail by a via stack whose met2 pad lies at the edge: the strap at x
2,143.26 to 2,144.86 um puts a pad at y 1,123.18 to 1,123.55 um, and the
pin of axi_wdata[28] (x 2,143.30 to 2,143.44 um, y 1,122.88 to 1,123.36
um) lies on it. The pin stage places the north pins without regard to the
straps, which the power grid stage draws after it. The fourth pass's LVS listed the same VDD short among its
23, so the fault is older than this pass; the router's own check does not
see it. The two items were added to signoff/pending with that cause, and
the run was repeated: ``SIGNOFF OPEN tcc (not signed off): 24 passed; open: routing,
antenna, lvs, clocks, electrical``.

The other misses are those already listed: 8 nets over the antenna ratio,
171.4 ps of clock-pin slew at tt (371 pins, against 210.6 ps and 476 on the
fourth pass), and 270 slew and 54 capacitance pins over at ss (730 and 80),
with one new electrical item: 7 scan ports meet their chains without a
buffer. The port buffers now go in before the chains are stitched, so the
stitching connected the scan ports straight to the flops. The stitching
now buffers them (commit 4ee711f); the sixth pass's database predates it.

The project's own checks on the final database: scan shift through all 9
chains and its failing case, four-state, clock gating and floorplan with
their failing cases pass. The clock tree check fails on insertion alone::

    insertion   4.016 ns   limit 3.5 ns   u_frame_control/frame_clusters[26]$_SDFF_PP0_/CLK
    skew        0.582 ns   limit 0.6 ns   g_lane[0].u_coder/u_memory/u_macro/clk0 to
                                          u_frame_control/frame_clusters[26]$_SDFF_PP0_/CLK

The east-bus revision on the sixth pass
---------------------------------------

``make eco`` first stopped on an antenna diode that the global route's
repair had put on cod_ready's net: the script took every cell on a moved
port's net for a buffer. A diode now stays beside the gate it guards. The
revision then ran in 21.0 minutes on four threads.

===========================================  ============
Revision on the sixth pass                   Figure
===========================================  ============
bus moved down the east edge                 101.32 um
cells added, moved, resized in place         0, 1, 0
share of the base's 52,745 cells             0.002%
nets whose wires were removed and rerouted   68
of them held to the box of their pins        15
changed nets over the antenna ratio          0
router markers after three rounds            29, all on changed nets
===========================================  ============

The port slacks are read on the flow's extraction with the revision's
budgets (5.4 ns on the cluster port, 6.3 ns on the coded output), before
and after the revision.

==================================  ==========  ==========
Port paths at the revision budgets  Before      After
==================================  ==========  ==========
coded-output inputs, setup at ss    1.154 ns    1.186 ns
coded outputs, setup at ss          3.136 ns    3.029 ns
cluster inputs, setup at ss         3.157 ns    3.157 ns
clu_ready, setup at ss              4.746 ns    4.747 ns
coded-output inputs, hold at ff     0.110 ns    0.082 ns
coded outputs, hold at ff           0.343 ns    0.355 ns
==================================  ==========  ==========

``signoff run signoff/tcc_eco.toml --record``, with the revision's setup
row removed, ended::

    SIGNOFF OPEN tcc_eco (not signed off): 24 passed; open: routing,
    antenna, drc, lvs, clocks, electrical

Setup and hold pass in both modes at every corner with the revision's
budgets, and the frozen check passes (5 of 5). The revision's own misses
all lie at its 29 router markers on the moved bus at the east edge: the
routing check's 29 rule markers and 23 shorts (cod_data nets against VSS,
VDD and lane 2's nets on met1 and met2), 12 m2.2 spacing faults in DRC,
and 7 shorts in LVS, one of which joins VDD and VSS through those nets.
Its detailed route stops after three rounds. On the earlier bases a
fourth round ripped up whole regions and had not ended after 15 minutes;
with the base now at 0 markers, more rounds may clear them, which was not
tried. The antenna, clock and electrical misses are the base's. The
revision's own check and its failing case pass, and on its final netlist
and database scan shift, four-state and clock gating pass; the clock check
reads the base's figures (4.016 ns of insertion, 0.583 ns of skew at ss).

Clock wires on extracted parasitics
-----------------------------------

On the fourth pass, the clock grew from 4.061 ns of insertion on the global
route to 4.461 ns in sign-off, and its spread from 0.591 to 1.047 ns, most
of it because the clk tree slowed while the axi_clk tree did not. The wire
capacitance of the clock nets on the repaired fourth pass's extraction at
ss, against the global route's estimate of the same nets, shows why:

=================================  ==============  ==============  =======
Clock nets                         Estimate        Extracted       Ratio
=================================  ==============  ==============  =======
clk root net                       0.599 pF        0.677 pF        1.13
clk first levels (8 nets)          0.124-0.310 pF  0.150-0.392 pF  1.14-1.29
all 875 nets over 5 fF             33.6 pF         36.1 pF         1.07
=================================  ==============  ==============  =======

The long upper levels of the clk tree carry 13 to 29% more capacitance than
the estimate on which the tree was built and axi_clk's root padded, while
the leaf nets carry about 5% more. A tree built on wire figures scaled to
the extraction is left to the next pass.

What failed or went unchecked
-----------------------------

The trial with only the cluster ports held ran its clock tree and global
routes while the sixth pass's own placement stages ran; its logs were
overwritten by them, and only its summary reports were kept. Its overflow
is therefore not known.
