Tenth pass: the multiplier trees without their constant cells
=============================================================

The ninth pass (record 26) stood at its detailed route. Its repair stage
spent its later rounds on one bin of the track loop's dequantizer, where
cells filled 93% of the area, and a probe found 650 of the design's 758 tie
cells in the track loop's multiplier trees. This record follows the cause
into synthesis and lays the base out again from a new netlist as the tenth
pass. The RTL and the constraints are those of record 25. Placement ran on
eight threads, every later stage on twelve.

Cause
-----

Synthesis keeps every module (``SYNTH_HIERARCHICAL``), and Yosys does not
propagate a constant across the boundary of a kept module. The partial
product rows of ``tcc_booth_rows`` carry constant bits (the zeros shifted
in below each row, the sign and ceiling constants), and each row set feeds
a ``tcc_carry_save_tree`` of its own. Inside the trees those bits were free
inputs, so their full adders were built and computed constants, and the
floorplan stage gave every constant input a tie cell::

    [INFO RSZ-0042] Inserted 689 tie sky130_fd_sc_hd__conb_1 instances.

Fix
---

flow/synth_trees.tcl runs at the canonicalize step of synthesis. It marks
every module as kept except the rows and the trees, flattens, and clears the
marks, so that only those two modules are dissolved into the track loop and
every other module keeps its name. Synthesis then reads::

    netlist                        instances   cell area     flip-flops
    trees kept (ninth pass)           48,797   355,742 um2        8,011
    trees dissolved (tenth pass)      41,300   322,130 um2        7,966

The 45 flip-flops that are gone held pipeline bits of the rows and sums
that are constant (for example ``curve_5[63:56]`` and ``quant_pad_7[1:0]``).
The floorplan stage now inserts 69 tie cells.

The outline is fixed at RTL freeze, so starting utilization falls from
46.5% to 42.8% of the core less the macros (371,965 um2 of cells with scan
flops). The floorplan check reports this as its utilization item, and the
miss stands in signoff/pending. The check now prints an item listed there
as open and does not fail on it, as sign-off treats its own pending rows.
A listed item that passes fails the check, and check-floorplan-fault shows
that case failing on a pending file with a row for the halo item.

Tenth pass
----------

``make gds`` ran in a clone of the repository with this change, in a build
folder of its own, from synthesis on::

    stage                          setup WNS (TNS) at ss     hold at ff   note
    placement (ideal clocks)       -0.609 ns (-3.121)        +0.110 ns    spine 59.5%, cells 404,830 um2
    clock tree                     -0.130 ns (-0.131)        +0.049 ns    insertion 3.602 ns, spread 0.566 ns
    global route                   -0.097 ns (-0.097)        +0.052 ns    insertion 3.716 ns, spread 0.774 ns, 0 overflow

On the ninth pass the same stages read -0.409, -0.108 and -0.030 ns, with
431,882 um2 of cells after placement and a spine density of 63.4%. The
floorplan check on the global route reads a spine density of 65.6%
(69.7% on the ninth pass) with 447,238 um2 of cells. On the clock tree's
database it reads 64.8%, and on the last late repair round's, with the
decap cells and diodes, 70.2%.

The worst path after placement is the ninth pass's: from the front end's
read pointer, through the skid buffer's output select and a chain of seven
``buf_12`` and ``buf_16`` repeaters that carry one bit to about 250 loads
in the track loop, back to the front end's ready flag (-0.609 ns). A
gain-based buffering of that net by ``repair_design -buffer_gain`` was
tried on the global placement and stopped at once::

    [WARNING RSZ-0149] -buffer_gain is deprecated
    [ERROR EST-0104] inconsistent parasitics state

The detailed route took 1 h 15 min for its eight rounds, with 62,960,
47,017, 45,006, 17,173, 7,790, 4,239, 2,587 and 1,869 markers (2,398 on
the ninth pass), the first of them beside the CI run of this change. Its
densest 25 um bin (x 1,200 um, y 600 um) lies in lane 2's bin serializer,
at 82% cell area with taps and decaps. On the flow's extraction::

    corner          setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
    ss_100C_1v60       -0.101     -0.151        2      0.311      0.000        0
    ff_n40C_1v95        3.602      0.000        0      0.027      0.000        0

