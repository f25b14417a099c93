# aardwolf-tcc

aardwolf-tcc is the track-model cluster compressor of a TPC readout
concentrator, a flat sky130hd block at 83.3 MHz. Clusters arrive from the
cluster finder on the west edge as 80-bit words. Each is coded against a
prediction, either from the helix state of its track (512 tracks in three
512x32 SRAMs, with a 12-cycle update loop and a quantizer whose error table is
a 256x32 SRAM) or, for untagged and first-of-track clusters, losslessly
against the previous such cluster. The symbols are binarized and dealt
round-robin to table-driven binary arithmetic coder lanes, each with its
adaptive contexts in its own 1024x8 SRAM, and the lane substreams are framed
onto a 64-bit valid/ready output on the east edge. A 32-bit AXI4-Lite port on
the north edge, clocked at half the core clock, loads the tables and reads the
counters. The block is built with three lanes (`LANES` = 3), seven SRAMs and
about 48,000 cells.

![Routed fourth pass](runs/routed_fourth_pass_fixed.png)

The picture shows the routed fourth pass after the repair stage on its
routed database (run record 20): seven SRAMs in two rows, the spine between
them, and the free east end of the north row with the register port.
Earlier routed passes are in runs/routed_pass.png,
runs/routed_second_pass.png, runs/routed_third_pass.png and
runs/routed_fourth_pass.png.

## Status

The design is **not signed off**. The latest sign-off ran on the fourth
pass (flow of commit a66f4c3, record 19) after the repair stage on the
routed database of commit 083abd4 (record 20), with `make gds` and `make
handoff` on four threads. `signoff run signoff/tcc.toml --record` first
ended `SIGNOFF FAIL` only on the two pending rows of the hold miss, which
the stage had fixed. With those rows removed it ended `SIGNOFF OPEN tcc
(not signed off): 22 passed; open: routing, antenna, drc, lvs, slack,
clocks, electrical`, so every miss stands in signoff/pending. The figures in
the table below come from that run unless a row names another. The east-bus revision
ran on the same database (37 port buffers moved and 6 diodes added, 0.070%
against 3%; frozen check and own check pass) and its sign-off ended
`SIGNOFF OPEN tcc_eco (not signed off): 23 passed; open: routing, antenna,
drc, lvs, slack, clocks, electrical`.
The last whole `make signoff` from a clean checkout is record 11's, on the
first pass.

The repair stage (`flow/route_fix.tcl`) reads the routed database's
parasitics, extracted per corner with the kit's rules and cut resistances
(they match sign-off to the picosecond), puts delay cells before the hold
endpoints at ff, and runs 16 more rounds of the detailed router, which goes
on without starting again: router markers fell from 1,496 to 216, sign-off's
DRC markers from 503 to 67 and LVS shorts from 113 to 23, and hold at ff
went from -0.022 ns to +0.038 ns.

Setup at ss (-1.016 ns on 555 endpoints) comes from the issue decision
reaching the 512 track valid flags. The flags are now set from the C1
registers (an RTL change after freeze, for that sign-off report; record
21). The fifth pass, built with that change, was not signed off: its
detailed route reads -0.762 ns on 110 endpoints on the flow's extraction,
and a third of its 10,936 router markers lay in one spot at the east end of
the spine. Its cluster port registers, skid entries and read pointer sat up
to 1.2 mm east of their pins, where nearly a thousand antenna diodes and the
worst path followed them (record 22).

The sixth pass holds every cluster port's buffer and register at its pin,
and every coded-output port's at the east end of rows centred on the middle
of the east edge, through global placement (flow of commit 56b8a38). On its
global route it overflows in 2 cells (18 on the fifth pass, 177 on the
fourth), setup reads +0.002 ns and hold +0.053 ns, 4 nets are over the
antenna ratio (19), and the clock reads 3.748 ns of insertion and 0.498 ns
of spread at ss (4.250 and 0.799 ns). Its detailed route was running when
this was written, and its figures are not yet in the table below.

Earlier passes, in short: the first pass (records 09 to 11) overflowed its
spine; the second (records 12 to 15) changed the floorplan, the slew limit
and the tree, routed to 530 markers, and carried the first run of the
east-bus revision; the third (records 16 to 18) placed wires by a scaled
wire model, routes clocks on met3 and met4, repairs antennas on the global
route, registers the lane's forward select (an RTL change after freeze,
record 13) and builds a tree with a buffer every 500 um and leaves of 32
registers; the fourth (record 19) repairs timing on the global route in
two rounds and spreads the frame control during global placement.

