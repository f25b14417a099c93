Eighth pass: three RTL faults repaired and the scan enable timed
================================================================

A fault report on the signed-off base of record 24 named three faults in
the RTL and one gap in the constraints. A context loaded with
``pStateIdx`` 63 was coded with a renormalization of six bits instead of
seven, and its MPS transition led to state 0 instead of 62. The AXI slave
performed a write whose valids the master had dropped in its own reset,
with no handshake. An access whose response met the core's reset could be
answered OKAY with the code and data that the reset had cleared. And both
sign-off modes held ``scan_en`` by case analysis, so no check bounded it
against its 10 ns shift budget. The repairs are in commits 12935e6 (range
table and MPS transition), 484dfb8 (AXI slave) and b7889ba (shift mode).
The base is laid out again from the repaired RTL, so no ECO or metal change
was made on the old base. Every layout run here was on twelve threads.

Tests
-----

The bench's eleven earlier tests pass unchanged on the repaired RTL
(sign-off bench, 15 of 15 items). Three new tests were written from the
fault report and the documents, and each fails on the RTL before the repair
(92a62d9) and passes after it, each run alone::

    state_limit            old: BENCH FAIL (3 errors)   repaired: BENCH PASS
    reset_axi_dropped      old: BENCH FAIL (2 errors)   repaired: BENCH PASS
    reset_core_responses   old: BENCH FAIL (3 errors)   repaired: BENCH PASS

On the old RTL the errors are those of the report: lane 0's first payload
word 0xFD62700000080000 against 0xFE80C00000040000 (LPS at state 63) and
0x881C000005A00000 against 0x881C00000BF40000 (MPS at state 63), ERRTAB[18]
at 0xBFFBF8DA with LOADS 257 after a write whose valids fell in the
master's reset, and OKAY with data 0 for the table read, the unmapped read
and the refused write that meet the core's reset. Sign-off allows twelve
bench runs, so the three tests share one run. With them, sign-off's
function checks read 16 of 16 bench items, 100% of 1,168 lines and 758
branches, and 30 of 30 and 20 of 20 mutants caught.

On the repaired RTL the table read gets SLVERR when ``rst_n`` is first
sampled low from c + 2 to c + 7 and OKAY with its data from c + 8 on, with
c the edge of the address handshake; the unmapped read gets SLVERR up to
c + 5 and DECERR after; the refused write always gets SLVERR. The old RTL
gave a correct OKAY at c + 7, which is now SLVERR. Both are allowed. The
bench accepts either outcome where the specification allows it, and does
not check on which edge the outcome changes. The new tests were not run on
the netlists.

Scan enable
-----------

On the clock tree's database with placement parasitics, the shift mode
with the old constraints reports no path from the port::

    report_checks -from [get_ports scan_en] -path_delay max
    No paths found.

With the enable free, its worst path in the shift mode is the worst setup
path of the mode, to a clock gate's test enable in the register port, and
every path from it meets its 10 ns budget at 40 ns::

    u_axi_slave/u_read_gate/u_gate/SCE (sdlclkp_4)        41.64   28.11   13.53 (MET)
    u_register_core/u_loads/u_gate/u_gate/SCE (sdlclkp_4)  41.66   28.08   13.58 (MET)

The net runs from its port buffer through a chain of 14 ``buf_16`` that the
repair put in for slew, 14.5 ns in all. Hold in the same mode reads +0.37
ns at ss on these parasitics. The early sign-off on the global placement
passes its constraint checks with the new constraints (exceptions 3 of 3,
constrained 19 of 19, sdc 21 of 21).

Layout
------

The eighth pass ran in a clean build folder with the committed scripts:
``make signoff`` in a clone of b7889ba through its first detailed route,
which was stopped, then ``make gds`` in the same clone at a5b373d from the
global route on. Synthesis gave 48,797 instances, 90 more than the seventh pass,
with 8,011 flops and 150 clock gates. Placement, the clock tree and the
global route followed the seventh pass closely::

    stage                          setup WNS (TNS) at ss     hold at ff   note
    placement (ideal clocks)       -0.528 ns (-12.347)       +0.100 ns    spine 63.5%
    clock tree                     -0.214 ns (-0.850)        +0.054 ns    insertion 3.526 ns, spread 0.434 ns
    global route, first            -0.211 ns (-1.261)        +0.042 ns    insertion 4.027 ns, spread 0.864 ns
    global route, clock nets kept  -0.607 ns (-0.831)        +0.053 ns    insertion 3.657 ns, spread 0.620 ns

