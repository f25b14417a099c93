Spine routability and the clock tree
====================================

The first routed pass (records 09 and 10) overflowed in 5,983 global routing
cells after the clock tree, against 81 before it, and its detailed route never
came near clean. Its tree missed insertion and skew by far more on the routed
parasitics than on the placement estimates that it was balanced on. This
record gives the probes that found the causes, the changes that followed,
and the second routed pass built with them.

Probes on the first pass's placement
------------------------------------

Each probe built a clock tree on the placement of record 09
(``3_place.odb``), with or without the repair that follows it, and ran the
global router as the route stage does (30 congestion rounds, adjustments of
0.2, 0.2, 0.1 and 0.1 on met1 to met4). The clock figures are the project's
clock check on the global route's parasitics at ss, without derate.

==========================================  ===============  ========  ======  ==================
Tree                                        After            Overflow  Wire    clk on the route
==========================================  ===============  ========  ======  ==================
first pass (gates with subtrees, 643 pads)  tree and repair  5,983     4.08 m  4.14 to 5.03 ns
first pass, rebuilt                         tree             2,540     3.85 m
gates drive clusters of 24, no pads         tree             590       3.62 m  3.73 to 4.78 ns
same, clocks on met1 to met4                tree             499       3.62 m  3.33 to 4.52 ns
gates drive clusters of 24, 564 pads        tree             1,054     3.70 m  4.18 to 5.25 ns
gates drive clusters of 32, 508 pads        tree             454       3.59 m  3.69 to 4.76 ns
same, in a full pass                        tree             569       3.61 m  3.70 to 4.36 ns
same, in a full pass                        tree and repair  2,895     3.77 m  4.18 to 5.92 ns
leaf buffers, clusters of 48, 296 pads      tree             876       3.66 m
same                                        tree and repair  6,736     4.02 m  4.11 to 5.20 ns
==========================================  ===============  ========  ======  ==================

Three findings came out of them.

The global route was at the edge of the spine's capacity. A repair after the
tree that moved the placed wire by 1 to 2% (758 tie cells, or 180 buffers
and 300 resized cells) took the same tree from 569 to 847 or 1,528
overflowing cells, and both together to 2,895. No tree could be judged by
its own overflow while the spine stood there.

The clock nets took the detours. The port buffer's net of ``clk``, which
joins two first-level buffers 700 um apart in the spine, was routed down the
west edge, along the whole south strip, up the east edge and back along the
north strip, about 5 mm of guides::

    met3 0 7 745 14
    met3 738 7 2222 14
    met2 2222 69 2229 476
    met3 1449 1104 1994 1111

Routed alone it took 1.55 mm. Its load grew from 0.34 pF on the placement
estimate to 1.13 pF, and the first-level buffer behind it took 1.9 ns. That
is why the first pass's tree spread by 1.9 ns when extracted, and no balancing
on placement estimates could see it.

Gates that drive their registers directly, which removed the subtrees and
about half of the tree's cells, left 6,470 of 8,610 clock pins over sign-off's
150 ps slew limit at typical (0.437 ns at worst). The tree builder's own
latency balancing, tried once, put seven delay buffers in front of the
ungated registers and reached 5.36 ns of insertion on estimates.

Changes
-------

* The macros stand 10 um off the die edges instead of 20. With the top edges
  on the 6.9 um grid, the spine grows from 211 to 232 um where it is lowest,
  and from 239 to 267 um between the track stores.
* Cells keep Liberty's 1.5 ns slew limit. The SDC's 0.5 ns on every pin had
  been set to hold the SRAM address and mask pins, which the run-time Liberty
  now holds at 0.5 ns itself. Placement repair then found 899 slew faults
  instead of 3,460 and inserted 1,090 buffers instead of 4,124.
* The clock tree is built over gates and head buffers only, each driving one
  leaf buffer per cluster of at most 48 registers within 250 um (specification,
  section 15.6). The ``axi_clk`` root is padded by a step learned round by
  round, and each early ``clk`` group takes one buffer a round for three
  rounds, towards the 90th percentile of the group means.
* Clock nets may route on met1 to met4.

The strip and slew changes together, with this tree and its repair, gave a
global route with 4 overflowing cells and 3.13 m of wire. The clock check on
that route read 3.23 to 3.65 ns for the ``clk`` registers and 3.06 to 3.56 ns
for the SRAM pins; ``axi_clk`` was 0.8 ns early there, which the learned root
step fixes in the pass below. A probe of the strips alone, with the 0.5 ns
limit, stopped in its clock tree stage and was not repeated.

Second routed pass
------------------

The flow of commit e5b419a ran from the synthesized netlist of record 09
through detailed routing, at eight threads, in a build folder of its own.

======================================  ===============  ===============
Item                                    First pass       This pass
======================================  ===============  ===============
cells after placement, without taps     453,555 um2      417,191 um2
spine density after placement           70.8%            61.5%
spine density, 95th percentile bin                       83.1%
setup WNS at ss after the tree repair   -0.019 ns        -0.121 ns
cells after the tree and its repair     497,825 um2      441,592 um2
clock spread at ss, placement estimate  0.311 ns         0.469 ns
clock insertion at ss, same             3.741 ns         3.596 ns
global route overflow                   5,983            307
clock insertion at ss, global route     5.025 ns         4.068 ns
clock spread at ss, global route        1.389 ns         0.816 ns
setup WNS at ss, global route                            -1.723 ns (671 endpoints)
hold WNS at ff, global route                             -0.172 ns (48 endpoints)
detailed route, markers by round        127,154 to       67,712 to 477
                                        64,117 (5)       (13)
======================================  ===============  ===============

The detailed router converged this time::

    67712. 50319. 46942. 22454. 11151. 6346. 4167. 2890. 2117. 1699. 915. 626. 477.

Its thirteen rounds took about 2 h 20 min. Antenna repair then found 839
violations and, over its five rounds, inserted 4,619 diodes and 338 jumpers.
Legalizing the diodes moved routed cells, and the next detailed route started
again from 96,554 markers (61,072 and 53,192 after its next two rounds). The
pass was stopped there, before the routed database was written, so the
repair stage on the routed database, fill, GDS and sign-off did not run on
it. The detailed route stage now reports antennas and repairs none, as in
the first pass, so that the next pass reaches its routed database; antenna
repair has to move to the global route, where the first pass found it too
slow with the overflow of that time.

On the global route the worst setup paths are the lane's coding step
(``result1_context`` to ``low`` and ``range``, -1.723 ns at ss), a path of
about 33 cells that reads 1.6 ns slower on the route's parasitics than on the
placement estimate, with 0.38 ns of clock skew against it between two leaf
clusters of one lane. The ``clk`` tree read 0.8 ns of spread there, against
0.47 ns on placement estimates, so some clock nets still take detours at 307
overflowing cells.

Not run
-------

The second pass has no routed database, GDS or sign-off. The repair stage on
the routed database (``flow/route_repair.tcl``) has not yet run. The strips
alone, without the slew change, were not probed to the end.
