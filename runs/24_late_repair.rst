Late repair: slew, capacitance and antennas after the clock balance
====================================================================

The seventh pass signed off OPEN on two classes (record 23): 5 nets over
the antenna ratio, and 21 slew and 5 capacitance pins over at ss with one
SRAM output over its capacitance limit at tt and ff. Both were left by the
stages after the repair stage, whose buffers had cleared the electrical
faults on the detailed route: the antenna stage's diodes load some nets,
and its reroutes and the clock balance's move others. This record adds a
stage after the clock balance, flow/late_repair.tcl, and runs it on the
seventh pass's balanced database. Every run here was on twelve threads.

Causes
------

The flow's extraction of the balanced database gives the same pins and
figures as sign-off's (``report_check_types`` on 5_3_balance)::

    u_register_core/_0876_/Y                1.49    1.67   -0.19 (VIOLATED)
    output176/X                             1.50    1.64   -0.14 (VIOLATED)
    u_track_loop/u_error_table/u_sram/u_macro/dout0[27]    0.03    0.03   -0.01 (VIOLATED)

The 26 pins sit on 14 nets, each driven by a cell one size too small for
its routed wire or by an SRAM: ``nand2_1`` cells of the register core on
0.10 pF, ``clkdlybuf4s15_1`` port buffers of the register port's read data,
and two SRAM read data pins on 28.9 and 34.0 fF against 27.56 fF.

``check_antennas`` reads 6 gates over the side-area ratio on 5 nets::

    table_read_data[27]   wire1697/A (buf_2)                          met3    544.15 / 400
    u_front_end/_008_     ready$_SDFF_PP0_/D (sdfxtp_1)               met1    520.75 / 400
    net1414               u_error_table/_40_/A (inv_1)                 met2    413.30 / 400
    net3193               gate[9] u_gate_split6, split8 GATE (sdlclkp) met3    766.01 / 400
    net3204               gate[4] u_gate_split1 GATE (sdlclkp)         met3  1,997.23 / 400

In each case a piece of one layer reaches its gate but reaches the driver
and the net's diodes only through the layer above, so the limit stays at
400, where other gates of the same nets, joined to a diode below that
layer, read limits above 4,000.

The stage
---------

flow/late_repair.tcl reads a routed database and its extracted parasitics
and works in the steps below.

=================  ========================================================================
Step               Work
=================  ========================================================================
Slew and           The driver of each net with a pin over its limit takes the next larger
capacitance        cell of its kind, for up to four rounds on the same wires. An SRAM output
                   gets a ``buf_4`` beside its pin that takes all of its loads.
Antennas           The ratio is the piece's area over the gate area on it, so the gate area
                   is raised to bring the ratio under 300: a gate of a kind with larger
                   sizes takes the smallest size with enough input area; a gate with less
                   than 1.0 ns of setup slack gets a diode beside it; other gates get one
                   buffer beside them (``buf_4`` to ``buf_16``) that takes the long piece.
Route              The new and resized cells are legalized with every other cell locked.
                   Each changed net that had a route keeps the guides of that route, with a
                   box of two gcells around each changed cell from its first to its legal
                   place, and only new nets take the global route's guides. The detailed
                   router goes on from the routed database for 12 rounds (24 if markers
                   remain), and the stage fails on any marker left.
Passes             The antenna check runs again on the new route, and the antenna step and
                   route repeat, up to three passes, on the gates it finds.
Later rounds       Every SRAM output whose net carries more than 26 fF is buffered, and the
                   worst slew and capacitance pins are searched one by one (see below).
=================  ========================================================================

Trials
------

The route step was the hard part. Each trial below ran the stage on the
balanced database.

==  ==============================================  ========  ==========  =============================
Run Route of the changed nets                       Markers   Antennas    Extracted setup at ss
==  ==============================================  ========  ==========  =============================
1   new global route, buffer before the port        0         3 nets      -1.134 ns (3 endpoints)
    register's D
2   held to the box of their pins + 2 gcells        401 after 5 rounds, stopped
3   held to the box of their pins + 8 gcells        285 after 7 rounds, stopped
4   last route's guides + boxes round the cells,    0         0 (2         +0.079 ns
    diode at the port register                                passes)
==  ==============================================  ========  ==========  =============================

