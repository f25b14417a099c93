Third pass: tree stages, locked diodes and repair on the routed database
========================================================================

The pass of record 13's flow with the single-table coding step met setup on
the global route at -0.599 ns before antenna repair and -3.125 ns after it,
and its tree reached 4.2 ns of insertion at ss. This record gives the probes
that found where the tree's delay and the antenna repair's damage came from,
the changes that followed, and the third pass, built from a clean build
folder with them.

Placement repeated record 13's pass exactly: -0.248 ns at ss with ideal
clocks, 430,113 um² of cells, the spine at 63.2%.

Where the tree's delay goes
---------------------------

On the placement estimate the latest ``clk`` register (``curve_5[10]`` of the
track loop) sat 3.944 ns behind the port, through eight stages::

    clk (in)                                  0.079
    clk_port_buffer  clkbuf_16  0.315 pF      0.566
    clkbuf_1_0_0     clkbuf_16  0.069 pF      0.521
    clkbuf_1_0_1     clkbuf_16  0.100 pF      0.365
    clkbuf_2_0_0     clkbuf_16  0.099 pF      0.384
    clkbuf_3_0_0     clkbuf_16  0.357 pF      0.662
    clkbuf_leaf_1    clkbuf_16  0.155 pF      0.612
    gate split       sdlclkp_4                0.387
    clock_leaf_347   clkbuf_8   0.076 pF      0.366

``clkbuf_1_0_1`` repeats ``clkbuf_1_0_0`` on the same first-level branch.
The port buffer drives 0.315 pF of root net at 0.484 ns of slew, which also
slows the next stage. By Manhattan distance, a pin at the middle of the north
edge would stand about 2.25 mm from the farthest corner against about
2.8 mm from the middle of the west edge, perhaps one stage of this tree.
That pin move was not built.

Four trees were built from the same placement, and three of them were
routed globally. Insertion and spread are at ss, over both clocks and the SRAM
clock pins.

=====================================  =========  ======  =========  ======
Tree                                   Placement          Global route
-------------------------------------  -----------------  -----------------
                                       Insertion  Spread  Insertion  Spread
=====================================  =========  ======  =========  ======
buffer every 250 um, leaves of 48      3.907      0.500   4.199      0.465
buffer every 500 um, leaves of 48      3.711      0.681   3.933      0.546
no buffer distance, leaves of 48       3.907      0.684
buffer every 500 um, leaves of 32      3.669      0.606   3.937      0.500
=====================================  =========  ======  =========  ======

Without a buffer distance the tree builder left ``axi_clk``'s root padding
at 3.907 ns and was not routed. The last row is the tree of the third pass;
its global-route figures are after antenna repair. Leaves of at most 32
registers within 200 um, against 48 within 250 um, take a third of the load
off each leaf buffer, for the clock-pin slew at tt that sign-off failed at
213.6 ps on 1,847 pins in record 14. They add 128 leaf buffers (617).

Where the antenna repair's damage came from
-------------------------------------------

Two global routes of record 13's tree were repaired for antennas in the same
way, once with every placed cell free to move and once with every placed cell
locked. Both started from 495 nets over the ratio.

===========================  ======  ===========  ============  ========  =========
Repair                       Diodes  Cells moved  Displacement  Setup ss  Nets left
===========================  ======  ===========  ============  ========  =========
cells free, as in record 14  3,015   4,292        36.0 mm       -3.125
cells locked                 2,520   72           3.0 mm        -0.589    12
===========================  ======  ===========  ============  ========  =========

The damage was legalization: diodes that landed on occupied sites pushed 4,292
cells by up to 118 um, and the nets of the moved cells were routed again at
their new lengths. Locked, the diodes take free sites only. The placement
check then failed on the tie cells' padding at two cells (DPL-0033), so one
legalization of the whole block follows the repair. The repair itself added 30
jumpers on 19 nets in its own rounds.

Repair on the routed database
-----------------------------

Record 14's stage failed three ways. The third failure, DRT-1010 on diagonal
segments of wires that had not been touched, came from running extraction
in the same session: extraction drops the router's patches and leaves the
wires that it has read in a form that the router cannot take up again. The
stage now reads parasitics that a session of its own has extracted, and
runs in the order of the routed ECO: incremental global route opened, slew
and capacitance repair, setup and hold repair, a diode beside each pin that
still breaks the antenna ratio on the detailed wires, legalization with every
unchanged cell locked, the wires of every net on a new, resized or moved cell
destroyed, incremental global route closed, detailed route.

