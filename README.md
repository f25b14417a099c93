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
about 41,000 synthesized cells.

![Routed base of record 27](runs/routed_tenth_pass.png)

The picture shows the routed base of run record 27, the tenth pass, which
signed off: seven SRAMs in two rows, the spine between them, and the free
east end of the north row with the register port. Earlier routed passes
are in runs/routed_pass.png, runs/routed_second_pass.png to
runs/routed_fourth_pass_fixed.png, runs/routed_sixth_pass.png,
runs/routed_seventh_pass.png and runs/routed_late_repair.png.

## Status

**The base and the east-bus revision both sign off on the current RTL**
(record 27, the tenth pass): `SIGNOFF PASS tcc: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record` for the base, and
`SIGNOFF PASS tcc_eco: 30 passed; not applicable: rebuilt, levels, faults,
record` for the revision, whose ECO moved 2 port buffers and added no cell
of 46,065. The figures come from the build of the flow of commit 60cd053,
made by `make gds` from synthesis (restarted twice at the late repair) and
then `make signoff` over that build. It was not one clean `make signoff`,
so the job's closing condition (both revisions passing from one clean
build) is not yet met, and release 1.0 has not been made. Three own
targets stay open in signoff/pending: the clock tree's insertion (3.880 ns
at ss against 3.5 ns, skew 0.597 ns met), the spine density (65.6% on the
global route against 65%) and the starting utilization (42.8% against
46%).

A fault report on the base of record 24 named three RTL faults and an
untimed scan enable (record 25): a context loaded with `pStateIdx` 63 was
coded wrongly, the AXI slave performed a write whose valids the master had
dropped in its own reset, and an access whose response met the core's
reset could be answered OKAY with cleared code and data. Both sign-off
modes held `scan_en` by case analysis, so nothing timed it. The RTL
repairs (commits 12935e6 and 484dfb8) each have a bench test that fails on
the earlier RTL and passes now, and the shift mode leaves `scan_en` free,
so it is timed at 40 ns against its 10 ns budget (commit b7889ba). No ECO
or metal change was made on the old base, which was laid out again.

The eighth pass (record 25) stopped at its clock balance, and the ninth
(record 26) at its repair stage, whose later rounds stalled on a bin of
the track loop's dequantizer where cells filled 93% of the area. Synthesis
kept the multiplier rows and carry-save trees as modules, so their constant
inputs were not propagated, and 7,497 of the 48,797 synthesized instances
computed constants. They are now dissolved into the track loop (commit
09d0281), which leaves 41,300 instances and 69 tie cells (689 before). The
tenth pass, on that synthesis and the ninth pass's flow, placed at
-0.609 ns, routed globally at -0.097 ns with 0 overflow, and detail-routed
to 1,869 markers at -0.101 ns. Its repair stage cleared the markers at
+0.068 ns. Two faults of the late repair stage showed on it and are
mended (commit 60cd053): a largest driver over the slew limit now hands
half of its loads to a new buffer, and a gate on a clock net gets a diode
instead of a buffer. Since the outline is fixed at RTL freeze, starting
utilization fell from 46.5% to 42.8%, and the floorplan check lists it as
open.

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
holds detoured near-critical nets to the box of their pins; the sixth
(record 22) holds the port registers at their pins and adds the antenna
stage on the detailed wires, and was the first to pass setup, hold and DRC
in sign-off.

## Targets and results

