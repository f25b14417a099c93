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