## Targets and results

Each figure names the run that gave it. Figures from placement or from the
clock tree stage rest on estimated parasitics; the SRAMs have a typical view
only, so every timing figure is an estimate.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Core clock | 83.3 MHz (12.0 ns) | setup WNS -1.016 ns at ss_100C_1v60 (555 endpoints), +2.558 ns at tt, +3.626 ns at ff (miss) | runs/20_route_fix.rst |
| Register port clock | 41.7 MHz, clk / 2 | generated clock of clk; crossings check passes | runs/20_route_fix.rst |
| Scan shift | 25 MHz | mode `shift`: setup +14.977 ns at ss; scan shift simulation passes on all 9 chains of the final netlist | runs/20_route_fix.rst |
| Corners | ss 1.60 V 100 C, 5% OCV; hold also at ff 1.95 V -40 C | hold WNS +0.254 ns at ss, +0.091 ns at tt, +0.038 ns at ff, in both modes | runs/20_route_fix.rst |
| Uncertainty | setup 360 ps, hold 50 ps | in every SDC; `sdc` passes | runs/20_route_fix.rst |
| West cluster port | 4.2 ns in/out; 1.2 ns more kept for the revision | clu_ready +2.838 ns at ss; inputs +3.52 ns at ss on the flow's extraction (not broken out by sign-off) | runs/19_fourth_pass.rst |
| East coded output | 5.0 ns in/out; 1.3 ns more kept for the revision | outputs +3.97 ns and cod_ready +2.52 ns at ss on the flow's extraction; every output at least +2.838 ns in sign-off | runs/19_fourth_pass.rst |
| North AXI4-Lite port | 11 ns in/out | met in the routed setup check at ss | runs/19_fourth_pass.rst |
| Clock tree | skew 0.6 ns, insertion 3.5 ns | insertion 4.461 ns and skew 1.047 ns at ss on extracted parasitics (miss, five trees tried) | `make clock-tree`, runs/20_route_fix.rst |
| Clock-pin slew | 150 ps at tt | 210.6 ps, 476 of 8,011 pins over (miss) | runs/20_route_fix.rst |
| Modes | functional and scan shift, full scan, clock gating | 9 chains of 8,011 flops (8 on clk, 1 of 170 on axi_clk), shift simulation passes; 7,738 of 8,011 registers (96.6%) behind 598 gates | `make scan-shift`, `make clock-gating`, runs/19_fourth_pass.rst |
| Outline | 2:1, 46% starting utilization | 2,246.64 x 1,123.36 um, 46.5% by the plan's definition | floorplan check, runs/19_fourth_pass.rst |
| Spine density | at most 65% after scan, tree and repair | 63.2% after placement, 68.9% on the global route (miss) | runs/19_fourth_pass.rst |
| Layers | signals met1 to met4, met5 power | no net above met4; 209 router markers, 51 shorts, 67 DRC markers, no SRAM LVS fault and 23 shorts (miss) | runs/20_route_fix.rst |
| Static IR drop | 2% per rail, 4 mW per SRAM | 0.238% (4.28 mV) on the workload, 74.7 mW, met5 straps fed at both ends | runs/20_route_fix.rst |
| Cells | about 37,000 (estimate) | 48,441 synthesized at three lanes, 53,195 placed; estimate corrected | runs/03_three_lanes.rst, runs/20_route_fix.rst |
| Throughput | 1 cluster per 20/N cycles at 20 bins per cluster (at most 1.0 cycle per lane bin) | 0.837 cycles per lane bin (13.05 cycles per cluster at 46.75 bins per cluster, N = 3) | runs/20_route_fix.rst |
| Testbench | self-checking, from the specification | 11 of 11 runs pass on the RTL, and gatesim passes on the synthesized and final netlists | runs/20_route_fix.rst |
| Equivalence | final netlist equal to the synthesized one and the RTL | equiv and rtl pass | runs/20_route_fix.rst |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | runs/20_route_fix.rst |
| Coverage | 90% of lines and branches | 100% of 1,164 lines and 754 branches, two written exclusions | runs/20_route_fix.rst |

The binarization gives at least 21 bins per cluster and about 47 on realistic
traffic, so the requirement's 20-bin mean cannot occur. Throughput is judged
per lane bin, as the specification's goal is stated.

## RTL freeze