The first global route's clock tree read 0.40 ns later at its latest
registers than before its antenna repair. The repair had put diodes on two
clk trunk nets (``clknet_3_0_0_clk`` beside a ``clkbuf_4`` pad buffer, and
the root net) and routed them again round the congestion of the new diodes:
the trunk net's guides went from 2,525 to 5,396 um, and the leaf buffers
behind it moved from 3.657 to 4.055 ns. ``set_dont_touch`` on the clock nets
stops the repair with ODB-0373, so the clock nets are now marked special for
the repair alone (commit a5b373d); on a trial from the clock tree's database
they then got no diode and kept their routes. The global route was run
again with it. Its worst path is a track store read from bank 2 through eleven
repeaters to ``track_state[80]``, which the repair stage on the detailed
wires resizes, as on the seventh pass.

The detailed route took 1 h 23 min for its eight rounds (1 h 58 min on the
seventh pass), with 70,215, 55,381, 51,723, 22,778, 10,841, 6,739, 4,472
and 3,454 markers. On the flow's extraction::

    corner          setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
    ss_100C_1v60       -0.414     -1.030       16      0.346      0.000        0
    ff_n40C_1v95        3.264      0.000        0      0.045      0.000        0

with insertion 3.997 ns and spread 0.771 ns at ss, against 3.952 ns and
0.78 ns after the seventh pass's antenna stage.

The repair stage buffered 50 nets over a slew or capacitance limit, resized
28 cells on the 36 paths within its setup margin, changed 74 cells and 145
nets, and ran its 24 rounds in 1 h 56 min (2 h 6 min on the seventh pass).
Its markers ended at 130 (2 on the seventh pass), which the antenna
stage's route takes over::

    6,035 3,944 3,825 2,933 2,417 2,077 1,837 1,661 1,611 1,146 792 730
    657 548 354 277 237 301 224 207 138 135 130 130

On its extraction setup passes at ss::

    corner          setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
    ss_100C_1v60        0.077      0.000        0      0.335      0.000        0
    ff_n40C_1v95        3.387      0.000        0      0.040      0.000        0

The clock tree reads insertion 4.014 ns and spread 0.802 ns at ss, which
the clock balance stage works on next.

Antenna stage and the stop at the clock balance
-----------------------------------------------

The antenna stage put in 309 diodes, 13 of them on nets that already had
one, and its 16 rounds took the markers from 5,415 to 164 in 54 minutes
(0 on the seventh pass). Five nets stayed over the ratio. Its extraction
fails setup and hold::

    corner          setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
    ss_100C_1v60       -0.182     -0.722        8      0.096      0.000        0
    ff_n40C_1v95        3.411      0.000        0     -0.024     -0.037        4

and the clock tree moved later as a whole, the earliest clk registers from
3.361 to 3.535 ns and the latest from 4.014 to 4.195 ns at ss (spread
0.959 ns). With the clock nets kept out of the global route's repair, their
antenna pieces reached this stage, which put 12 diodes on 11 clock nets,
among them the same two trunk nets as in the first global route
(``clk_root2019`` and ``clknet_3_0_0_clk``), and routed those nets again.
The repair stage's database has no diode on a clock net. The worst setup
path now runs from the front end's read pointer to a clock gate's enable
in the track loop, and the hold misses are register-port inputs.

The clock balance then swapped 7 buffers, which brought the spread to
0.662 ns with the insertion unchanged, and stopped the build, as it must
when setup fails::

    clock_balance: after, insertion 4.195 ns, spread 0.662 ns (...), 7 buffers swapped
    clock_balance: ss_100C_1v60   setup -0.182 to -0.182 ns, hold 0.096 to 0.096 ns
    Error: clock_balance.tcl, 145 clock_balance: the swaps leave ss_100C_1v60 failing

The clock trunk's antenna pieces therefore need a repair that does not
route the trunk again. Before the stage, nine clock nets were over the
ratio, all on the side area of a met3 piece, and the root net read 494.6
against 400 at ``clkbuf_1_1_0_clk/A``, which is already a ``clkbuf_16``, so
gate area alone cannot cure it. A diode at the input of each trunk and pad
buffer, placed with the clock tree, would be routed with the trunk from
the start; that has not been tried. The 164 markers
lie mostly in lane 0's coder (x 1,850 um, y 650 um) and in the track loop
(x 650 to 700 um, y 450 um).

Not run
-------

The clock balance did not complete, so the late repair rounds, fill, the
final database, GDS, the hand-off views, the east-bus revision's ECO on
the new base, both sign-offs and the own checks on the eighth pass have not
run. The new bench tests have not run on netlists. The spine density was
not measured on the eighth pass's global route.