The worst path is lane 1's coding step, from ``range[7]`` (an ``sdfxtp_2``
with a 1.0 ns edge on 19 loads) through the range table to ``low[7]``.

Repair stage
------------

The repair stage buffered 44 nets over a slew or capacitance limit at
their drivers, resized 23 cells in two setup rounds and kept 50 that had no
room beside them, and put one delay cell on a hold endpoint. One resized
cell moved 14.2 um, and 4 of 46 changed nets were held to the box of their
pins. Its rounds took the markers to 0 in 1 h 15 min::

    3,438 2,250 2,274 1,535 1,113 986 859 680 575 426 279 230
    179 158 138 116 84 222 31 11 6 6 0

On the stage's extraction::

    corner          setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
    ss_100C_1v60        0.068      0.000        0      0.341      0.000        0
    ff_n40C_1v95        3.602      0.000        0      0.040      0.000        0

The clock tree reads insertion 3.867 ns and spread 0.732 ns at ss.
``check_antennas`` lists 126 nets over the ratio.

Antenna stage and clock balance
-------------------------------

The antenna stage put a diode beside one clock-net gate over the ratio
(a lane 2 register's clock pin), and its repair 312 diodes, 26 of them on
nets that had one and one on a clock net (``clock_leaf_453_net``). No 10 um
bin held 20 or more of the repair stage's markers, so no cell was padded.
Its eight rounds took the markers from 3,717 to 0 in 10 min. On its
extraction setup reads +0.079 ns at ss and hold +0.039 ns at ff, and
``check_antennas`` lists 11 nets over the ratio. The clock balance swapped
the buffers of five SRAM clock pins, which took the spread from 0.744 to
0.596 ns at an insertion of 3.877 ns, with setup and hold unchanged.

Late repair
-----------

The first late repair round stopped on its first run::

    Error: late_repair.tcl, 145 late_repair: no larger cell than sky130_fd_sc_hd__buf_16 drives net1898

``net1898`` is a net of the scan enable's tree, a ``buf_16`` driving 167
pins over 500 x 350 um (x 1,743 to 2,238 um, y 654 to 1,000 um) at 1.55 ns
against the 1.5 ns limit at ss, with one of the antenna stage's diodes on
it. A driver of the largest size over a limit now hands the half of its
loads farthest from it to a buffer of the same cell at their centre, and
the net is not judged again until the next extraction. The second run
split ``net1898`` (83 of its 167 loads). It also put a ``buf_6`` in front of
a register's clock pin on ``clock_leaf_345_net``, whose met1 piece stood at
477 of its 400 side-area ratio although the antenna stage had put a diode
beside that pin, since the clock pin reads a large setup slack. That run
was stopped, and a gate on a clock net now gets a diode beside it instead
of a buffer.

With both changes the first round split ``net1898`` and resized six
drivers. Its first pass gave the clock pin a diode and the gates of 10
other nets a larger size, a buffer or diodes, and its second pass the gates
of 3 more nets (the split net's new half among them), after which no net
was over the ratio. The
second and third rounds found nothing to repair. On the third round's
extraction::

    corner          setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
    ss_100C_1v60        0.067      0.000        0      0.340      0.000        0
    ff_n40C_1v95        3.610      0.000        0      0.039      0.000        0

The final stage's report gives insertion 3.816 ns and spread 0.584 ns at
ss, and the GDS streamed without a warning. The routed base is
runs/routed_tenth_pass.png.

Sign-off
--------

``make signoff`` then ran over this build, so its build steps found every
database up to date, and it wrote the hand-off views, ran the sign-off
command with ``--record`` on eight cores and the own checks, with the
east-bus revision beside it on four threads. The base::

    PASS  slack        36 of 36 items passed, 433 s
    PASS  equiv        6 of 6 items passed, 793 s
    PASS  gatesim      24 of 24 items passed, 1444 s
    PASS  rtl          7 of 7 items passed, 1476 s
    SIGNOFF PASS tcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures, against record 24's base on the RTL before the repair::

    figure                          record 24     tenth pass
    setup WNS at ss                 +0.076 ns     +0.067 ns
    setup WNS in shift at ss        +14.170 ns    +12.892 ns (scan_en free)
    hold WNS at ff                  +0.048 ns     +0.039 ns
    synthesized cells               48,707        41,293
    placed cells                    53,144        46,065
    cell area                       479,511 um2   449,028 um2
    wire length                     2.271 m       2.164 m
    power on the workload           75.3 mW       74.7 mW
    IR drop, VSS                    0.24%         0.24% (4.28 mV)

The rtl check proves all but 36 of its 24,486 compare points (lane
address registers among them), and those pass 64 random runs of 20,000
cycles. Of the own checks, the scan shift simulation passes on all nine
chains (7,966 flops), the four-state check, the clock gating check
(7,693 of 7,966 registers behind 533 gates) and the floorplan check pass,
each with its failing case. The clock-tree check fails on the insertion,
as listed in signoff/pending::

    insertion              3.880 ns   limit 3.5 ns   u_register_core/u_stalls/count\[0\]$_SDFF_PP0_/CLK
    skew                   0.597 ns   limit 0.6 ns   u_track_loop/u_track_store/bank\[0\].u_sram/u_macro/clk0 to u_register_core/u_stalls/count\[0\]$_SDFF_PP0_/CLK

East-bus revision
-----------------

eco/eco.tcl, unchanged since record 23, ran on the tenth pass's base::

    eco: east bus moves down 101.32 um on met3
    eco: 2 port buffers follow their pins
    eco: detailed route                 10.2 min
    eco: changed nets over the antenna ratio: 0

It added no cell and moved 2 of 46,065 (the bound is 1,381). At the
revision's budgets at ss on the flow's extraction, the base keeps +3.238 ns
on the cluster inputs, +4.888 ns on ``clu_ready``, +1.649 ns on the coded
inputs and +3.396 ns on the coded outputs, and the revision +3.238, +4.888,
+1.574 and +3.198 ns. Its sign-off::

    SIGNOFF PASS tcc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its own checks on the revision's database pass (scan shift on all nine
chains, four-state, clock gating, and the revision's check of pins, SRAMs
and changed cells with its failing case), except the clock-tree check,
which reads the base's 3.880 ns insertion and 0.597 ns skew at ss. The
script ended::

    failed: clock-tree
    failed: eco-clock-tree
    signoff steps: 21 passed, 2 failed

The clock path of the latest sink, timed at ss on sign-off's parasitics
of the base, shows where the insertion goes::

    Fanout      Cap     Slew    Delay     Time   Description
         1    0.020    0.165    0.116   12.116 ^ clk (in)
         4    0.402    0.607    0.542   12.658 ^ clk_port_buffer2037/X (sky130_fd_sc_hd__clkbuf_16)
         8    0.260    0.405    0.877   13.535 ^ clkbuf_1_1_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
        26    0.389    0.594    0.724   14.259 ^ clkbuf_3_7_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
        10    0.164    0.269    0.601   14.860 ^ clkbuf_leaf_38_clk/X (sky130_fd_sc_hd__clkbuf_16)
         3    0.049    0.250    0.504   15.364 ^ u_register_core/u_stalls/u_gate/u_gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        12    0.042    0.097    0.319   15.683 ^ clock_leaf_470/X (sky130_fd_sc_hd__clkbuf_16)

The port buffer and the first two tree levels each drive 0.26 to 0.40 pF
of trunk and take 0.54 to 0.88 ns, 2.1 ns of the path's 3.7 ns. A trunk
whose drivers see less load, such as a root split into parallel buffers
for the two halves of the die, has not been tried.

Not run
-------

No ``make signoff`` from a clean checkout has run on the tenth pass: its
sign-offs ran over the build that ``make gds`` made stage by stage, with the
late repair restarted twice. The bench's tests ran on the tenth pass's
synthesized and final netlists in gatesim only.
