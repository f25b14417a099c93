Coding step, wire model, clock layers and antennas on the global route
======================================================================

The second pass of record 12 met setup on the placement estimate (-0.121 ns
after the tree) and missed it by 1.723 ns on the global route, worst through
lane 2's coding step from ``result1_context`` to ``low`` and ``range``. Its
tree spread from 0.51 ns on the estimate to 0.82 ns on the route, and the
antenna repair after detailed routing restarted the route. This record gives
the probes on that pass, the changes that followed, and the passes that
judged them at the global route.

Where the route adds delay
--------------------------

A probe timed the 400 worst endpoints of the second pass's global route twice,
on the route's parasitics and on the placement estimate, with the same
propagated tree. The mean differences by unit are given below.

=====================  =========  ==============  ==============  ================
Endpoint unit          Endpoints  Slack on route  Data path adds  Launch clock adds
=====================  =========  ==============  ==============  ================
lane 2                 24         -1.135 ns       1.733 ns        0.398 ns
lane 1                 22         -1.030 ns       1.265 ns        0.683 ns
lane 0                 18         -1.027 ns       0.821 ns        1.200 ns
track loop             334        -0.748 ns       0.820 ns        0.290 ns
=====================  =========  ==============  ==============  ================

Wire capacitance, net by net, read 1.51 times the estimate on the global route
for 700 nets of lane 2 and 1.41 times for 530 nets of the track loop. The
placement estimate takes every signal wire as met1, at the platform's
0.172 fF/um, and the route's detours and vias added the rest. Placement repair
therefore saw a path that was 1.8 ns shorter than the routed one.

The coding step's own cells did not spread. Their places after placement, from
the 10th to the 90th percentile, spanned 123 um (lane 0), 316 um (lane 1) and
182 um (lane 2) across and under 65 um up the spine, beside their SRAMs. A
placement region for each lane's step, tried as review finding C2 suggests,
stopped the global placer at its first step (GPL-0304, a region of zero free
area), and was dropped, since the cone was already compact.

Changes
-------

* **Coding step (RTL).** The forward's compares already ran a cycle ahead. The
  matching result is now registered on that edge as the forward context, with
  one select bit, so the coding step sees one registered 2:1 select in front
  of the rLPS table. The table gives each rLPS with its renormalization shift,
  so the priority encoder leaves the loop, and the third result register and
  its clock gate are gone. One lane synthesized alone with the flow's settings
  took 7.51 ns at ss on its longest step path with ideal clocks and no wire,
  against 7.97 ns before, for 1.6% more lane area (36,047 against
  35,468 um²). Looking up both the data register and the forward context and
  selecting after the table took 6.31 ns, but for 7.6% more lane area, which
  raised the starting utilization of the fixed outline to 47.3% in the
  floorplan check, outside the plan's 46 ± 1%, so the single table stands.
  The lane testbench passes on the single-table form; the two-table form
  passed every testbench and twenty lockstep runs of one to three million
  cycles against the old lane.
* **Wire model.** Placement and tree repair take signal wire at 1.45 times
  met1's capacitance, the mean of the two ratios above.
* **Clock layers.** Clock nets route on met3 and met4 only, and the tree
  builder places a buffer every 250 um along its top levels.
* **Antennas.** Repair moves to the global route (three rounds, 30% margin),
  with the overflow kept for the detailed router. The run-time SRAM LEF takes
  each input pin's gate area from the kit's SPICE netlist (review finding C1).

Passes judged at the global route
---------------------------------

Each pass below started from the second pass's floorplan, with the RTL of
record 12. Figures are the flow's at the global route before antenna repair,
ss for setup and insertion and ff for hold.

======================================  =======  ==========  ========  =========  ======  ========
Pass                                    Setup    Endpoints   Hold ff   Insertion  Spread  Overflow
======================================  =======  ==========  ========  =========  ======  ========
second pass (record 12)                 -1.723   671         -0.172    4.068      0.816   307
wire model at 1.45                      -0.633   171         -0.527    4.574      1.145   86
same, clocks on met3 and met4, 250 um   -0.633   61          +0.035    4.039      0.518   148
======================================  =======  ==========  ========  =========  ======  ========

The wire model took the worst slack on the route from -1.723 to -0.633 ns for
12,741 um² more cell area (429,932 um² after placement, spine 63.1%). With
clocks allowed onto met1 and met2, the clock's root net took 0.71 pF for a
span of about 1.7 mm, and the tree spread by 1.15 ns. On met3 and met4 it
took 0.43 pF, the spread fell to 0.52 ns and every hold path met at ff.
Insertion stays about 0.5 ns over the 3.5 ns limit: the root's two levels take
1.3 ns before the first branching, and one second-level buffer drives 13
cluster buffers and 0.44 pF.

Antenna repair on the global route first stopped on congestion (GRT-0232)
after it had placed 2,523 diodes and rerouted 4,379 nets. With the overflow
kept, three rounds left 32 nets over the ratio on the global route's check of
the second pass's tree (565 before repair), and 45 nets in the pass with
clocks on met3 and met4. In the pass with clocks on met3 and met4 the repair took the worst
setup slack from -0.633 to -1.121 ns, through lane 0's coding step. On the
global route of the second pass, 24 of 771 pin violations ended at SRAM
pins, so the SRAMs' gate area was not where most diodes went.

What was not checked
--------------------

The lane's 7.51 ns is a synthesis figure without wire or placement; the passes
above ran with the earlier RTL. None of them was routed in detail.
