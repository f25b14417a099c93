Ninth pass: clock diodes with the tree, a spread spine corner
=============================================================

The eighth pass (record 25) stopped at its clock balance with setup failing
at ss, hold failing at ff and 164 router markers. This record reads the
eighth pass's databases for the causes, and lays the base out again from
global placement with the fixes below as the ninth pass. The RTL and the
constraints are those of record 25. Every layout run here was on twelve
threads, and placement on eight.

Causes
------

Clock trunk. The SPEF of the repair stage and of the antenna stage give the
clock nets' capacitance at ss before and after the antenna stage's diodes::

    net                  repair stage   antenna stage
    clk_root2019         0.374 pF       0.375 pF
    clknet_3_0_0_clk     0.315 pF       0.592 pF
    clknet_leaf_37_clk   0.117 pF       0.103 pF

The antenna stage's repair put a diode on ``clknet_3_0_0_clk`` and routed
the net again round the new diodes, nearly doubling its wire. Every one of
the nine clock nets over the ratio before that stage was over it at a tree,
pad or head buffer's input (``clkbuf_16`` or ``clkbuf_4``) on a met3 piece,
never at a clock gate or a register. A trial of the repair on that database
with the clock nets marked special, as in the global route, crashed::

    Signal 11 received
     2# grt::GlobalRouter::mergeSegments(...)

With a diode put beside each clock gate over the ratio first, the repair's
three rounds still put diodes on three clock nets: two leaf-level nets
without one, within the repair's 10% margin, and ``clknet_3_0_0_clk``,
which had one. The router warns that it should run one round on detailed
wires (GRT-0121). With one round, only the two leaf-level nets got one, and
the repair reported the nets that carried a diode as left alone
(GRT-0243).

Track store write data. 38 of the repair stage's last 130 markers lay on
one net, ``u_track_loop/writeback[65]``, shorted to track store bank 2 and to
its supply on met1 to met3::

    srcs: net:u_track_loop/writeback\[65\] inst:u_track_loop/u_track_store/bank\[2\].u_sram/u_macro
    bbox = (142.6700, 18.7400) - (142.9900, 19.0000) on Layer met1

The net runs from a register above bank 2 (x 137 um, y 436 um) to
``din0[1]`` on the macro's south edge (x 160 um, y 12.6 um). The repair stage
resized its ``mux2_2`` load to ``mux2_4``, so the net was among the changed
nets that the stage holds to the box of their pins, and that box lies over
the macro, where met1 to met3 are blocked. The detailed route before the
repair stage had no marker on it.

Spine corner. The other 90 markers, and 1,111 of the detailed route's
3,454, lay in a spot of 50 x 25 um (x 1,850 to 1,900 um, y 680 to 705 um),
met1 shorts among lane 0's coder nets, just below the error table's halo
and near its east end. It is the spot of record 18 (x 1,820 to 1,880 um,
y 655 to 695 um), where the third pass's frame control drew 636 of 2,038
markers. From the fourth to the seventh pass the frame control's
half-density blockage covered it. On the eighth pass the frame control was
placed lower, its blockage ended at y 661.8 um, and lane 0's coder filled
the band between it and the halo (71% of cell area and 0.71 pins per um2
after placement, against 0.61 nearby).

Fixes
-----

* flow/cts.tcl: a diode beside the input of every tree, pad, head and port
  buffer whose input net spans 50 um or more, placed and legalized with the
  tree, so that the global and detailed routes lay the trunk with it. A
  met3 piece over the ratio at a ``clkbuf_4`` input (0.213 um2 of gate,
  1.6 um2 of side area per um) is at least 53 um long. The ninth pass's tree
  took 316 of them.
* flow/route_antennas.tcl: every gate over the ratio on a clock net gets a
  diode beside it before the repair, which then leaves the net alone, and
  the repair runs one round. Clock nets that the repair still changes are
  listed in its log.
* flow/route_antennas.tcl, later: in every 10 um bin that holds 20 or
  more of the repair stage's last markers, the cells within 5 um get a site
  of padding on each side and are legalized again among the cells within
  30 um, cells with a clock pin locked, and the nets of those that move are
  routed again. Tried without its route on the ninth pass's detailed route
  (2,398 markers, 35 such bins), it padded 2,087 cells, moved 2,692 of
  9,316 and routed 3,623 nets again, and the diodes' repair before it put
  none on a clock net.
* flow/route_guides.tcl: a net whose pins' box meets an SRAM keeps the
  global router's guides.
* flow/global.tcl: a half-density blockage over the spine's corner below
  the east end of the north row, 240 um west and 60 um east of the error
  table's east edge and 105 um down from its south edge, during the second
  global placement, as probed on the third pass. The frame control's
  blockage stops below it where they overlap, since overlapping blockages
  add.

Four global placements of the eighth pass's floorplan on three threads
compared the corner's treatments, by cell area and pins per um2 in 25 um
bins. The spot's two bins (x 1,850 to 1,900 um, y 675 to 700 um) read::

    treatment                                      spot bins (area, pins)     bins over 0.75 pins/um2
    frame control only (eighth pass)               0.58 0.84, 0.52 0.71       164
    one blockage over both regions                 0.30 0.42, 0.36 0.27       192
    corner blockage, frame control's stops below   0.26 0.40, 0.38 0.19       173
    frame control's raised to the halo             0.65 0.37, 0.29 0.36       182

The third treatment empties the spot with the fewest dense bins elsewhere,
and it is the one taken.

Ninth pass
----------

