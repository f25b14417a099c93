First clock tree and global route
=================================

The clock tree and routing stages (``flow/route.mk``: ``cts``, ``route``,
``final``, ``gds``) ran on development copies of the three-lane placement of
record 06. The tree and its timing repair closed, and global routing did not:
on met1 to met4 the nets need more tracks than the block has.

Clock tree
----------

The tree builder's own latency balancing was left off
(``-no_insertion_delay``). On the four-lane placement it padded the shallow
gated branches well past the deep ones, and the registers then spread from
3.95 to 6.68 ns at ss_100C_1v60. The stage instead builds the trees, puts a
``clkbuf_16`` beside each clock port, moves each gated subtree's root buffer
beside its gate, and pads every gate branch, ungated leaf group and SRAM clock
pin of both clocks with ``clkbuf_4`` and ``clkbuf_8`` chains to the latest
group's mean arrival at ss. The SRAM clock pins are taken off the net before
the tree is built and then hung on the nearest leaf net of the register tree
through a buffer of their own. Gates whose registers are many or spread over
more than 400 um are cloned first: 135 copies, since the track loop's stage
gates each had registers across the whole die (2,770 um of half perimeter).

The table gives the tree after legalization (``reports/4_cts_clock.rpt``),
with 738 padding buffers in 7 rounds.

===================  ===============  ===============  ===============
Sinks                Arrival at ss    Arrival at ff    Count
===================  ===============  ===============  ===============
``clk`` registers    4.225 to 4.540   1.673 to 1.808   7,768
SRAM clock pins      4.272 to 4.472   1.671 to 1.762   14
``axi_clk`` regs     4.316 to 4.508   1.611 to 1.653   170
all, spread          0.314            0.197
===================  ===============  ===============  ===============

The spread is within the 0.6 ns budget at both corners, and the mean arrivals
of the two clocks lie 0.055 ns apart at ss. Insertion is 4.54 ns at ss against
the budget of 3.5 ns: the port to the die's centre costs about 1.0 ns, five
H-tree levels over the 2,247 um die about 2.0 ns, and a gate with its subtree
about 1.0 ns. Insertion at the typical corner was not measured, because the
flow loads only the slow and fast corners.

Timing after the tree
---------------------

The gate split left each cloned gate's enable on one weak driver (7.8 ns of
slew), so the tree stage's database started at -2.775 ns; ``repair_design``,
``repair_timing`` and the flow's own driver upsizing then gave the figures
below (``reports/4_cts_summary.rpt``).

===================  ===============  ===============
Item                 Before repair    After repair
===================  ===============  ===============
setup WNS at ss      -2.775 ns        0.020 ns
setup TNS at ss      -89.576 ns       0.000 ns
hold WNS at ff       -0.111 ns        0.050 ns
standard cells       58,220           59,247
their area           527,159 um2      535,366 um2
===================  ===============  ===============

``repair_tie_fanout`` gave each load its own tie cell (758 cells), since one
``conb_1`` drove the write masks of all three track stores. ``repair_design``
checks each driver against its own Liberty limit (1.5 ns at ss), not the
constraints' 0.5 ns, and left 210 load pins over it; ``-slew_margin`` crashed
(segmentation fault). ``flow/slew_repair.tcl`` upsizes their drivers instead.
103 pins remain over 0.5 ns, 96 of them the inputs of leaf clock buffers fed
by the upper tree levels (0.79 ns). ``repair_clock_nets -max_wire_length
300`` fixed those but raised insertion to 7.9 ns and was dropped.

Global route
------------

Global routing overflowed on every run. The table gives the router's final
report for two placements and two sets of layer adjustments.

==========================  ============  ==========  ============  ==========
Placement, adjustment       Overflow      met2 use    Total use     Wire
==========================  ============  ==========  ============  ==========
whole channels, 0.45/0.35   54,292        102.2%      88.4%         4.49 m
whole channels, 0.2         34,463        91.7%       78.3%         4.44 m
mouths only, 0.45/0.35      102,810       119.8%      106.1%        5.26 m
mouths only, 0.2            76,216        107.8%      94.5%         5.27 m
==========================  ============  ==========  ============  ==========

"Whole channels" is the placement with soft blockages over the full narrow
channels, "mouths only" the one that blocks only their 50 um next to the
spine. The adjustments 0.45/0.35 are met1 0.45, met2 0.35, met3 and met4 0.10.

The SRAMs' LEFs obstruct met1 to met4 over their whole area, so nets can only
run in the spine and the channels. Of the first 20,000 congestion markers
(``reports/5_1_congestion.rpt``), two thirds lie over SRAMs, where the router
put nets that found no room around them. The rest cluster in the spine east of
the error table and in the two edge channels. The placement puts about
50,000 um2 of cells (6,300, mostly track loop) into the 39 um channel along
the north edge and 42,000 um2 (5,600, the lane coders) into the south one,
where every long net must run along the channel. With the mouths only
blocked, wire grew by 19% and overflow by 120%, though the tree also differed
between the two runs (42 and 135 cloned gates).

What must change
----------------

No setting of this stage routes the present placement. The block needs about
5.3 m of signal wire in 0.87 mm2 outside the SRAMs, where met1 to met4 give
about 6.7 m of tracks before rails, vias and pin access. Routing needs about
a third more track supply or less wire: fewer cells (48,091 instances at
synthesis against the plan's 37,000, and placement keeps 18% of resizer
growth), logic kept out
of the edge channels except the SRAMs' far-side registers, or an arrangement
with a wider spine. The whole-channel blockages routed better than the
mouths.

Not run or unchecked
--------------------

Detailed routing, antenna repair after it, extraction and the routed GDS were
not run, since global routing failed. The decap, filler, final-view and GDS
steps ran once on the congested global route as a test of the scripts: 3,659
decap cells (100 pF), 49,827 filler cells, and a GDS in which every LEF cell
found its layout; extraction stopped there, as it must on unrouted nets. The
SRAMs have a typical view only, so all timing figures are estimates.
