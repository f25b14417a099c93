Seventh pass: pins off the straps, leaves of 16, repair on the routed wires
===========================================================================

The sixth pass (record 22) reached sign-off with its setup, hold and DRC
passing, and left five classes open: 8 shorts between VDD and register-port
pins, 8 nets over the antenna ratio, the clock-pin slew at typical, 270 slew
and 54 capacitance pins over at ss, and the unbuffered scan ports. This
record gives the cause of each, the fixes put into the seventh pass, and
the pass built with them. Floorplan and placement ran on eight threads, the
clock tree and global route of the chosen variant on three, and the
detailed route, the repair and antenna stages and the final stage on twelve.

Causes on the sixth pass
------------------------

Shorts at the north edge. The die and the core are one rectangle, so the
top row's VDD rail lies on the die edge, and every met4 strap's via stack
down to it puts met2 and met3 up to the edge (y 1,123.12 to 1,123.60 um).
The register port's met2 pins stand on the same edge at a two-track pitch,
and eight of them overlapped a stack. The router sees pins and the grid as
fixed shapes and reported none of it.

Antennas. The antenna stage's own log reads::

    [INFO GRT-0012] Found 147 antenna violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.

Two of the 8 nets left over the ratio already carried a diode from the
global route's repair before the stage, and ``repair_antennas`` leaves such
nets alone. The other six got a diode from the stage, about 10 um from the
gate over the ratio, and stayed over it once the router had joined the
diodes (``request_write_data[20]``: 1,599.7 against 400 on met2).

Clock-pin slew. Read pin by pin at typical on the extracted wires, 414 clock
pins were over 150 ps. Grouped by their driver:

=================================================  =======  ==========
Driver                                             Drivers  Pins over
=================================================  =======  ==========
``clkbuf_8`` leaf, 12 to 16 registers              12       180
``clkbuf_16`` leaf, 29 to 32 registers             8        191
tree builder's buffer, about 11 gates over 230 to  5        43
390 um, with 0.29 to 0.41 ns at its input
=================================================  =======  ==========

Slew and capacitance. The worst capacitance was a track store SRAM's read
data, 0.255 pF against 0.028 pF, on a net from the SRAM pin to a buffer
60 um away. Its global route ran from the pin 250 um west along the
macro's edge on met3, up through the spine and back, since the direct way
was full; a lane SRAM's read data bit did the same. The global route stage
ended with 101 slew, capacitance and fanout faults: its third repair round,
after the antenna repair, repairs timing only, and the jumpers' reroutes
and the diodes load nets beyond their drivers' limits. The 110 worst slew
pins at ss were antenna diodes on long nets driven by small cells (a
``nand2_1`` of the register core with 11 diodes, 0.280 pF and 2.287 ns).

Fixes
-----

=================================  =======================================================================
Stage                              Change
=================================  =======================================================================
flow/pins.tcl                      The register port's pins are placed one by one, in order, on every
                                   second met2 track westwards from 20 um short of the north-east corner,
                                   skipping each met4 strap's width and 0.7 um on either side. The scan
                                   pins on the south edge keep off the straps in the same way. The strap
                                   grid is set once in flow/open.tcl for this stage and flow/pdn.tcl.
flow/cts.tcl                       Each gate's cluster of up to 32 registers is shared out among
                                   ``clkbuf_16`` leaves of at most 16, all on the gate's output, so the
                                   tree above sees the same sinks.
flow/groute.tcl                    ``repair_design`` runs after the antenna repair, before the third
                                   timing repair. The overflow is read from the router's own table,
                                   since the router writes no congestion report when nothing overflows.
flow/route_fix.tcl                 Every net with a pin over its slew or capacitance limit on the
                                   extracted wires gets a ``buf_8`` beside its driver, which takes over
                                   all of its loads; the nets are routed again with the hold cells.
flow/route_antennas.tcl            Each gate over the ratio on a net that already has a diode gets a
                                   diode of its own before ``repair_antennas`` runs. The six nets whose
                                   new diode did not clear them have no fix here.
flow/scan_stitch.tcl               A buffer on each scan port (commit 4ee711f, first routed here).
=================================  =======================================================================

The leaves were judged against the sixth pass's leaves on the same placement
at the global route, with the rest of the seventh pass's flow in both:

=================================================  ==============  ===============
Global route, ss unless named                      Leaves of 32    Leaves of 16
=================================================  ==============  ===============
leaf buffers                                       543             782
insertion / spread on the tree stage's estimate    3.523 / 0.522   3.597 / 0.490
first global route overflow                        0               0
setup WNS after the stage                          -1.531 ns (2)   -0.046 ns (1)
insertion / spread                                 3.843 / 0.890   3.603 / 0.481
clock pins over 150 ps at tt                       not read        7
=================================================  ==============  ===============

