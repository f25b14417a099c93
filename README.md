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

![Routed second pass](runs/routed_second_pass.png)

The picture shows the routed second pass (run record 14): seven SRAMs in two
rows, the spine between them, and the free east end of the north row with the
register port. The routed first pass is in runs/routed_pass.png, and its
placement coloured by unit in runs/placement_routed_pass.png.

## Status

The design is **not signed off**. `make signoff` has run whole from a clean
checkout of commit 164c97a (record 11): it rebuilt the block from the RTL to
GDS and the hand-off views, ran `signoff run signoff/tcc.toml` in one piece in
both modes at every corner, and ran the own checks. It ended
`SIGNOFF OPEN tcc (not signed off): 22 passed; open: routing, antenna, drc,
lvs, slack, clocks, electrical`, and the own clock tree check failed; every
miss stands in signoff/pending. That build is the first routed pass of records
09 and 10, built from the RTL of commit 518217b, and the figures in the table
below come from it unless a row names another run.

Since then the floorplan, the cells' slew limit and the clock tree have
changed (commit e5b419a, record 12), because the first pass's spine was too
full to route: its global route overflowed in 5,983 cells after the clock
tree. A second pass with these changes routed down to 477 router markers in
13 rounds, but its antenna repair after routing restarted the route, and it
was stopped before its routed database was written.

Record 13 then traced the second pass's setup miss on the global route
(-1.723 ns) to the placement's wire model, which read 1.41 to 1.51 times less
wire capacitance than the route, and to the lane's coding step. Placement now
takes wire at 1.45 times met1's capacitance, clock nets route on met3 and met4,
antennas are repaired on the global route, and the lane's forward select is
registered ahead of a single rLPS table (an RTL change after freeze).

The second pass itself, taken on from its tree with antennas repaired on the
global route, was routed in twelve rounds to 530 router markers and signed off
whole (record 14): `SIGNOFF FAIL tcc (not signed off): 22 passed; failed:
slack, clocks, record; open: routing, antenna, drc, lvs, electrical`, with
setup at -4.687 ns on nets that the antenna diodes lengthened, 185 antenna
nets on the detailed wires, and 663 LVS faults where wires touch the 2 kbyte
SRAMs' inner met1. The east-bus revision ran on it (record 15): 37 cells
moved and 19 diodes added, equivalence and the frozen check passed, and the
coded outputs kept 1.854 ns against the revision's 6.3 ns; its sign-off failed
on the base's misses and its own routing. Both rest on the RTL of record 12,
and the table below still gives the first pass's figures unless a row names
another run.

Record 16 gives the third pass, built from an empty build folder at commit
2076520 with all of these. Two probes found the causes of record 14's
misses. Antenna diodes legalized among free cells had moved 4,292 cells and
taken setup on the global route from -0.599 to -3.125 ns; placed with every
other cell locked they move none, and setup read -0.589 ns. The tree builder's
buffer every 250 um added a stage to the longest branches; at 500 um, with
leaves of at most 32 registers, insertion on the global route is 3.937 ns
(4.199 ns before), still over 3.5 ns. The timing repair stage on the routed
database runs again, with extraction in a session of its own, and on a probe
it took setup from -0.962 to -0.017 ns. The third pass reached the global
route at -1.090 ns of setup and 171 overflow, and its detailed route
converged slowly, from 79,853 to 4,483 markers in nine rounds of 12 to 40
minutes, most of them on met1 in the spine, and was stopped in its tenth. With met1 and met2 held to the
share of tracks that detailed routing can use, the same global route
overflows by 6,160, so the spine's congestion, not the router's settings, is
what the next pass must relieve. The third pass has not been routed to its
end or signed off.

Record 17 routed the same global route again (commit b51eca2): the first
nine rounds repeated record 16's exactly, the tenth and eleventh left 3,882
and 2,038 markers, the eleventh took 43 minutes, and the route was stopped in
its twelfth round before its database was written. 42% of the last markers
lie under the east half of the error table, where half of the cells are
lane 1's coder, away from its own SRAM. The router now stops after 10 rounds
and the repair stage on the routed database after 6 more, so that each stage
ends with its database inside a session. Probes found where more of the
routing misses come from. Every SRAM has pins on its far side from the
spine, and the 40 write-data nets of each track store run along a 12 um
strip at the die edge; the global route leads a few of them
across the SRAMs, and holding met1 and met2 to less of their tracks sends
more there (1,114 overflowing cells over SRAMs at 0.35 and 0.30). Record
14's LVS faults at the SRAMs include such wires: on a probe, the one read in
full is a track store's write-data net that crosses the macro on met1, left
as a router marker against its obstruction. The clock pin moved to the south edge
shortened the reach to the farthest sink from 2,843 to 2,117 um but the
`clk` registers' mean arrival by 0.046 ns only, so the pins stay. Read pin
by pin at tt, 734 clock pins stand over 150 ps on the third pass's tree.
Leaves of at most 24 registers within 150 um took that to 36 on the tree
stage's database, but on the flow's global route they spread the tree to
1.014 ns (4.415 ns of insertion), so the leaves went back to 32 within
200 um (commit 76df2ce). Nothing of this record has been signed off.

## Targets and results