A probe ran the stage on the pass of record 13's tree after a detailed route
of two rounds (20,129 markers left), one round of detailed routing in the
stage. Slew and capacitance repair resized 76 cells and inserted 30 buffers,
setup repair took the worst slack at ss on extracted parasitics from -0.962
to -0.017 ns (35 cells up, 17 clones), hold repair inserted 38 buffers, and
145 diodes went beside 102 failing nets' pins: 338 cells added or resized and
616 nets routed again. The stage ran to its end without DRT-1010. Its first
legalization check failed on the tie cells' padding (DPL-0033) at 30 tie
cells, and 32 decap cells of the detailed route stage stood beside tie cells
in the routed database, so the check
after the stage's locked legalization runs without the padding. With so many
markers left the probe's own figures after routing say nothing of the stage.

Third pass
----------

The third pass was built from an empty build folder with the changes above.
Its figures are the flow's own, ss for setup and insertion and ff for hold.

===================================  ======  =========  =======  =========  ======  ========
Stage                                Setup   Endpoints  Hold ff  Insertion  Spread  Overflow
===================================  ======  =========  =======  =========  ======  ========
placement, ideal clocks              -0.248             +0.110
tree and its repair (estimate)       -0.299  62         +0.038   3.669      0.606
global route, before antenna repair  -0.823  90         -0.009
global route, after antenna repair   -1.090  102        -0.018   3.937      0.500   171
===================================  ======  =========  =======  =========  ======  ========

The antenna repair placed 2,705 diodes in three rounds and 291 jumpers, and
left 11 nets over the ratio on the global route's check. The worst path on
the global route runs from lane 0's ``code_forward`` to ``step_entry[6]``,
with 0.45 ns of clock skew against it (launch 3.903 ns, capture 3.453 ns),
and an ``inv_4`` at its end that drives 0.271 pF at 1.12 ns of slew; the
repair stage on the routed database is where such a path is sized.

Detailed routing
----------------

The detailed router started from 79,853 markers after its first round, more
than the second pass's 73,621, and fell slowly. The markers after each round
and the round's time on eight threads are given below.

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
9      4,483    20.8
=====  =======  =======

After five rounds 80% of the markers were on met1 (8,144), mostly shorts
(6,587) and spacing (3,556). They lie in the spine, and 2,036 of them, a
fifth, in one 250 x 125 um window at x 1,750 to 2,000 um and y 625 to 750 um,
under the east half of the error table (x 1,457 to 1,937 um), whose pins
stand on its south edge at y 714 um, facing the spine. At about a fifth fewer
markers a round, twenty rounds would not have ended clean, and the route was
stopped in its tenth round, before its database was written.

The global route plans met1 and met2 at 80% of their tracks (adjustment
0.2). With the adjustments that the detailed router can meet, the same tree
overflows: two probes of the pass's global route gave the figures below.

The overflow below is the router's own total (GRT-0096), over every layer.

===============================  ========  ========  ========
Adjustment met1, met2, met3/4    Overflow  Setup ss  Wire
===============================  ========  ========  ========
0.2, 0.2, 0.1 (the flow's)       171       -0.823    3.24 m
0.45, 0.35, 0.1                  6,160     -0.977    3.66 m
0.6, 0.45, 0.2 and 0.15          38,878    -1.360    3.95 m
===============================  ========  ========  ========

With 0.45 and 0.35 the overflow fell on met1 (2,686), met2 (2,199) and met3
(1,004), while met4 stayed half used (50.7%), since it carries the power
grid's straps, the SRAMs' pins and the clock. The detailed router therefore
meets the spine's real congestion, which the global route does not show.

Placement was then run routability-driven, with the placer reading the
adjustments of 0.45 and 0.35, and taken through the tree to a global route
with the same adjustments. The placer could not reach its congestion target
(GPL-0089, 70% of its tiles over) and inflated cells by 35.5%, which packed
the spine's densest bins tighter (95th percentile 98.9% against 87.4%).
Setup after placement fell from -0.248 to -1.049 ns, the tree spread by
0.878 ns, and the global route overflowed by 27,858 with setup at -7.435 ns,
so routability-driven placement was dropped.


What was not checked
--------------------

The third pass's tree database is the probe's own: the stage ran once at
three threads with the committed script and its database was taken on,
where make would rerun it at eight. The tree figures on the global route rest
on the SRAMs' typical view and the flow's extraction, not sign-off's. The
clock-pin slew at tt of the smaller leaves was not measured: the probe that
was to read it set a 150 ps limit on the clock paths and found no pin over
it, which was not confirmed by a path report. No sign-off check ran on any
database of this record.