Read the same way on the global route, the sixth pass had 551 clock pins
over 150 ps at typical (414 once extracted). With leaves of 32 the worst
path ran from a track store SRAM through 13 repeaters that ``repair_design``
had put on a read data net led round a congested spot, and the tree spread
to 0.890 ns. The leaves of 16 were taken.

The revision's rounds
---------------------

The revision (eco/eco.tcl) stopped its detailed route after three rounds,
because on the earlier bases the router's later rounds worked on markers
all over the die. The sixth pass's base reaches the revision with none, so
the revision was run again on it with 16 rounds on four threads::

    eco: detailed route                 22.6 min
    eco: changed nets over the antenna ratio: 0
    eco: router markers 0, on changed nets 0
    eco: done                           26.2 min

It moved 1 cell and added none, as before. The 29 markers of record 22 on
the moved bus are gone; this run had no sign-off.

Detailed route
--------------

Eight rounds on twelve threads took 1 h 58 min, against 1 h 25 min for the
sixth pass, with the router's markers at 69,328, 53,986, 50,594, 20,996,
9,968, 5,678, 3,879 and 2,888 (1,773 on the sixth pass). On the flow's
extraction it reads::

    corner          setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
    ss_100C_1v60       -0.344     -1.306        7      0.286      0.000        0
    ff_n40C_1v95        3.310      0.000        0      0.018      0.000        0

Two paths lead. A lane's decode path ends in a ``nand3_2`` on 0.097 pF
(1.47 ns) and a ``nor2_1`` on 0.029 pF (1.28 ns), and a track store read runs
through a delay buffer and ten repeaters, most of them ``buf_2``, that the
global route's repair had put on its read data net::

    u_track_loop/u_track_store/bank[2].u_sram/u_macro/dout1[1]     9.855
    fanout3518/X (clkdlybuf4s15_1)                                10.292
    u_track_loop/wire3419/X (buf_2, 0.103 pF)                     13.540
    u_track_loop/_13519_/X (mux2_4)                               15.155
    slack (VIOLATED)                                              -0.340

The repair stage on the routed database repaired hold only, so a setup
step went into it (commit 235694f): each driver on a path within
0.05 ns whose output slew is over 0.2 ns takes the next larger cell of its
kind, and a delay buffer on such a path becomes a ``buf_4``. Its cells are
legalized and their nets routed again with the electrical buffers and the
hold cells. On the route's parasitics, before the nets were routed again,
the first round resized 84 cells on the 11 paths within the margin and
left none; the stage then added 39 electrical buffers and 6 hold cells,
changed 116 cells in all and 249 nets.

The repair stage's first run
----------------------------

The repair stage then ran its 24 rounds in 1 h 32 min, and the router's
markers went from 5,807 to 14 (after 2,888 at the end of the detailed
route). Its extraction read far worse than the detailed route::

    corner          setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
    ss_100C_1v60       -5.090    -51.164       85      0.300      0.000        0
    ff_n40C_1v95        3.382      0.000        0      0.031      0.000        0

Every failing path of lane 1's decode ran through the ``a21oi_4`` that the
setup step had made of an ``a21oi_2``, now on 0.560 pF (4.08 ns) against
0.064 pF before::

    g_lane[1].u_coder/_3325_/Y (nand3_1)                 11.956
    g_lane[1].u_coder/_3326_/Y (a21oi_4, 0.560 pF)       16.035
    g_lane[1].u_coder/_4571_/Y (nand3_4)                 18.927
    slack (VIOLATED)                                     -5.090

The net's six pins lie within 150 x 55 um (x 1,847 to 1,997 um, y 675 to
730 um), but the incremental global route of the changed nets led it over
x 1,690 to 2,222 um and down to y 7 um, round the congested lane. The
global route stage holds such detours to the box of their pins on the
near-critical nets, and the revision on its changed nets, but the repair
stage did not. It now does the same on every net that it changes (commit
16e4cc8), and the stage was run again from the detailed route.

The repair stage's second run
-----------------------------