The RTL is frozen at commit 518217b. The last changes before it came from the
placed timing: the front end's input buffer moved to read and write pointers,
and the lane's coding step gained a step register ahead of a seven-entry step
queue (record 09); the AXI slave reads the core's port reset register (review
weakness W1). From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit. Two changes have come since: the lane's
coding step registers its forward select ahead of a single rLPS table
(commit 6b8f4b1, record 13), for the global route's setup report of record 12
and review finding C2; and the track valid flags are set from the C1
registers instead of at issue (commit 3cb0ece, record 21), for the fourth
pass's sign-off setup report. The outline that 46% starting
utilization gives from the frozen netlist (403,348 um2 of cells with scan
flops, 1,654,148 um2 of SRAMs) is a core of 2,530,991 um2, 2,249.9 x 1,124.9 um
at 2:1. The fixed outline is 2,246.64 x 1,123.36 um (2,523,786 um2, die and
core one rectangle), which gives 46.4% by the plan's definition.

## Open items

- Routing: 209 router markers and 51 shorts in sign-off after the repair
  stage's 16 further rounds (216 in the router's own count), most of them
  in the track loop's part of the spine at x 700 to 900 um (record 20).
- Setup at ss: -1.016 ns (555 endpoints) in sign-off of the fourth pass,
  from the issue decision to the track valid flags; the RTL change that
  removes the path is in the fifth and sixth passes (records 21 and 22),
  and neither has a sign-off run yet.
- The repair on the global route puts some cells in the row-less strips
  under the SRAMs, and legalization moves them far into the spine (427 um on
  the fifth pass, 470.6 um on the fourth). Rows kept in the strips under a
  soft blockage fixed that but quadrupled the global route's overflow, so
  the cause is open.
- Antennas: 176 nets on the detailed wires, nearly all on met3, which the
  repair stage reports and does not repair.
- Spine density 68.9% on the fourth pass's global route against the plan's
  65%; the cells alone need 66 to 68% of the placeable rows.
- Clock insertion 4.461 ns and skew 1.047 ns at ss against 3.5 and 0.6 ns,
  after five trees; clock-pin slew 210.6 ps at tt (476 pins) against 150 ps.
- Electrical: 730 slew and 80 capacitance pins over at ss, the worst on an
  antenna diode at a front-end port register's input, which stood far east
  of its pin before the sixth pass, and on a lane SRAM's read data.
- The east-bus revision's detailed route stops after three rounds and two
  more after its diodes, and leaves 827 router markers and 253 shorts in
  sign-off, most of them on the moved bus (record 20). Its port paths keep
  0.929 ns (coded-output inputs) and 2.032 ns (`clu_ready`) at the
  revision's budgets. Its other misses are the base's.
- `make bench` takes about 30 minutes to build the testbench (sign-off builds
  it in about 90 s with its own settings).

## Building

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the
sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

| Command | What it does |
|---|---|
| `make ci` | the CI steps: model, sign-off function checks with coverage and mutants, four-state check, flow through global placement, early sign-off, floorplan check and its failing case |
| `make model`, `make cases` | reference model self-test; regenerate tests/cases |
| `make bench [TEST=name]` | top-level testbench runs |
| `make unit` | unit testbenches of the track loop, lanes, serializer, framer and register port |
| `make synth floorplan place` | synthesis and the placement stages into build/flow |
| `make route`, `make gds`, `make handoff` | clock tree, global and detailed routing, fill, final database, GDS, and the hand-off views (abstract LEF, Liberty and SPEF at ss, tt and ff, netlist, each mode's SDC, GDS) in build/flow/handoff |
| `make eco`, `make handoff-eco`, `make eco-check` | the east-bus revision on the routed base in build/eco, its hand-off views in build/eco/handoff, and its own check of pins, SRAMs and changed cells |
| `make signoff` | the whole build of both revisions from the RTL, `signoff run` on signoff/tcc.toml and signoff/tcc_eco.toml, and the own checks on each final netlist and database, each with its failing case |
| `make clock-tree`, `make clock-gating` | own checks: insertion and skew of both clocks at ss and ff; the share of registers behind clock gates |
| `make power-sources` | prints the generated `[power]` table of signoff/tcc.toml |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make fourstate [NETLIST=...]`, `make scan-shift NETLIST=...` | own checks |

The test command is `make ci` (run by `.ci/run`).

## Documents

- doc/spec.rst: the specification, with the floorplan and clocking.
- doc/interface.rst: ports, word formats, registers and reset behaviour.
- doc/design_review.rst: review findings and their covering tests.
- doc/integration.rst: integration notes for both revisions.
- runs/: the table of runs (runs/runs.csv) and a record of each run.
