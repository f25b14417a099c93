Third pass routed to its database, the routed repair stage and sign-off
=======================================================================

The third pass's global route (record 16) was routed again by the flow of
commit 5311476, on eight threads, and this time the detailed route stage
wrote its database. The repair stage on the routed database, fill, the final
database and the GDS followed through ``make gds``, and sign-off ran on the
result. A probe took the detailed route stage's own database through fill,
the final database and the GDS and ran sign-off on it as well, so that the
repair stage's effect can be read. Figures come from the flow's reports
unless a line names sign-off.

Detailed route
--------------

``-droute_end_iter 10`` stops the router after its iteration 10, which is its
eleventh round, not its tenth as records 17's text and the stage's comment
said; the comment is corrected. Every round repeated record 17's count
exactly, and the stage ended at 2,038 markers after 4 h 04 min. The round
times are given below.

=====  =======  =======
Round  Markers  Minutes
=====  =======  =======
1      79,853   18.1
2      62,178   19.9
3      58,815   20.4
4      29,252   34.9
5      15,754   20.0
6      10,161   16.6
7      7,000    13.4
8      5,409    11.4
9      4,483    17.6
10     3,882    24.6
11     2,038    46.7
=====  =======  =======

The stage's script was edited (its comment only) while the stage ran, and
OpenROAD, which had not yet read the script's last lines, stopped with
``invalid command name "age"`` after ``stage 5_2_route written``. The
database and the router's report were complete.

The marker spot
---------------

Record 17 placed 42% of the 2,038 markers in a 250 x 125 um window under the
east half of the error table. Read more closely, 636 of them lie in a spot of
60 x 40 um (x 1,820 to 1,880 um, y 655 to 695 um), on met1 (472) and met2
(161), shorts (415) and spacing (221). The nets that they name most often are
those of the frame control (``u_frame_control/_050_`` in 77 markers,
``issue_enable``, ``state[0]`` and ``state[3]``) and of lane 1's coder. The
frame control is a small unit (370 cells) whose nets reach every unit, and
the global placer packed it into a band 24 um high. The spot held 70.1% of
cell area after global placement and 98.2% on the global route: the tree's
leaf buffers, repair buffers and 31 antenna diodes were legalized into it.