Each figure names the run that gave it. Figures from placement or from the
clock tree stage rest on estimated parasitics; the SRAMs have a typical view
only, so every timing figure is an estimate.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Core clock | 83.3 MHz (12.0 ns) | setup WNS -3.378 ns at ss_100C_1v60 routed (683 endpoints), +1.610 ns at tt, +2.834 ns at ff; -0.134 ns after placement (miss) | runs/10_signoff_first.rst |
| Register port clock | 41.7 MHz, clk / 2 | generated clock of clk; crossings check passes | runs/10_signoff_first.rst |
| Scan shift | 25 MHz | mode `shift`: setup +13.162 ns at ss; scan shift simulation passes on all 9 chains of the final netlist | runs/10_signoff_first.rst |
| Corners | ss 1.60 V 100 C, 5% OCV; hold also at ff 1.95 V -40 C | hold WNS -0.868 ns at ss, -0.338 ns at ff, on axi_clk to clk paths (miss) | runs/10_signoff_first.rst |
| Uncertainty | setup 360 ps, hold 50 ps | in every SDC; `sdc` passes | runs/10_signoff_first.rst |
| West cluster port | 4.2 ns in/out; 1.2 ns more kept for the revision | inputs +1.930 ns, clu_ready +0.890 ns at ss (flow extraction); clu_ready 0.310 ns short of the revision's margin, and -0.197 ns in sign-off | runs/10_signoff_first.rst |
| East coded output | 5.0 ns in/out; 1.3 ns more kept for the revision | cod_ready +2.400 ns, outputs +3.332 ns at ss; lower half of the east edge reachable | runs/10_signoff_first.rst |
| North AXI4-Lite port | 11 ns in/out | met in the routed setup check at ss | runs/10_signoff_first.rst |
| Clock tree | skew 0.6 ns, insertion 3.5 ns | insertion 5.471 ns, skew 1.885 ns at ss on extracted parasitics (miss); third pass on its global route 3.937 ns insertion and 0.500 ns spread at ss (miss, commit 2076520) | `make clock-tree`, runs/10_signoff_first.rst, runs/16_tree_and_antennas.rst |
| Modes | functional and scan shift, full scan, clock gating | 9 chains of 8,017 flops (8 on clk, 1 of 170 on axi_clk), shift simulation passes; 7,744 of 8,017 registers (96.6%) behind 241 gates | `make scan-shift`, `make clock-gating` |
| Outline | 2:1, 46% starting utilization | 2,246.64 x 1,123.36 um, 46.4% by the plan's definition | build/flow/logs/floorplan.log, run of record 09 |
| Spine density | at most 65% after scan, tree and repair | 70.8% after placement (miss) | runs/09_route_full.rst |
| Layers | signals met1 to met4, met5 power | no net above met4; 18,588 router markers, 15,948 shorts, 15,361 DRC markers (miss) | runs/10_signoff_first.rst |
| Static IR drop | 2% per rail, 4 mW per SRAM | 0.23% (4.17 mV) on the workload, 75.8 mW, met5 straps fed at both ends | runs/10_signoff_first.rst |
| Cells | about 37,000 (estimate) | 48,091 at three lanes, 55,137 at four; estimate corrected | runs/03_three_lanes.rst |
| Throughput | 1 cluster per 20/N cycles at 20 bins per cluster (at most 1.0 cycle per lane bin) | 0.837 cycles per lane bin (13.05 cycles per cluster at 46.75 bins per cluster, N = 3) | goal in runs/10_signoff_first.rst |
| Testbench | self-checking, from the specification | 11 of 11 runs pass on the RTL, and gatesim passes on the synthesized and final netlists | runs/10_signoff_first.rst |
| Equivalence | final netlist equal to the synthesized one and the RTL | equiv and rtl pass | runs/10_signoff_first.rst |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; one survivor that changes no output | runs/10_signoff_first.rst |
| Coverage | 90% of lines and branches | 100% of 1,179 lines and 764 branches, two written exclusions | runs/10_signoff_first.rst |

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

- Routing: the third pass's detailed route left 2,038 markers after 11
  rounds (record 17), most on met1 in the spine and 42% of them under the
  east half of the error table, where lane 1's coder stands away from its
  SRAM; a placement region per lane stopped the global placer (record 13),
  so nothing holds it there. The global route
  plans met1 and met2 at 80% of their tracks (171 overflow), and held to what
  detailed routing can use it overflows (1,594 at 0.35 and 0.30, 6,160 at
  0.45 and 0.35), so the spine's horizontal tracks, not the router's
  settings, limit it. No routed database of the current flow exists; the
  repair stage on the routed database has run only on a probe.
- LVS faults at the SRAMs (663 on the second pass): on a probe (record 17)
  the one read in full is a track store's far-side write-data net that the
  route led across the macro on met1, left as a router marker; 515 of the
  probe's 696 faults lie at the error table and were counted, not read. A
  route with no markers and no overflow over the SRAMs is the fix; the 11.7
  and 12.1 um strips at the north and south edges carry 40 far-side nets per
  track store.
- Clock insertion stays over the 3.5 ns limit after five trees: 3.937 ns on
  the third pass's global route. The clock pin move of review finding C3 was
  tried (record 17) and gave 0.046 ns. The port buffer and the first tree
  level drive wires across the die and take 1.45 ns of the latest register's
  3.45 ns at ss.
- Clock-pin slew at tt: 734 pins over 150 ps on the third pass's tree (worst
  174.7 ps, global-route estimate). Leaves of 24 within 150 um took it to 37
  but spread the tree to 1.014 ns on the global route and were dropped
  (record 17).
- Hold misses on the second pass, up to -0.324 ns, on axi_clk to clk paths
  and in the track loop; the repair stage on the routed database repairs
  hold, but no routed pass has run it through.
- The east-bus revision has run on the second pass only (record 15).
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
