Fifth pass: the track flags set at C1, and the global route's antenna repair
===========================================================================

Sign-off of the fourth pass (record 19) failed setup at ss by 1.010 ns, and
546 of its 554 failing endpoints were the 512 track valid flags and their 16
clock gates, reached from the front end's read pointer through the issue
decision. Record 20 showed that this figure does not move on the routed
database. This record gives the RTL change that removes the path, the
global route probes that followed it, and the fifth pass built from both.
The probes and the fifth pass ran on four threads up to the global route,
and on eight from the detailed route on.

The flags set from the C1 registers
-----------------------------------

The flag of a track was set on the edge on which a tagged cluster of it
issued, so the gate enable and the data of every flag group hung on the
issue decision: read pointer, head word mux, scoreboard compare against ten
stages, hazard, credits, issue, group decode, gate. Sign-off's worst path::

    u_front_end/read_pointer[0]$_SDFFE_PP0P_/CLK        4.235
    u_front_end/load_slew837/X (buf_16)                 6.440
    u_track_loop/_08279_/Y (nor3_2)                    10.742
    u_track_loop/wire304/X (buf_16)                    14.380
    u_track_loop/flag[0].u_gate/u_gate_split1/GATE     15.276
    slack (VIOLATED)                                   -1.010

The flag is now set at the end of C1, from the stage's valid bit, mode and
track, one cycle after issue. No read of a flag misses the set: the read
happens only when a cluster issues, and a cluster of the same track cannot
issue while the older one is in C1, since the scoreboard holds it. A frame
marker clears the flags only with the loop empty, so a set and a clear
never meet. The specification's track store section and stage table say
so. On the change, ``signoff run --only lock,design,bench,coverage,mutants``
passed: 15 of 15 bench items, 100% of 1,164 lines and 754 branches (the
flag group's exclusion now names the new line), and 30 of 30 and 20 of 20
mutants. A review of the change found no fault in the logic and one in the
specification's wording (design review, section 5).

The change removes the path at every stage up to the global route.

===========================  ==================  ==================
Stage (setup at ss)          Fourth pass         Fifth pass
===========================  ==================  ==================
synthesized cells            48,441              48,707
placement (ideal clocks)     -0.663 ns (-24.4)   -0.848 ns (-10.0)
clock tree                   -0.497 ns (211)     -0.103 ns (33)
first global route overflow  177                 18
global route, before repair  -0.644 ns (66)      -2.151 ns (53)
after two repair rounds      +0.005 ns           +0.023 ns
===========================  ==================  ==================

The worst placement path is now the front end's own count and ready
update, which the pop from the issue decision selects (-0.848 ns with ideal
clocks). A version of the front end that forms both outcomes of the pop
ahead of it was written and proved equivalent to this one, but it is not
in the fifth pass, since the repair closes the path on the global route.

The antenna repair on the global route
--------------------------------------

After the same repair rounds, the antenna repair took the fifth pass from
+0.023 ns to -7.378 ns. A bit of the head word that runs from the front end
to the framer's header register had been given a diode, and the
incremental route that followed led its net round a congested spot, to
0.454 pF and a 10 ns slew. In the fifth pass's first global route 775
signal nets had guides reaching more than four gcells (27.6 um) outside the
box of their pins (705 on the fourth pass), so detours are common, but only
this one lay on a critical path.

Four probes ran from the fifth pass's tree on four threads.

=====================================================  ===============  ===============  ==========
Probe                                                  After antennas   After a third    Antenna
                                                                        round            nets left
=====================================================  ===============  ===============  ==========
diodes and jumpers (the flow before)                   -7.378 / -0.100                   22
diodes and jumpers, third round                        -7.378 / -0.100  EST-0104         22
diodes only, third round                               -1.517 / -0.070  EST-0104         19
diodes only, placement estimate first, third round     -1.517 / -0.070  -1.166 / -0.049  19
diodes only, incremental route first, third round      -1.517 / -0.070  EST-0104         19
=====================================================  ===============  ===============  ==========

Figures are setup at ss and hold at ff, in ns. With jumpers the repair
reroutes more nets, and the diodes alone fix more of them. A repair after
the antenna repair stopped with ``[ERROR EST-0104] inconsistent parasitics
state`` until the parasitics were estimated from the placement and then
from the route again, after which a third round ran. It took setup to
-1.166 ns, on another bit of the same head word (0.438 pF), so the
remaining fault is the detour and not the lack of a repair.

The flow now repairs antennas with diodes only, estimates the parasitics
again, runs a third repair round, and then holds each net on a path within
0.5 ns of failing whose route leaves the box of its pins to that box, as the
revision already did for its changed nets (``flow/route_guides.tcl``). In
the fifth pass this took 29 of the 1,140 nets on such paths. The global
route's own estimate cannot show the effect, since it keeps its own routes;
the detailed route and the extraction do.

The fifth pass's detailed route
-------------------------------

The detailed route of the fifth pass started from this global route on
eight threads, sharing the machine with the sign-off runs of record 20. Its
markers by round, against the fourth pass's:

============  ===========  ===========
Round         Fourth pass  Fifth pass
============  ===========  ===========
1             79,612       86,715
2             63,041       66,824
3             59,473       62,663
4             28,229       35,287
5             15,664       22,841
6             10,012       16,457
7             6,829        12,693
8             5,397        10,936
============  ===========  ===========

The fifth pass's route converges more slowly, ending each round from the
fifth on with 1.5 to 2.0 times the fourth pass's markers. Its eight rounds
took 3 h 54 min, and the repair stage on it was still running when this
record was written, so
the effect of the boxes, the eight-round split and the flag change on the
routed database and in sign-off is not known yet, nor is the cause of the
slower convergence.

What failed or went unchecked
-----------------------------

The boxes are judged only after detailed routing. The head word's detour
shows that the front end's head mux for the frame number sits at the east
end of the spine, beside the framer, 1,660 um from the cluster port, which
the placement chose and which no region holds. Hold after the antenna
repair (-0.049 ns at ff on two endpoints) is left to the repair stage on
the routed database (record 20).