The whole spine stood at 63.2% after placement and 68.7% on the global route
(the floorplan check's figure), against the plan's 65%. The global placer
raises its target density from 0.60 to 0.67 for every run, since the cells
fill 67% of the free rows (``GPL-0302``), so it spreads evenly and leaves no
room where later stages add cells.

Two placement probes were run from the floorplan at four threads.

* Routability-driven placement (``-routability_driven``) inflated cells by
  12.8% elsewhere and left the spot at 69.4%: no change.
* A partial blockage of 50% over x 1,700 to 2,000 um, y 610 to 714 um during
  global placement only (removed before legalization, since the detailed
  placer treats it as a hard blockage and fails ``DPL-0033`` on the taps
  inside it) took the spot to 39.5% after placement and 59.7% on the global
  route, and the window to 47.5% (78.2%). The frame control moved to x 2,122
  um. On the global route, overflow was 196 (171), setup -1.763 ns (-1.090 ns),
  insertion 3.758 ns and spread 0.786 ns (3.937 and 0.500); the worst path is
  lane 2's coding step, from a ``memory_data`` flop of drive 1 that drives
  0.190 pF at 2.75 ns of slew. Its detailed route on four threads gave
  78,349, 60,877 and 57,854 markers in its first three rounds, against
  79,853, 62,178 and 58,815 for the flow on eight, and was stopped in its
  fourth to free the cores. The first rounds say little about the last, so
  the blockage is not yet taken into the flow.

The repair stage on the routed database
---------------------------------------

On the extracted wires of the routed database the stage read setup at ss at
-0.942 ns (345 endpoints) and hold at ff at -0.030 ns. Slew and capacitance
repair resized 82 cells and inserted 44 buffers, setup repair took the
estimate to -0.163 ns, hold repair inserted 13 buffers, and 289 diodes went
on the 185 nets over the antenna ratio: 459 cells added or resized and 643
nets routed again. The router then started from 22,173 markers, not from
2,038: a new ``detailed_route`` call begins with the rounds that rip up every
net in a worker, so its first round undid most of the converged route. Its
three rounds left 22,173, 10,577 and 9,321 markers, in 8.0, 6.7 and 6.3
minutes, a third or less of the detailed route stage's time at the same
counts. 28 nets stayed over the antenna ratio.

The final database read setup at ss at -2.305 ns (576 endpoints). The worst
path is ``clu_data[42]`` into its port register, where slew repair had put a
``clkbuf_1`` (``wire3326``) on the port's net and the router drew it a
0.454 pF wire (8.3 ns of slew). On the detailed route stage's database the
same report read -0.942 ns. The repair stage, as it stands, costs more than
it gives on a route that has not converged.

A probe ran the same stage with nine rounds of routing instead of three,
on four threads, to see where the fast rounds end. The first three repeated
the flow's counts exactly, and the next five left 6,316, 5,122, 3,981, 3,729
and 3,558 markers, about 12 minutes a round; the ninth had not ended when
this record was written. Routing on inside the stage does not regain the
detailed route stage's 2,038, so the repairs belong before the detailed
route, or after a route that has converged.

Sign-off of the detailed route stage's database
-----------------------------------------------

The detailed route stage's database (2,038 router markers, no routed repair)
was taken through fill, the final database and the GDS in a probe folder,
and the whole ``signoff run`` ran on it on four cores (2,599 s). It ended
``SIGNOFF FAIL tcc_s7 (not signed off): 22 passed; failed: routing, antenna,
drc, lvs, slack, clocks, electrical, record``; the probe's level name has no
pending rows, so its misses read as failures. Its misses are given below.

=================  ==========================================================================================
Check              Figure
=================  ==========================================================================================
setup at ss        -1.210 ns, 531 endpoints, from the front end's read pointer to the track loop's payload pipe
hold               passes in both modes at ss, tt and ff
clock-pin slew     190.0 ps at tt against 150 ps, 442 of 8,011 pins
routing            1,944 rule markers (924 met1 shorts, 676 met1 spacing) and 392 shorts
antenna            185 nets
DRC                569 markers, 458 of them m1.2 and 80 m2.2
LVS                2 faults at a 2 kbyte SRAM's edge, and 89 shorts
electrical         750 slew and 112 capacitance pins over at ss, the worst on track store 1's far-side ``din0``
=================  ==========================================================================================

The SRAM LVS faults fell from 663 (record 14) and 696 (record 17's probe) to
2: with the route near its end, few wires are left across the macros, as
record 17 predicted. Two of the 515 error-table faults of record 17's probe
were read in its DEF: ``response_data[0]`` and ``u_frame_control/frame_seen``
ran on met1 inside the error table (y 814 and 779 um), nets of the register
core and the frame control beside its south-east corner, so those faults
were router markers against the macro's obstruction too. The spread of the
port registers passed (0.224 ns for ``clk`` at ss, against 0.5 ns, where the
second pass read 0.588 ns), and hold passed at every corner, where the second
pass missed by 0.324 ns; at ff its slack is 0.0002 ns. The outputs kept
3.464 ns at ss (``clu_ready``), beyond the revision's 1.2 ns.

Sign-off of the final database
------------------------------

``make gds`` (the repair stage, fill, the final database and the GDS) took
2,591 s and ``make handoff`` 402 s. ``signoff run signoff/tcc.toml --record
-j 8`` took 1,997 s and ended ``SIGNOFF FAIL tcc (not signed off): 22
passed; failed: slack, clocks, record; open: routing, antenna, drc, lvs,
electrical``. The three failures are pending rows for items that now pass:
hold (worst +0.046 ns at ff, +0.380 ns at ss), the spread of ``clk``'s port
registers (0.251 ns at ss against 0.5 ns), and the recorded figures, which
the run wrote to runs/signoff.csv. Those rows are removed, and the others
now give this run's figures. The misses are given below.

=================  ========================================================================================
Check              Figure
=================  ========================================================================================
setup at ss        -2.896 ns, 603 endpoints, from ``clu_data[42]`` through the repair stage's ``clkbuf_1``
clock-pin slew     200.3 ps at tt against 150 ps, 539 of 8,011 pins
routing            8,983 router markers and 1,730 shorts
antenna            28 nets
DRC                2,666 markers, 1,383 of them m1.2 and 730 m2.2
LVS                4,499 faults at the SRAMs' edges (3,245, 749 and 505) and 249 shorts
electrical         749 slew and 67 capacitance pins over at ss, the worst on antenna diodes
=================  ========================================================================================

Setup passes at tt (+1.199 ns) and ff (+3.448 ns), and in mode shift at
every corner. ``clu_ready`` keeps 2.922 ns at ss, and every other output
more, beyond the revision's 1.3 ns. Power on the workload is 74.7 mW and the
static drop 0.238% (4.28 mV). Equivalence, the testbench, gate-level
simulation, coverage (100% of 1,164 lines and 754 branches) and mutants (30
of 30, 20 of 20) pass.

The project's own checks ran on the final netlist and database. The scan
shift simulation passes on all nine chains (8,011 flops), and fails, as it
must, with a cut chain; the four-state check and its failing case pass. The
clock gating check finds 7,738 of 8,011 registers (96.6%) behind 588 gates,
and the floorplan check passes its 88 items and fails, as it must, on a
widened outline. The clock tree check fails, as the pending row says: insertion 4.311 ns and
skew 0.774 ns at ss (``u_axi_slave/arvalid_port`` at 3.536 ns to
``u_front_end/slot[2].entry[29]`` at 4.311 ns).

The east-bus revision
---------------------

``make eco`` ran the revision's script on this final database in 30.6
minutes: the 67 pins of the east bus moved 101.32 um down on met3, 38 port
buffers followed their pins and 7 cells were added, the wires of 105 nets
were destroyed, and 40 changed nets were routed inside the box of their
pins. Detailed routing (three rounds, 16.2 min) and one antenna round left 1
changed net over the ratio, and the router's markers stood at 15,009, 511 of
them on changed nets; the revision's new route restarts on the base's
unconverged wires, as the repair stage's did. 45 of 53,510 standard cells
(0.08%) were added or moved, against the bound of 3% (1,605), none resized
or removed. The revision's own check passed (pins on the lower half in the
base's order, SRAMs unmoved) and failed, as it must, on the base.

The port slacks at the revision's budgets (5.4 ns on the cluster port, 6.3
ns on the coded output) before and after the revision are given below, from
the script's own timing on the flow's extraction.

======  =====  =========  ==========  ======  =====  ===================================
Check   Bus    Direction  Corner      Before  After  Worst endpoint after
======  =====  =========  ==========  ======  =====  ===================================
setup   cod    from       ss          0.613   0.074  ``u_framer/u_skid_gate`` clock gate
setup   cod    to         ss          2.622   2.453  ``cod_data[61]``
setup   clu    from       ss          -3.505  -3.505 ``u_front_end/port_data[42]``
setup   clu    to         ss          2.068   2.068  ``clu_ready``
hold    cod    from       ff          0.439   0.602  ``u_framer/word_event``
hold    cod    to         ff          0.349   0.379  ``cod_data[46]``
hold    clu    from       ff          0.191   0.190  ``u_front_end/port_data[74]``
hold    clu    to         ff          1.517   1.518  ``clu_ready``
======  =====  =========  ==========  ======  =====  ===================================

``cod_ready`` into the framer's skid gate keeps 0.074 ns at 6.3 ns. The
cluster inputs fail already at the base, through the repair stage's buffer.

``signoff run signoff/tcc_eco.toml --record -j 8`` took 2,243 s and ended
``SIGNOFF FAIL tcc_eco (not signed off): 23 passed; failed: slack; open:
routing, antenna, drc, lvs, clocks, electrical``. The frozen check passed
(ports, logic, clock tree, pin order and outline unchanged), and the goal on
the share of standard cells added or moved read 0.071% against 3%.
Equivalence, the testbench, gate-level simulation, coverage and mutants
passed. The failure is setup at tt, -0.001 ns on ``clu_data[10]`` at the
revision's 5.4 ns budget, which had no pending row; it now has one. The
other misses are the base's: setup -4.097 ns at ss at 5.4 ns (604
endpoints, ``clu_data[42]``), 9,528 router markers and 1,892 shorts, 29
antenna nets, 2,797 DRC markers, the base's 4,499 SRAM LVS faults with 252
shorts, clock-pin slew 200.2 ps, and 763 slew and 73 capacitance pins at ss.
The revision's own scan shift, four-state and clock gating checks passed on
its netlist and database, and its clock tree check failed as the base's did
(4.310 ns and 0.773 ns at ss).

What was not run
----------------

``make signoff`` did not run from a clean checkout: the stages up to the
global route are those of the build folder, made by the flow of commit
76df2ce, whose scripts up to the global route equal this commit's. The
ninth round of the repair stage's probe had not ended when this record was
written. The partial blockage was not taken through a whole detailed route.