Run again with the same cells changed, the stage held 83 of the 249
changed nets to the box of their pins. Its router's markers went 6,330,
4,473, 4,213, 3,134, 2,589, 2,211, 1,934, 1,789, 1,558 and 1,372 in the
first ten rounds, more slowly than in the first run (1,428 after seven),
with rounds of up to 12 minutes, then 902 and 722; its thirteenth round
had run for more than 26 minutes when this was written. After eight rounds
the markers lay in the same congested spots as in the first run, and the
nets named most often were the electrical buffers' new nets (72, 66 and 53
markers on three of them) beside VDD and VSS. Those nets replace routes
that had detoured round the same spots, so holding them to the box of
their pins puts them into the congestion that the first route had avoided.
The run was stopped in its thirteenth round. The stage now leaves the
electrical buffers' nets out of the box holding (commit d451ce9); on the same
changes it holds 54 of the other 173 changed nets to their boxes. Run with
it, the stage's first eight rounds took 30 minutes, with markers at 5,720,
3,820, 3,664, 2,363, 1,948, 1,681, 1,497 and 1,334 (1,347 after eight in
the first run, 1,789 in the second).

The repair stage's third run
----------------------------

The third run was stopped in its twelfth round by the end of a session and
was started again from the detailed route with the same flow. It made the
same changes as before (116 cells and 249 nets), held 54 of the 173 boxable nets to their boxes, and
ran its 24 rounds on twelve threads in 2 h 6 min. The markers went::

    5,720 3,820 3,664 2,363 1,948 1,681 1,497 1,334 1,182 1,039 603 303
    189 167 132 97 35 35 25 25 24 24 2 2

Rounds 11 to 14 took 5 to 10 minutes each, most of it in one or two
workers on the last congested spots. Its extraction reads::

    corner          setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
    ss_100C_1v60        0.116      0.000        0      0.300      0.000        0
    ff_n40C_1v95        3.448      0.000        0      0.031      0.000        0

Setup passes at ss, against -0.344 ns after the detailed route and -5.090
ns after the first run; the worst paths are the lanes' coding steps at
+0.12 to +0.13 ns.

Antenna stage
-------------

On the repair stage's wires 126 nets (162 gates) were over the antenna
ratio. The stage put in 311 diodes, 14 of them on nets that already had
one, and its route ended at 0 markers after 12 rounds (3,276, 893, 703,
202, 94, 52, 50, 50, 4, 4, 4, 0). Five nets with six gates were still over
the ratio, so the second round put a diode beside each of the six gates,
and the route ended again at 0 markers. The same five nets stayed over it,
all on the side-area ratio of one layer::

    net                    gate over the ratio                             layer   ratio  limit
    table_read_data[27]    wire1697/A (buf_2)                              met3    544.2  400
    u_front_end/_008_      u_front_end/ready/D (sdfxtp_1)                  met1    520.8  400
    net1414                u_track_loop/u_error_table/_40_/A (inv_1)       met2    413.3  400
    net3193                gate[9] clock gate splits 6 and 8, GATE         met3    766.0  400
    net3204                gate[4] clock gate split 1, GATE                met3  1,997.2  400

The limit reads 400 on each, which is the limit with no diode, so the
diode beside the gate is not joined to the over-long piece below the
layer that is over. The stage took 43 minutes on twelve threads. This is
the third fix of the antenna class that has left nets over the ratio (the
global route's repair, the stage on the detailed wires, the second round
beside the gate), so the class stays on the pending list with these five
nets.

Clock balance
-------------

The antenna stage's extraction read setup +0.125 ns at ss and hold
+0.031 ns at ff, but the spread across both clocks and the SRAM clock pins
had grown from 0.481 ns on the global route to 0.782 ns at ss, over the
specification's 0.6 ns (0.582 ns on the sixth pass)::

    clock      corner         sinks      count      min     mean      max   spread
    clk        ss_100C_1v60   register    7841    3.404    3.645    3.952    0.547
    clk        ss_100C_1v60   sram          14    3.283    3.523    3.740    0.457
    axi_clk    ss_100C_1v60   register     170    3.172    3.259    3.326    0.154

The latest registers are the same on both databases (the frame control's
cluster count behind ``clock_leaf_389``, 3.603 ns on the global route and
3.952 ns extracted). Their path runs through the clk trunk, whose nets
carry 0.27 to 0.43 pF with edges of 0.42 to 0.65 ns at ss on the extracted
wires, and gained 0.35 ns there. The axi_clk tree reaches the clk
registers' latency through a chain of ten ``clkbuf_8`` pads at its root,
whose delay is in the cells and did not grow, and the SRAMs' write-port
clocks (clk0) ended 0.1 to 0.2 ns ahead of their read-port clocks.