The ninth pass ran ``make gds`` in a clone of the repository with these
changes, over the eighth pass's build folder, from global placement on::

    stage                          setup WNS (TNS) at ss     hold at ff   note
    placement (ideal clocks)       -0.409 ns (-9.640)        +0.107 ns    spine 63.4%
    clock tree                     -0.108 ns (-0.250)        +0.052 ns    insertion 3.599 ns, spread 0.514 ns
    global route                   -0.030 ns (-0.047)        +0.050 ns    insertion 3.744 ns, spread 0.648 ns, 0 overflow

On the eighth pass the same stages read -0.528, -0.214 and -0.607 ns. The
global route's spine density is 69.7% (the floorplan check on
5_1_groute.odb), against 70.0% on the seventh pass.

The detailed route took 1 h 0 min for its eight rounds (1 h 23 min on the
eighth pass), with 62,247, 51,906, 48,892, 20,797, 8,526, 4,350, 3,161 and
2,398 markers (3,454 on the eighth pass). No 50 um bin holds more than 230
of them, and the spine corner spot (x 1,830 to 1,920 um, y 640 to 720 um)
none. On the flow's extraction::

    corner          setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
    ss_100C_1v60       -0.090     -0.146        2      0.241      0.000        0
    ff_n40C_1v95        3.562      0.000        0      0.037      0.000        0

The clock tree reads insertion 4.106 ns and spread 0.739 ns at ss on the
extracted wires (3.997 and 0.771 ns on the eighth pass), 0.36 ns later at
its latest registers than on the global route. ``check_antennas`` on this
database lists 113 nets over the ratio, none of them a clock net; on the
eighth pass's repair stage database it listed 145, nine of them clock nets.

Repair stage
------------

The repair stage's first run buffered 56 nets over a slew or capacitance
limit at their drivers, resized 41 cells on the 3 paths within its setup
margin, and its 24 rounds took the router's markers from 4,947 to 4 in
58 minutes::

    4,947 3,023 2,857 2,100 1,554 1,347 1,142 980 890 826 368 272
    200 127 97 28 27 27 14 14 12 12 4 4

The bin of the track loop's dequantizer that held 153 markers after the
detailed route (x 1,180 um, y 660 um) held the same 153 after the fourth
and eighth rounds and 11 after the sixteenth. But setup failed on the
stage's extraction::

    corner          setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
    ss_100C_1v60       -1.393     -3.419        9      0.234      0.000        0
    ff_n40C_1v95        3.539      0.000        0      0.035      0.000        0

The worst path starts and ends at the front end's read pointer, the start
of the detailed route's worst path (-0.090 ns). The stage had resized that
register from ``sdfxtp_2`` to ``sdfxtp_4``, and the legalizer, with every
other cell locked, found no room beside it and put it 117 um away, from
(179.86, 516.80) to (196.42, 633.76), so both its nets grew::

    u_front_end/_679_/Y (a211oi_1)      0.031 pF   slew 1.639 ns
    u_front_end/read_pointer[0]/D                   16.107 ns arrival, -1.393 ns slack

The antenna stage that had started on this database was stopped, and the
repair stage was changed twice.

* First, every cell within 10 um of a resized one, clock cells excepted,
  was left free with the new and resized cells, and the nets of those that
  moved were routed again. Run again from the same detailed route, it moved
  194 of the 1,016 cells beside the resized ones, no resized cell moved more
  than 10 um (the read pointer stayed at (179.86, 516.80)), and 95 of its
  448 changed nets were held to the box of their pins. Its 24 rounds took
  the markers from 6,555 to 4 in 56 minutes, but setup still failed, at
  -0.430 ns (TNS -1.080 ns, 6 endpoints) on the same register's path to the
  front end's ready flag, now through cells whose nets the neighbours'
  reroutes had lengthened (an ``xnor2_1`` at 0.547 ns of slew, a
  ``nor3_1`` at 0.917 ns). That database was left unused.
* Then the neighbours stay locked again, and a cell is resized only where
  the larger cell fits in the free sites beside it in its row, since the
  legalizer, with every other cell locked, moves it to the nearest room.
  Any resized cell that still moves more than 10 um is listed. On the same
  detailed route it resized 10 cells and kept 27 that had no room (the read
  pointer among them), and held 3 of 32 changed nets to the box of their
  pins.

Where the pass stands
---------------------

The repair stage's third run, with the room check, was stopped at the
session's end in its nineteenth round, which had stood at 185 markers for
20 minutes. Its rounds went::

    4,003 2,776 2,659 1,859 1,494 1,268 1,133 1,020 950 804 478 319
    236 199 166 127 120 432

and its later rounds took up to 10 minutes, most of it one worker on the
dequantizer's bin (95 markers there after the twelfth round). No database
of it exists and its timing is not known. The build folder keeps the ninth
pass's databases through the detailed route and its extraction; the second
run's database is kept aside, unused.

A probe of the detailed route's database counts 758 ``conb_1`` tie cells,
650 of them in the track loop's multiplier trees (153 in ``u_curve_tree``,
65 in ``u_dequant_time_tree``). Their outputs hold 327 ``inv_1`` and 312
``nand2_1`` inputs at 0. The trees are kept as modules in synthesis, so
their constant inputs are not propagated, and the cells that they feed
compute constants. Seventeen tie cells, each padded by a site on both
sides, stand within 20 um of the dequantizer's dense bin. Removing them
needs a new synthesis and a new pass, which has not been tried.

Not run
-------

The antenna stage with the clock-net diodes and the marker-spot padding
has run only as trials on the eighth pass's repair stage database and the
ninth pass's detailed route, without its detailed route. The clock
balance, the late repair rounds, fill, GDS, the hand-off views, the
east-bus revision's ECO on the new base, both sign-offs and the own checks
have not run on the ninth pass. The bench's tests have not run on the
ninth pass's netlists.
