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

![Routed fourth pass](runs/routed_fourth_pass.png)

The picture shows the routed fourth pass (run record 19): seven SRAMs in two
rows, the spine between them, and the free east end of the north row with the
register port. Earlier routed passes are in runs/routed_pass.png,
runs/routed_second_pass.png and runs/routed_third_pass.png.

## Status

The design is **not signed off**. The latest sign-off ran on the fourth
pass, built by the flow of commit a66f4c3 (record 19): stage databases made
by that flow's scripts in probe folders (global placement, its repair and
the tree on four threads, the global route on eight), then `make route`,
`make gds` and `make handoff` on eight threads. `signoff run
signoff/tcc.toml --record` ended `SIGNOFF FAIL tcc (not signed off): 22
passed; failed: slack; open: routing, antenna, drc, lvs, clocks,
electrical`. The failure is hold at ff (-0.022 ns on 8 endpoints of the
track loop's payload pipe, in both modes), which had passed on the third
pass and had no pending row; a row now lists it. The figures in the table
below come from that run unless a row names another. The east-bus
revision ran on the same database (6 cells added and 37 moved, 0.070% in
sign-off's count against 3%; frozen check and own check pass) and its
sign-off ended `SIGNOFF FAIL tcc_eco (not signed off): 23 passed; failed:
slack; open: routing, antenna, drc, lvs, clocks, electrical`, the failure
being the base's hold miss and a stale row of the third pass, both since
changed. The last whole `make signoff` from a clean checkout is record
11's, on the first pass.

The flow of record 19 repairs timing on the global route's own parasitics
in two rounds before the antenna repair, spreads the frame control with a
partial blockage during global placement, and no longer repairs the routed
database, whose new detailed route had restarted the third pass's route
(8,983 markers and 4,499 SRAM LVS faults on its final database). The fourth
pass's detailed route ended at 1,496 router markers after 11 rounds in
3 h 34 min on eight threads (2,038 on the third pass), with no spot left at
the frame control. Sign-off read 1,434 router markers, 503 DRC markers, no
SRAM LVS fault and 113 shorts, setup -1.010 ns at ss (-2.896 ns) and a
clock-pin slew of 210.7 ps at tt.

Earlier passes, in short: the first pass (records 09 to 11) overflowed its
spine; the second (records 12 to 15) changed the floorplan, the slew limit
and the tree, routed to 530 markers, and carried the first run of the
east-bus revision; the third (records 16 to 18) placed wires by a scaled
wire model, routes clocks on met3 and met4, repairs antennas on the global
route, registers the lane's forward select (an RTL change after freeze,
record 13) and builds a tree with a buffer every 500 um and leaves of 32
registers.

## Targets and results

Each figure names the run that gave it. Figures from placement or from the
clock tree stage rest on estimated parasitics; the SRAMs have a typical view
only, so every timing figure is an estimate.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Core clock | 83.3 MHz (12.0 ns) | setup WNS -1.010 ns at ss_100C_1v60 (554 endpoints), +2.558 ns at tt, +3.627 ns at ff (miss); -0.181 ns at ss on the global route | runs/19_fourth_pass.rst |
| Register port clock | 41.7 MHz, clk / 2 | generated clock of clk; crossings check passes | runs/19_fourth_pass.rst |
| Scan shift | 25 MHz | mode `shift`: setup +14.980 ns at ss; scan shift simulation passes on all 9 chains of the final netlist | runs/19_fourth_pass.rst |
| Corners | ss 1.60 V 100 C, 5% OCV; hold also at ff 1.95 V -40 C | hold WNS +0.119 ns at ss, +0.0004 ns at tt, -0.022 ns at ff on 8 endpoints in both modes (miss) | runs/19_fourth_pass.rst |
| Uncertainty | setup 360 ps, hold 50 ps | in every SDC; `sdc` passes | runs/19_fourth_pass.rst |
| West cluster port | 4.2 ns in/out; 1.2 ns more kept for the revision | clu_ready +2.838 ns at ss; inputs +3.52 ns at ss on the flow's extraction (not broken out by sign-off) | runs/19_fourth_pass.rst |
| East coded output | 5.0 ns in/out; 1.3 ns more kept for the revision | outputs +3.97 ns and cod_ready +2.52 ns at ss on the flow's extraction; every output at least +2.838 ns in sign-off | runs/19_fourth_pass.rst |
| North AXI4-Lite port | 11 ns in/out | met in the routed setup check at ss | runs/19_fourth_pass.rst |
| Clock tree | skew 0.6 ns, insertion 3.5 ns | insertion 4.455 ns and skew 1.040 ns at ss on extracted parasitics (miss, five trees tried) | `make clock-tree`, runs/19_fourth_pass.rst |
| Clock-pin slew | 150 ps at tt | 210.7 ps, 476 of 8,011 pins over (miss) | runs/19_fourth_pass.rst |
| Modes | functional and scan shift, full scan, clock gating | 9 chains of 8,011 flops (8 on clk, 1 of 170 on axi_clk), shift simulation passes; 7,738 of 8,011 registers (96.6%) behind 598 gates | `make scan-shift`, `make clock-gating`, runs/19_fourth_pass.rst |
| Outline | 2:1, 46% starting utilization | 2,246.64 x 1,123.36 um, 46.5% by the plan's definition | floorplan check, runs/19_fourth_pass.rst |
| Spine density | at most 65% after scan, tree and repair | 63.2% after placement, 68.9% on the global route (miss) | runs/19_fourth_pass.rst |
| Layers | signals met1 to met4, met5 power | no net above met4; 1,434 router markers, 246 shorts, 503 DRC markers, no SRAM LVS fault and 113 shorts (miss) | runs/19_fourth_pass.rst |
| Static IR drop | 2% per rail, 4 mW per SRAM | 0.238% (4.28 mV) on the workload, 74.7 mW, met5 straps fed at both ends | runs/19_fourth_pass.rst |
| Cells | about 37,000 (estimate) | 48,441 synthesized at three lanes, 53,175 placed; estimate corrected | runs/03_three_lanes.rst, runs/19_fourth_pass.rst |
| Throughput | 1 cluster per 20/N cycles at 20 bins per cluster (at most 1.0 cycle per lane bin) | 0.837 cycles per lane bin (13.05 cycles per cluster at 46.75 bins per cluster, N = 3) | runs/19_fourth_pass.rst |
| Testbench | self-checking, from the specification | 11 of 11 runs pass on the RTL, and gatesim passes on the synthesized and final netlists | runs/19_fourth_pass.rst |
| Equivalence | final netlist equal to the synthesized one and the RTL | equiv and rtl pass | runs/19_fourth_pass.rst |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | runs/19_fourth_pass.rst |
| Coverage | 90% of lines and branches | 100% of 1,164 lines and 754 branches, two written exclusions | runs/19_fourth_pass.rst |

The binarization gives at least 21 bins per cluster and about 47 on realistic
traffic, so the requirement's 20-bin mean cannot occur. Throughput is judged
per lane bin, as the specification's goal is stated.

## RTL freeze

The RTL is frozen at commit 518217b. The last changes before it came from the
placed timing: the front end's input buffer moved to read and write pointers,
and the lane's coding step gained a step register ahead of a seven-entry step
queue (record 09); the AXI slave reads the core's port reset register (review
weakness W1). From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit. One change has come since: the lane's
coding step registers its forward select ahead of a single rLPS table
(commit 6b8f4b1, record 13), for the global route's setup report of record 12
and review finding C2. The outline that 46% starting
utilization gives from the frozen netlist (403,348 um2 of cells with scan
flops, 1,654,148 um2 of SRAMs) is a core of 2,530,991 um2, 2,249.9 x 1,124.9 um
at 2:1. The fixed outline is 2,246.64 x 1,123.36 um (2,523,786 um2, die and
core one rectangle), which gives 46.4% by the plan's definition.