A new stage, flow/clock_balance.tcl, reads the extracted parasitics and
swaps single-load clock buffers in front of every sink earlier than the
latest less 0.55 ns for a ``clkdlybuf4s15_1`` (about 0.15 ns more at ss):
first the head buffer of each such SRAM clock pin, then the pads of each
clock's root chain, one at a time, until its earliest register is no
longer early. No clock cell is added and the tree keeps its shape. It
swapped five SRAM heads (the clk0 pins of three track store banks and two
lane SRAMs) and two axi_clk pads, legalized them, routed their nets again
and ended at 0 markers in 2 minutes. Its own estimate on the old wires
gave a spread of 0.548 ns, with hold at ff going from 0.031 to 0.020 ns.
Extracted, the stage reads::

    corner          setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
    ss_100C_1v60        0.125      0.000        0      0.270      0.000        0
    ff_n40C_1v95        3.447      0.000        0      0.020      0.000        0

    insertion, both clocks and SRAMs   ss_100C_1v60      3.954 ns
    spread, both clocks and SRAMs      ss_100C_1v60      0.548 ns

Insertion is still 3.954 ns against 3.5 ns; this stage only delays early
sinks and cannot shorten the tree.

First sign-off
--------------

``signoff run signoff/tcc.toml --record -j 8`` on the seventh pass (flow of
commit fbf440f, GDS, hand-off views at four threads) took 28 minutes and
ended::

    SIGNOFF FAIL tcc (not signed off): 23 passed; failed: routing, lvs,
    parasitics, clocks; open: antenna, electrical

Setup, hold and DRC pass, and the four classes that the seventh pass's
fixes were for read as follows.

==========================================  ==================================  ===============================
Item                                        Sixth pass                          Seventh pass, first run
==========================================  ==================================  ===============================
shorts in routing and LVS                   8 and 1, VDD to north pins          0 and 0
clock-pin slew at tt                        171.4 ps, 371 pins over             116.9 ps, none over
slew / capacitance pins over at ss          270 / 54                            21 / 5
nets over the antenna ratio                 8                                   5
opens in routing and LVS                    0                                   5, at the second-round diodes
setup / hold WNS                            +0.048 / +0.040 ns                  +0.125 / +0.048 ns
static IR drop, VSS                         4.25 mV                             4.27 mV
power on the workload, tt                   73.7 mW                             75.3 mW
==========================================  ==================================  ===============================

The clocks check failed only on the pending row of the clock-pin slew,
under which nothing failed any more. The routing check named each open::

    fail opens: 5 of 51578 signal nets open: net1414 (second_diode_0/DIODE on
    li1 at 1456.820 703.120 um does not reach g_lane[0].u_coder/_4349_/A), ...

All six diodes of the antenna stage's second round were left unjoined: the
stage ran the detailed router alone after placing them, and the detailed
router joins only the pins that a global route guides it to, with no
marker for the others. That is also why the five nets stayed over the
ratio.