The figures below are those of record 27, the tenth pass, on the current
RTL, from the build of the flow of commit 60cd053. Each figure names the
run that gave it. Figures from placement or the global route rest on estimated
parasitics; the SRAMs have a typical view only, so every timing figure is an
estimate.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Core clock | 83.3 MHz (12.0 ns) | setup WNS +0.067 ns at ss_100C_1v60, +2.710 ns at tt, +3.610 ns at ff; no failing endpoint | record 27, sign-off |
| Register port clock | 41.7 MHz, clk / 2 | generated clock of clk; crossings check passes | record 27, sign-off |
| Scan shift | 25 MHz | mode `shift` with `scan_en` free: setup +12.892 ns at ss, so `scan_en` meets its 10 ns budget at 40 ns; scan shift simulation passes on all 9 chains of the final netlist | record 27, sign-off, `make scan-shift` |
| Corners | ss 1.60 V 100 C, 5% OCV; hold also at ff 1.95 V -40 C | hold WNS +0.340 ns at ss, +0.102 ns at tt, +0.039 ns at ff, in both modes | record 27, sign-off |
| Uncertainty | setup 360 ps, hold 50 ps | in every SDC; `sdc` passes | record 27, sign-off |
| West cluster port | 4.2 ns in/out; 1.2 ns more kept for the revision | at the revision's 5.4 ns on the base, inputs +3.238 ns and clu_ready +4.888 ns at ss on the flow's extraction (so 1.2 ns more at 4.2 ns); the revision signs off at 5.4 ns | record 27, revision |
| East coded output | 5.0 ns in/out; 1.3 ns more kept for the revision | at the revision's 6.3 ns on the base, inputs +1.649 ns and outputs +3.396 ns at ss on the flow's extraction (so 1.3 ns more at 5.0 ns); the revision signs off at 6.3 ns | record 27, revision |
| North AXI4-Lite port | 11 ns in/out | met in sign-off's setup and hold checks | record 27, sign-off |
| Clock tree | skew 0.6 ns, insertion 3.5 ns | skew 0.597 ns (met) and insertion 3.880 ns (miss, pending) at ss on sign-off's parasitics, across both clocks and the SRAM clock pins | `make clock-tree`, record 27 |
| Clock-pin slew | 150 ps at tt | 117.0 ps, no pin of 7,966 over (met) | record 27, sign-off |
| Modes | functional and scan shift, full scan, clock gating | 9 chains of 7,966 flops (8 on clk, 1 of 170 on axi_clk), shift simulation passes; 7,693 of 7,966 registers (96.6%) behind 533 gates | `make scan-shift`, `make clock-gating`, record 27 |
| Outline | 2:1, 46% starting utilization | 2,246.64 x 1,123.36 um, fixed at RTL freeze; 46.5% by the plan's definition on record 24's netlist, 42.8% on the netlist without the constant cells (miss, pending) | floorplan check, runs/19_fourth_pass.rst, record 27 |
| Spine density | at most 65% after scan, tree and repair | 59.5% after placement, 64.8% after the clock tree, 65.6% on the global route (miss, pending), 70.2% before fill with decap cells and diodes | `make check-floorplan`, record 27 |
| Layers | signals met1 to met4, met5 power | no net above met4; routing (0 violations, shorts and opens), LVS and DRC pass; no net over the antenna ratio; no pin over a slew, capacitance or fanout limit at any corner | record 27, sign-off |
| Static IR drop | 2% per rail, 4 mW per SRAM | 0.24% (4.28 mV) on VSS and 0.23% (4.17 mV) on VDD on the workload, 74.7 mW, met5 straps fed at both ends | record 27, sign-off |
| Cells | about 37,000 (estimate) | 41,293 synthesized at three lanes, 46,065 placed (48,707 and 53,144 on record 24's netlist, whose multiplier trees computed constants); estimate corrected | runs/03_three_lanes.rst, record 27, sign-off |
| Throughput | 1 cluster per 20/N cycles at 20 bins per cluster (at most 1.0 cycle per lane bin) | 0.837 cycles per lane bin (13.05 cycles per cluster at 46.75 bins per cluster, N = 3) | record 27, sign-off |
| Testbench | self-checking, from the specification | 16 of 16 bench items pass on the RTL; gatesim passes every test on the synthesized and final netlists from three random starts and from all ones | record 27, sign-off |
| Equivalence | final netlist equal to the synthesized one and the RTL | equiv proves every output, register and macro input; rtl proves all but 36 of 24,486 compare points, which pass 64 random runs of 20,000 cycles | record 27, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | record 27, sign-off |
| Coverage | 90% of lines and branches | 100% of 1,168 lines and 758 branches, two written exclusions | record 27, sign-off |

The binarization gives at least 21 bins per cluster and about 47 on realistic
traffic, so the requirement's 20-bin mean cannot occur. Throughput is judged
per lane bin, as the specification's goal is stated.

## RTL freeze

The RTL is frozen at commit 518217b. The last changes before it came from the
placed timing: the front end's input buffer moved to read and write pointers,
and the lane's coding step gained a step register ahead of a seven-entry step
queue (record 09); the AXI slave reads the core's port reset register (review
weakness W1). From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit. Four changes have come since.
The lane's coding step registers its forward select ahead of a single rLPS
table (commit 6b8f4b1, record 13), for the global route's setup report of
record 12 and review finding C2. The track valid flags are set from the C1
registers instead of at issue (commit 3cb0ece, record 21), for the fourth
pass's sign-off setup report. After the sign-off of record 24, a fault
report named three faults, each now covered by a bench test that fails on
the earlier RTL (record 25): a loaded `pStateIdx` of 63 takes a
renormalization of seven bits and moves to state 62 on an MPS (commit
12935e6), and the AXI slave raises its request only after a handshake and
answers SLVERR with data 0 once the core's reset has cleared its response
(commit 484dfb8). The outline that 46% starting
utilization gives from the frozen netlist (403,348 um2 of cells with scan
flops, 1,654,148 um2 of SRAMs) is a core of 2,530,991 um2, 2,249.9 x 1,124.9 um
at 2:1. The fixed outline is 2,246.64 x 1,123.36 um (2,523,786 um2, die and
core one rectangle), which gives 46.4% by the plan's definition. Since
commit 09d0281 synthesis dissolves the multiplier trees, whose constant
cells the frozen netlist held, so the same outline gives 42.8%.