In run 1 the incremental global route led two resized ``nand2`` nets of the
register core round a congested spot, 0.46 and 0.62 pF against 0.10 pF
before, and both paths into ``response_data`` failed by 1.1 ns. The buffer
that took the long met1 piece off ``ready``'s D pin cost 0.5 ns on a path
with 0.133 ns of slack (-0.380 ns). The three nets over the ratio after it
were nets of resized drivers, routed again. Held to boxes, the nets at SRAM
pins crossed the SRAMs and drew shorts against their obstructions (87
against the error table, 66 against track store 2). Run 4 keeps the route
that the router had already found.

Run 4's first pass resized or added 19 cells and changed 47 nets; its
second pass put a ``buf_8`` before the framer's skid gate enable and a
``buf_16`` before two SRAM data pins of ``writeback[64]``, nets that the
first pass had routed again. It took 22 min.

A slew goal of 1.40 ns instead of the constraints' 1.5 ns, tried so that
the reroutes could not tip a pin over, took 57 nets, routed 209 again,
left 33 markers after eight rounds and 7 nets over the antenna ratio, and
stopped on a gate that no buffer could cover. A goal of 1.47 ns took 26
cells and ended clean, but its extraction showed an error table output at
27.96 fF against 27.56 fF. Neither is kept.

Rounds on the extracted wires
-----------------------------

The sign-off of run 4 alone (fill, final and views from it) ended::

    SIGNOFF FAIL tcc (not signed off): 27 passed; failed: antenna; open: electrical

The antenna check found no net over the ratio, and failed only because its
pending row had nothing left under it. Electrical was open on one net,
``u_track_loop/_11063_``, 1.500 ns against 1.499 ns and 83.34 fF against
82.41 fF, which had stood just under its limits on the balanced database
and moved with the wires routed again beside it. Setup +0.079 ns at ss,
hold +0.048 ns at ff, routing, DRC, LVS and the clocks passed.

So the stage runs three times, each round on the extracted wires of the
one before. A second round of the stage in its first form resized
``_11063_``'s driver, and its extraction put the error table's
``dout0[16]`` at 27.96 fF against 27.56 fF. ``report_check_types
-violators`` does not list that pin, while the same command without
``-violators`` names it as the worst, so the second and third rounds also
buffer every SRAM output whose net carries more than 26 fF (94% of the
limit), measured with ``report_net``.

=====  ===========================================================  =======  ==========  ==========
Round  Changes                                                      Nets     Antenna     Extracted
                                                                    routed   passes      setup, ss
=====  ===========================================================  =======  ==========  ==========
1      14 drivers resized or SRAM pins buffered; 5 antenna nets:    47 + 4   2           +0.079 ns
       ``buf_2`` to ``buf_6``, ``inv_1`` to ``inv_2``, a diode at
       ``ready``'s D, ``buf_12`` and ``buf_16`` before clock gate
       enables; second pass: ``buf_8`` and ``buf_16`` on two nets
       of the first pass's resized drivers
2      8 SRAM outputs over 26 fF buffered (three lane context,       20       1           +0.076 ns
       three error table, two track store read data pins);
       ``_11063_``'s driver ``o21ai_2`` to ``o21ai_4``
3      3 worst pins' drivers resized (``_13005_``, a time slope      14 + 2   2           on sign-off
       row's ``o21ai_2``, a register port address flop); second
       pass: ``buf_12`` before one gate of a resized net
=====  ===========================================================  =======  ==========  ==========

The rounds took 22, 11 and 15 min, with no router marker left in any.
Hold at ff stayed at +0.020 ns on the flow's extraction. After the third
round the flow's extraction reads no pin over a limit at ss: the worst
capacitance is a lane serializer's cell output at 50.20 fF against
50.36 fF, and the worst slew 1.485 ns.

The second round ran as a script on the first round's database and the
third from make on the second's. The second round's script lacked the
search for the worst pin, which finds nothing more on that round's input
(sign-off of the first round listed only ``_11063_``), and had the SRAM
goal written in rather than given by make. A script file edited while a
round was reading it cut that round short after it had written its
database, so its antenna report was copied by hand; nothing else in the
database depends on it.

Sign-off
--------

Fill, final, GDS and the hand-off views were built by ``make gds`` and
``make handoff`` from the third round (flow of commit 9416433), and the
sign-off ran on them::

    SIGNOFF PASS tcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