The second round was then made to route its nets again from an
incremental global route (commit 61c50be), and the stage was run again
from the repair stage. Its first part repeated exactly (311 diodes, 0
markers after 12 rounds, 5 nets over). Routed again with their diodes, the
five nets cut the nets over the ratio to 2, but one of them, a track-loop
clock gate's enable (``net3193``), was in every one of the 16 markers that
eight rounds left (745, ..., 20, 16, 16): 11 shorts and 5 spacing faults
on met3 beside a track store SRAM, 6 of them with the clk trunk net
``clknet_3_2_0_clk``. Extracted, the stage read -0.013 ns at ss on one
endpoint, and the clock balance stage stopped on it. The second round was
dropped (commit 8abd1ac), and the stage, the clock balance, fill and final
were run a third time from the repair stage. The own checks on the
first run's database passed except the clock tree's insertion (3.954 ns,
skew 0.548 ns). The revision's run on that database moved 2 port buffers and added 3
diodes (5 of the base's 53,134 cells, against a bound of 1,594), but its
route after its own antenna diodes had two rounds and left 35 markers, 9
of them on changed nets, so it now has 16 (commit 9c4db69), and its
sign-off was not run. Its port slacks at ss and ff on the flow's
extraction, at the revision's budgets (5.4 ns west, 6.3 ns east), were::

    check  port  side   corner        base    revision  worst
    setup  cod   from   ss_100C_1v60  0.987   0.974     u_framer/u_skid_gate/u_gate_split3/GATE
    setup  cod   to     ss_100C_1v60  2.919   2.204     cod_data[0]
    setup  clu   from   ss_100C_1v60  2.563   2.563     u_front_end/port_data[70]/D
    setup  clu   to     ss_100C_1v60  4.846   4.846     clu_ready
    hold   cod   from   ff_n40C_1v95  0.104   0.117     u_framer/word_event/D
    hold   cod   to     ff_n40C_1v95  0.342   0.354     cod_data[55], cod_data[62]
    hold   clu   from   ff_n40C_1v95  0.252   0.252     u_front_end/port_valid/D
    hold   clu   to     ff_n40C_1v95  0.334   0.334     clu_ready

Third antenna run and sign-off
------------------------------

Without the second round, the antenna stage repeated its first part (311
diodes, 12 rounds to 0 markers, 5 nets over the ratio) in 44 minutes on
twelve threads, and the clock balance swapped the same seven buffers and
ended at 0 markers after 8 rounds (9, 4, 4, 0 in the last four). The
clock balance's extraction reads as on the first run::

    corner          setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
    ss_100C_1v60        0.125      0.000        0      0.270      0.000        0
    ff_n40C_1v95        3.447      0.000        0      0.020      0.000        0

    insertion, both clocks and SRAMs   ss_100C_1v60      3.954 ns
    spread, both clocks and SRAMs      ss_100C_1v60      0.548 ns

Its sign-off (``signoff run signoff/tcc.toml --record -j 8``, flow of
commit 8abd1ac, 32 minutes) ended::

    SIGNOFF OPEN tcc (not signed off): 27 passed; open: antenna, electrical

Routing (no marker, short or open), LVS, DRC, parasitics, setup and hold in
both modes and the clocks check pass, with the figures of the first run:
setup +0.125 ns at ss, hold +0.048 ns at ff, clock-pin slew 116.9 ps at tt
with no pin over, static IR drop 4.27 mV on VSS and 75.3 mW on the
workload. The two open classes stand on the pending list: 5 nets over the
antenna ratio (above), and 21 slew and 5 capacitance pins over at ss
(worst a register-core ``nand2_1`` on 104.9 fF at 1.674 ns, and a
coded-output port buffer on 110.3 fF against 100.7 fF), with the error
table SRAM's ``dout0[27]`` at 31.3 fF against 27.6 fF at tt and ff.

The revision on the seventh pass
--------------------------------

The revision (eco/eco.tcl of commit 9c4db69, four threads) ran on the
signed-off base in 54.1 minutes. It moved the east bus down by 101.32 um
on met3, moved the port buffers of ``cod_last`` and ``cod_data[0]`` with
their pins, routed 69 nets again, 26 of them inside the box of their pins,
and put 3 diodes on the one changed net over the antenna ratio. The route
after the diodes now has 16 rounds (markers 121, 29, 9, 0) and ends at 0,
with no changed net over the ratio::

    eco: detailed route                 32.6 min
    eco: changed nets over the antenna ratio: 1 net197
    eco: 3 diodes on 1 nets
    eco: antenna repair                 51.7 min
    eco: router markers 0, on changed nets 0

Its cells and port slacks at the revision's budgets on the flow's
extraction are given below.

==========================================  ==========
Cells                                       Count
==========================================  ==========
standard cells in the base                  53,128
added (antenna diodes)                      3
moved (port buffers)                        2
resized or removed                          0
bound, 3% of the base                       1,593
==========================================  ==========

::

    check  port  side   corner        base    revision  worst
    setup  cod   from   ss_100C_1v60  0.987   0.951     u_framer/u_skid_gate/u_gate_split3/GATE
    setup  cod   to     ss_100C_1v60  2.919   2.143     cod_data[0]
    setup  clu   from   ss_100C_1v60  2.563   2.563     u_front_end/port_data[70]/D
    setup  clu   to     ss_100C_1v60  4.846   4.846     clu_ready
    hold   cod   from   ff_n40C_1v95  0.104   0.120     u_framer/word_event/D
    hold   cod   to     ff_n40C_1v95  0.342   0.349     cod_data[62]
    hold   clu   from   ff_n40C_1v95  0.252   0.252     u_front_end/port_valid/D
    hold   clu   to     ff_n40C_1v95  0.334   0.334     clu_ready

Its own check (SRAM origins and orientations, the bus on the lower half in
the base's order, the changed cells) passed, and failed on its faulty copy
as it must.

Its sign-off (``signoff run signoff/tcc_eco.toml --record -j 6``, 36
minutes) ended::

    SIGNOFF OPEN tcc_eco (not signed off): 28 passed; open: antenna, electrical

Routing, LVS, DRC, timing in both modes at every corner, the frozen check
and the goal on cells added and moved pass. The two open classes are the
base's, on the pending list.
On the revision's database the own scan shift, four-state and clock-gating
checks pass; the clock-tree check fails on insertion only (3.948 ns at ss,
skew 0.543 ns), as on the base.