## Open items

- Clock insertion 3.880 ns at ss against 3.5 ns on the tenth pass, after
  six trees on earlier passes; the clk trunk's latest registers gain about
  0.3 ns from the global route's estimate to the extracted wires (records
  23, 24 and 27). The skew, 0.597 ns, and the clock-pin slew, 117.0 ps at
  tt, are met. This is an own check, so sign-off passes without it.
- Spine density 65.6% on the tenth pass's global route against the plan's
  65% (69.7% on the ninth pass, 70.0% on the seventh).
- Starting utilization is 42.8% of the core less the macros on the outline
  fixed at RTL freeze, against the plan's 46%, since synthesis now removes
  the cells that computed constants (record 27). The floorplan check prints
  it as open and lists it in signoff/pending.
- The repair on the global route puts some cells in the row-less strips
  under the SRAMs, and legalization moves them far into the spine (427 um on
  the fifth pass, 470.6 um on the fourth). Rows kept in the strips under a
  soft blockage fixed that but quadrupled the global route's overflow, so
  the cause is open.
- No clean `make signoff` since the first pass. The tenth pass took 18 min
  from synthesis to the global route, 1 h 15 min for the detailed route and
  1 h 15 min for the repair stage on twelve threads, and about 45 min more to
  GDS; the base's sign-off took 25 min and the revision's about as long, so
  the whole build takes about 5 to 5.5 hours (an estimate from these stage
  times). `make signoff` over a kept build restarts from the first stage
  whose script or input is newer than its database, and runs the revision
  beside the base's sign-off. A clean `make signoff` of commit 844f7c1, in
  a fresh clone with an empty build folder, was started at the end of the
  sixteenth session and had not finished when it ended. Its synthesis,
  placement, clock tree, global route and detailed route (1,869 markers,
  -0.101 ns at ss) gave the same figures as the tenth pass's, and its
  repair stage was running.
- The rtl check proves all but 36 of 24,486 compare points (lane address
  registers among them), which rest on 64 random runs of 20,000 cycles.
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
| `make signoff` | the whole build of both revisions from the RTL (over a kept build, from the first stage whose script or input is newer than its database), `signoff run` on signoff/tcc.toml and signoff/tcc_eco.toml, and the own checks on each final netlist and database, each with its failing case |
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