This is the first sign-off of the base that passes. The figures before and
after the late repair are given below, both from sign-off.

==========================================  ==============================  ==============================
Figure                                      Seventh pass (record 23)        With the late repair
==========================================  ==============================  ==============================
verdict                                     OPEN: antenna, electrical       PASS, 29 checks
nets over the antenna ratio                 5                               0
slew / capacitance pins over at ss          21 / 5                          0 / 0
worst slew at ss                            1.674 ns                        1.485 ns (limit 1.5)
worst capacitance at ss                     104.9 fF (limit 93.4)           50.2 fF (limit 50.36)
SRAM output capacitance at tt               31.32 fF (limit 27.56)          25.34 fF
setup WNS at ss / tt / ff                   +0.125 / +2.520 / +3.447 ns     +0.076 / +2.519 / +3.447 ns
hold WNS at ss / tt / ff                    +0.318 / +0.130 / +0.048 ns     +0.318 / +0.131 / +0.048 ns
clock skew, clock-pin slew at tt            0.548 ns, 116.9 ps              0.547 ns, 116.9 ps
static IR drop VSS / VDD                    4.27 / 4.17 mV                  4.27 / 4.17 mV
power on the workload                       75.3 mW                         75.3 mW
placed cells, cell area                     53,128, 479,261 um2             53,144, 479,511 um2
router markers, shorts, opens               0, 0, 0                         0, 0, 0
==========================================  ==============================  ==============================

The setup path that leads at ss runs from the front end's read pointer to
the ``clu_ready`` register. It had 0.133 ns on the balanced database and
lost 0.057 ns to the diode beside the register and the reroutes. The own checks on this database are given in the README;
the clock tree's insertion (3.953 ns) is still over its 3.5 ns target.

What was not run: the database was built stage by stage (the three late
rounds as described above, the stages before them as in record 23), not
by one ``make signoff`` from a clean checkout. The stages from floorplan to
the clock balance are unchanged since record 23.

The revision on the signed-off base
-----------------------------------

The revision (eco/eco.tcl, unchanged since record 23) ran on this base on
four threads::

    eco: east bus moves down 101.32 um on met3
    eco: 2 port buffers follow their pins
    eco: wires destroyed on 69 nets
    eco: 29 changed nets routed inside the box of their pins
    eco: detailed route                 34.9 min
    eco: changed nets over the antenna ratio: 0
    eco: router markers 0, on changed nets 0
    eco: done                           39.0 min

It moved 2 port buffers and added none, of 53,144 cells (bound 1,594). Its
port slacks at the revision's budgets on the flow's extraction are given
below.

::

    check  port  side   corner        base    revision  worst
    setup  cod   from   ss_100C_1v60  1.370   1.321     u_framer/u_skid_gate/u_gate/GATE
    setup  cod   to     ss_100C_1v60  2.924   2.559     cod_data[0]
    setup  clu   from   ss_100C_1v60  2.563   2.564     u_front_end/port_data[70]/D
    setup  clu   to     ss_100C_1v60  4.846   4.846     clu_ready
    hold   cod   from   ff_n40C_1v95  0.105   0.123     u_framer/word_event/D
    hold   cod   to     ff_n40C_1v95  0.343   0.351     cod_data[62]
    hold   clu   from   ff_n40C_1v95  0.252   0.252     u_front_end/port_valid/D
    hold   clu   to     ff_n40C_1v95  0.333   0.334     clu_ready

The coded-output inputs gained 0.38 ns over record 23 (0.987 ns), where
the late repair resized the framer's skid gate enable and put a buffer
before its clock gate. Its own check and its failing case passed.

Its sign-off (``signoff run signoff/tcc_eco.toml --record -j 6``, 36
minutes) ended::

    SIGNOFF PASS tcc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check finds no change to the ports, logic, clock tree or pin
order; 2 of 53,144 cells changed (0.0038% against the 3% goal); setup
+0.076 ns at ss and hold +0.048 ns at ff in both modes; no net over the
antenna ratio and no pin over a slew or capacitance limit; routing, DRC and
LVS on its filled GDS pass. Both revisions of the block now sign off, each
from a database built stage by stage, not from one clean ``make signoff``.

On the revision's database the own scan shift, four-state and clock-gating
checks pass; the clock-tree check fails on insertion only (3.949 ns at ss,
skew 0.543 ns), as on the base.
