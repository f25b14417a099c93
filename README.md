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

![Routed sixth pass](runs/routed_sixth_pass.png)

The picture shows the routed sixth pass (run record 22): seven SRAMs in two
rows, the spine between them, and the free east end of the north row with
the register port. Earlier routed passes are in runs/routed_pass.png,
runs/routed_second_pass.png, runs/routed_third_pass.png,
runs/routed_fourth_pass.png and runs/routed_fourth_pass_fixed.png.

## Status

The design is **not signed off**. The seventh pass (record 23) carries
fixes for the sixth pass's open classes: the pin stage keeps the north and
south pins off the supply straps' via stacks, clock leaves drive at most 16
registers on a `clkbuf_16`, the global route repairs the design rules
after its antenna repair, the repair stage on the routed database buffers
every net over its slew or capacitance limit and resizes the slow drivers
of every path within 0.05 ns of failing setup, and the antenna stage gives
a diode of its own to each gate still over the ratio. Its first global route
overflows in no cell, and the global route ends at -0.046 ns at ss with
the tree at 3.603 ns of insertion and 0.481 ns of spread; 7 clock pins are
over 150 ps at tt on it. Its detailed route ends eight rounds at 2,888
markers and -0.344 ns at ss on the flow's extraction (7 endpoints), which
the repair stage's setup step is for. The repair stage's first run ended
at 14 markers but -5.090 ns, because the incremental global route led a
resized driver's net round a congested lane (0.560 pF); the stage now
holds every net that it changes to the box of its pins (commit 16e4cc8).
Its second run reached 722 markers after twelve of its 24 rounds, with the
electrical buffers' boxed nets among the most marked, and was stopped; the
stage now leaves those nets out of the box holding (commit d451ce9), which has
not yet routed (record 23). The seventh pass has no sign-off yet, so the
figures below are still the sixth pass's.

The latest sign-off ran on the sixth
pass, built with the flow of commit 64d9f6e (its scan ports are not yet
buffered, which commit 4ee711f adds for the next pass) on eight threads up
to the clock tree, four for the global route and twelve from the detailed
route to the GDS; `make handoff` ran on four. `signoff run signoff/tcc.toml
--record` ended `SIGNOFF FAIL tcc (not signed off): 24 passed; failed:
routing, lvs; open: antenna, clocks, electrical`, since the rows of
routing, DRC, LVS and setup had been removed ahead of it and two of those
checks still failed, on a cause that the earlier passes' many shorts had
hidden: 8 shorts between VDD and register-port
pins on met2 at the north edge, where die and core share an edge. With
those two items listed, the run was repeated: `SIGNOFF OPEN tcc (not signed off): 24 passed; open: routing,
antenna, lvs, clocks, electrical`. The figures
in the table below come from the sixth pass's sign-off unless a row names
another. Setup and hold now pass in both modes at every corner (+0.048 ns
at ss, +0.040 ns at ff), and DRC passes.

The east-bus revision (eco/eco.tcl of commit 8297047) ran on the same
database: 1 port buffer moved and
none added (0.002% against 3%), the frozen check and its own check pass,
and its detailed route ends at 29 router markers, all on the moved bus's
nets. Its sign-off ended `SIGNOFF OPEN tcc_eco (not signed off): 24
passed; open: routing, antenna, drc, lvs, clocks, electrical`, with setup
and hold and the frozen check passing. The last whole `make signoff` from a clean checkout is
record 11's, on the first pass.

What made the difference is the placement of the port registers (record
22). In the fifth pass the cluster port registers, skid entries and read
pointer sat up to 1.2 mm east of their pins, with nearly a thousand antenna
diodes and the worst path (-0.762 ns) following them. The sixth pass holds
every cluster port's buffer and register at its pin, and every coded-output
port's at the east end of rows centred on the middle of the east edge,
through global placement. Its first global route overflows in 2 cells (18
and 177 on the fifth and fourth passes), its detailed route reaches 1,773
markers in eight rounds (10,936 and 5,397), the repair stage on the routed
database takes them to 5, and a new antenna stage on the detailed wires
puts in 273 diodes and ends at 0 markers with 8 nets over the antenna ratio
(176 on the fourth pass). The clock's skew across both clocks and the SRAM
clock pins is 0.582 ns at ss on extracted parasitics, inside 0.6 ns, and
its insertion 4.016 ns, still over 3.5 ns.