## Open items

- Routing: the fourth pass's detailed route ends at 1,496 markers after 11
  rounds (sign-off: 1,434 and 246 shorts), spread over the track loop's part
  of the spine (x 400 to 1,200 um) and the lanes' read-port edges; the third
  pass's spot at the frame control is gone (record 19). Called again on an
  unchanged routed database, the router continues without restarting but
  gains only 2 to 10% a round where it is stuck.
- Hold at ff: -0.022 ns on 8 shift paths of the track loop's payload pipe,
  where the tree places the capturing register 0.34 ns after the launching
  one. Timing cannot be repaired after the global route's antenna repair in
  the same session (EST-0104), which costs 0.07 ns of hold.
- Setup at ss: -1.010 ns (554 endpoints) in sign-off, -0.614 ns on the
  flow's extraction, -0.181 ns on the global route.
- The repair on the global route put a `buf_16` in the row-less strip under
  lane 0's SRAM, and legalization moved it 470.6 um into the spine. Rows kept
  in the strips under a soft blockage fixed that but quadrupled the global
  route's overflow (696 against 177), so the cause is open.
- Antennas: 175 nets on the detailed wires, nearly all on met3, after the
  global route's repair left 13 pins.
- Spine density 68.9% on the global route against the plan's 65%; the cells
  alone need 66 to 68% of the placeable rows.
- Clock insertion 4.455 ns and skew 1.040 ns at ss against 3.5 and 0.6 ns,
  after five trees; clock-pin slew 210.7 ps at tt (476 pins) against 150 ps.
- Electrical: 726 slew and 78 capacitance pins over at ss.
- The east-bus revision on the fourth pass (record 19) restarts part of the
  base's route: 4,385 markers after its detailed route (1,300 on changed
  nets) and 2,165 in sign-off. Its port paths keep 0.998 ns (coded-output
  inputs) and 1.635 ns (`clu_ready`) at the revision's budgets. Its other
  misses are the base's.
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
