Routed second pass with antennas repaired on the global route
=============================================================

The second pass of record 12 was taken on from its tree (``4_cts.odb``, RTL of
record 12, flow of commit e5b419a) through a global route with antenna repair
(three rounds, 30% margin, overflow kept), detailed routing of twelve rounds,
fill, the final database and the GDS, and then through a whole run of
``signoff run signoff/tcc.toml`` on six cores. It is the first routed database
since the first pass, and it tested the stages that follow the route. Its RTL
and placement predate record 13, so its figures are not those of the design
as it now stands.

Route
-----

The antenna repair placed 2,523, then fewer diodes in its three rounds, and
the global route's check left 32 nets over the ratio. The detailed router
went from 73,621 markers after its first round to 738 after its eleventh and
stopped at 530 after the twelfth (``detailed route violations: 530``). On the
detailed wires 185 nets broke an antenna rule, so a repair on the global
route alone does not clear them.

The stage that repaired timing on the routed database failed in each of the
three forms tried, and it has left the flow. Rebuffering found no tree in the
global routes it had restarted (RSZ-0074). With the repair run ahead of the
incremental global route, resizing crashed in the router's callback
(``grt::GlobalRouter::addDirtyNet``). With resizing alone (395 cells up, 10
hold buffers) the detailed router stopped on the wires that were kept, with 45
diagonal segments on nets such as ``clknet_leaf_30_clk`` and ``cod_data[36]``
(DRT-1010). The fill stage now reads the routed database.

Sign-off
--------

The run ended ``SIGNOFF FAIL tcc (not signed off): 22 passed; failed: slack,
clocks, record; open: routing, antenna, drc, lvs, electrical``. The record
check failed because its figures are not those of runs/signoff.csv, the slack
check because ``clu_ready``'s output path now passes with its pending row
still listed, and the clocks check on the spread of the port registers, which
had no pending row. The misses are given below.

=====================  ==================================================================================================
Check                  Figure
=====================  ==================================================================================================
setup at ss            -4.687 ns, 730 endpoints, worst from the front end's read pointer to the track loop's flags
hold                   -0.324 ns at ss, -0.139 ns at ff (47 endpoints), on axi_clk to clk paths and in the track loop
clock tree             insertion 4.41 ns, skew 1.08 ns; port registers of clk 0.588 ns from their mean at ss (limit 0.5)
clock-pin slew         213.6 ps at tt against 150 ps, 1,847 of 8,017 pins
routing                75 shorts and 521 rule markers, most of them met1 spacing and shorts to VDD
antenna                185 nets
DRC                    320 markers, m1.2 and m2.2 spacing the most
LVS                    663 faults where wires touch the inner met1 of the 2 kbyte SRAMs, and 30 shorts
electrical             4,057 slew and 439 capacitance faults at ss in mode func
=====================  ==================================================================================================

In mode shift the run read 36,347 pins over a 0.5 ns slew limit; the
checkout it ran from still held the shift constraints' 0.5 ns, which review
finding C4 has since brought to Liberty's 1.5 ns. Power was 72.3 mW on the
workload, and the IR-drop, grid, equivalence, gate-level simulation, coverage
and mutant checks passed.

Most of the setup misses come from nets that the antenna repair lengthened.
On the global route of the pass that follows (commit 6b8f4b1, record 13's
flow), setup at ss read -0.599 ns before the repair and -3.125 ns after it,
with single-fanout nets of 80 fF behind ``nor2_1`` cells in the track loop.
A fresh global route over the repaired placement still read -2.292 ns, so the
diodes' legalization moved the cells rather than the router detouring the
nets.

What failed or went unchecked
-----------------------------

The SRAM edge faults, the remaining routing markers and the antennas after
detailed routing have not been traced to a cause. Timing repair after the
antenna diodes failed on the global route too (EST-0104, inconsistent
parasitics state), so no repair stands between the diodes and detailed
routing.