Earlier passes, in short: the first pass (records 09 to 11) overflowed its
spine; the second (records 12 to 15) changed the floorplan, the slew limit
and the tree, routed to 530 markers, and carried the first run of the
east-bus revision; the third (records 16 to 18) placed wires by a scaled
wire model, routes clocks on met3 and met4, repairs antennas on the global
route, registers the lane's forward select (an RTL change after freeze,
record 13) and builds a tree with a buffer every 500 um and leaves of 32
registers; the fourth (record 19) repairs timing on the global route in
two rounds and spreads the frame control during global placement; the
fifth (record 21) sets the track valid flags from the C1 registers and
holds detoured near-critical nets to the box of their pins.

## Targets and results

Each figure names the run that gave it. Figures from placement or from the
clock tree stage rest on estimated parasitics; the SRAMs have a typical view
only, so every timing figure is an estimate.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Core clock | 83.3 MHz (12.0 ns) | setup WNS +0.048 ns at ss_100C_1v60, +2.648 ns at tt, +3.244 ns at ff; no failing endpoint | runs/22_port_registers.rst |
| Register port clock | 41.7 MHz, clk / 2 | generated clock of clk; crossings check passes | runs/22_port_registers.rst |
| Scan shift | 25 MHz | mode `shift`: setup +14.272 ns at ss; scan shift simulation passes on all 9 chains of the final netlist | runs/22_port_registers.rst |
| Corners | ss 1.60 V 100 C, 5% OCV; hold also at ff 1.95 V -40 C | hold WNS +0.326 ns at ss, +0.122 ns at tt, +0.040 ns at ff, in both modes | runs/22_port_registers.rst |
| Uncertainty | setup 360 ps, hold 50 ps | in every SDC; `sdc` passes | runs/22_port_registers.rst |
| West cluster port | 4.2 ns in/out; 1.2 ns more kept for the revision | at the revision's 5.4 ns, inputs +3.157 ns and clu_ready +4.746 ns at ss on the flow's extraction (so 1.2 ns more at 4.2 ns) | runs/22_port_registers.rst |
| East coded output | 5.0 ns in/out; 1.3 ns more kept for the revision | at the revision's 6.3 ns on the base, inputs +1.154 ns and outputs +3.136 ns at ss on the flow's extraction (so 1.3 ns more at 5.0 ns) | runs/22_port_registers.rst |
| North AXI4-Lite port | 11 ns in/out | met in sign-off's setup and hold checks | runs/22_port_registers.rst |
| Clock tree | skew 0.6 ns, insertion 3.5 ns | skew 0.582 ns (met) and insertion 4.016 ns (miss) at ss on extracted parasitics, across both clocks and the SRAM clock pins | `make clock-tree`, runs/22_port_registers.rst |
| Clock-pin slew | 150 ps at tt | 171.4 ps, 371 of 8,011 pins over (miss) | runs/22_port_registers.rst |
| Modes | functional and scan shift, full scan, clock gating | 9 chains of 8,011 flops (8 on clk, 1 of 170 on axi_clk), shift simulation passes; 7,738 of 8,011 registers (96.6%) behind 499 gates | `make scan-shift`, `make clock-gating`, runs/22_port_registers.rst |
| Outline | 2:1, 46% starting utilization | 2,246.64 x 1,123.36 um, 46.5% by the plan's definition | floorplan check, runs/19_fourth_pass.rst |
| Spine density | at most 65% after scan, tree and repair | 63.4% after placement, 68.3% on the global route (miss) | runs/22_port_registers.rst |
| Layers | signals met1 to met4, met5 power | no net above met4; 0 router markers; DRC passes; 8 shorts between VDD and north-edge pins in the routing check and 1 in LVS (miss) | runs/22_port_registers.rst |
| Static IR drop | 2% per rail, 4 mW per SRAM | 0.24% (4.25 mV) on VSS and 0.23% on VDD on the workload, 73.7 mW, met5 straps fed at both ends | runs/22_port_registers.rst |
| Cells | about 37,000 (estimate) | 48,707 synthesized at three lanes, 52,745 placed; estimate corrected | runs/03_three_lanes.rst, runs/22_port_registers.rst |
| Throughput | 1 cluster per 20/N cycles at 20 bins per cluster (at most 1.0 cycle per lane bin) | 0.837 cycles per lane bin (13.05 cycles per cluster at 46.75 bins per cluster, N = 3) | runs/22_port_registers.rst |
| Testbench | self-checking, from the specification | 15 of 15 bench items pass on the RTL, and gatesim passes on the synthesized and final netlists | runs/22_port_registers.rst |
| Equivalence | final netlist equal to the synthesized one and the RTL | equiv and rtl pass | runs/22_port_registers.rst |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20; the check passes again in the sixth pass's sign-off | runs/21_flag_and_antennas.rst |
| Coverage | 90% of lines and branches | 100% of 1,164 lines and 754 branches, two written exclusions; the check passes again in the sixth pass's sign-off | runs/21_flag_and_antennas.rst |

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

- Shorts at the north edge: 8 shorts in sign-off's routing check, and 1 in
  LVS, between VDD and register-port pins on met2 at y 1,123.27 um, where
  die and core share an edge (record 22). The pin stage now keeps the north
  and south pins 1.5 um clear of every strap (commit bbe516d, record 23);
  not yet signed off.
- Antennas: 8 nets over the ratio on the detailed wires after the antenna
  stage (record 22). The stage now gives a diode of its own to each gate on
  a net that already had one, and runs a second round with a diode beside
  each gate still over (commits bbe516d and 8b54587); not yet run.
- Clock insertion 4.016 ns at ss against 3.5 ns, after five trees; the
  upper levels of the clk tree carry 13 to 29% more wire capacitance once
  extracted than on the estimate the tree is built on (record 22). The
  seventh pass's global route reads 3.603 ns (record 23).
  Clock-pin slew 171.4 ps at tt (371 pins) against 150 ps; with leaves of
  at most 16 registers the seventh pass's global route has 7 pins over
  (record 23), not yet extracted.
- Electrical: 270 slew and 54 capacitance pins over at ss, the worst slew on
  antenna diodes and the worst load on a track store SRAM's read data; 7
  scan ports meet their chains without a buffer in the sixth pass (fixed
  by commit 4ee711f). The global route now repairs the design rules after
  its antenna repair, and the repair stage on the routed wires buffers
  every net still over; not yet routed to the end.
- Setup on the seventh pass's routed wires: -0.344 ns at ss after the
  detailed route, and -5.090 ns after the repair stage's first run, whose
  incremental route detoured a resized driver's net (record 23). The stage
  now holds its changed nets to their boxes, except the electrical
  buffers' nets; that version has not yet routed.
- Spine density 68.3% on the sixth pass's global route against the plan's
  65%; the cells alone need 66 to 68% of the placeable rows. The sixth
  pass's first global route overflowed in 2 cells, the seventh's in none.
- The repair on the global route puts some cells in the row-less strips
  under the SRAMs, and legalization moves them far into the spine (427 um on
  the fifth pass, 470.6 um on the fourth). Rows kept in the strips under a
  soft blockage fixed that but quadrupled the global route's overflow, so
  the cause is open.
- The east-bus revision's detailed route stopped after three rounds and
  left 29 router markers on the moved bus (record 22). Given 16 rounds on
  the same base (commit bbe516d), it ends at 0 markers in 26 minutes on
  four threads; that run has no sign-off yet. Its port paths
  keep 1.186 ns (coded-output inputs), 3.029 ns (coded outputs) and
  4.747 ns (`clu_ready`) at the revision's budgets on the flow's
  extraction. Its other misses are the base's.
- The sixth pass was built stage by stage from the committed scripts, not
  by one clean `make signoff`, which at eight threads takes longer than a
  working session.
- The integration notes give the sixth pass's sign-off figures and the
  seventh pass's pin positions.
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
