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

![Placed design, cells coloured by unit](runs/placement_routed_pass.png)

The picture shows the placed design of the first routed pass (SRAMs grey;
track loop orange, front end red, lanes 0, 1 and 2 green, blue and purple,
framer yellow, register port magenta). The edge strips between the SRAM rows
and the die edges hold no cells, and the channels between SRAMs are kept free
of placement.

## Status

The design is **not signed off**. The whole flow, from the RTL through
placement, clock tree, global and detailed routing, fill and GDS, runs from
`make signoff`. The first routed pass (record 09) reached global routing with
5,983 overflowing routing cells and a clock tree that misses its skew and
insertion targets on routed parasitics; its detailed routing, stopped after
four rounds, extraction and the sign-off run are recorded in record 10 where
they have run. Figures below come from the runs that records 08 and 09 describe, built with the flow scripts of commit 95ca050
(runs/); the first routed pass was built from the RTL of commit 518217b. RTL
freeze is declared at commit 518217b (see below).

## Targets and results

Each figure names the run that gave it. Figures from placement or from the
clock tree stage rest on estimated parasitics; the SRAMs have a typical view
only, so every timing figure is an estimate.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Core clock | 83.3 MHz (12.0 ns) | setup WNS -0.134 ns at ss_100C_1v60 after placement, ideal clocks; -0.019 ns after the clock tree and its repair, placement estimates | runs/09_route_full.rst |
| Register port clock | 41.7 MHz, clk / 2 | constrained as a generated clock of clk; met in the same runs | runs/09_route_full.rst |
| Scan shift | 25 MHz | constrained (mode `shift`); not timed on the routed design yet | open |
| Corners | ss 1.60 V 100 C, 5% OCV; hold also at ff 1.95 V -40 C | hold WNS +0.050 ns at ff_n40C_1v95 after the tree and repair | runs/09_route_full.rst |
| Uncertainty | setup 360 ps, hold 50 ps | in every SDC; `sdc` passes in the early run | CI `signoff-early` |
| West cluster port | 4.2 ns in/out; 1.2 ns more kept for the revision | in the SDC; routed slack open | open |
| East coded output | 5.0 ns in/out; 1.3 ns more kept for the revision | in the SDC; routed slack open | open |
| North AXI4-Lite port | 11 ns in/out | in the SDC; routed slack open | open |
| Clock tree | skew 0.6 ns, insertion 3.5 ns | 0.311 ns and 3.741 ns at ss on placement estimates; 1.389 ns and 5.025 ns on the global route's parasitics (miss) | runs/09_route_full.rst, `make clock-tree` |
| Modes | functional and scan shift, full scan, clock gating | 9 chains (8 on clk, 1 of 170 flops on axi_clk); 7,672 of 7,938 registers (96.6%) behind 147 clock gates in the synthesized netlist | `make clock-gating`; scan shift on the final netlist open |
| Outline | 2:1, 46% starting utilization | 2,246.64 x 1,123.36 um, 46.4% by the plan's definition | build/flow/logs/floorplan.log, run of record 09 |
| Spine density | at most 65% after scan, tree and repair | 70.8% after placement (miss) | runs/09_route_full.rst |
| Layers | signals met1 to met4, met5 power | set in every stage; global route 5,983 overflowing cells | runs/09_route_full.rst |
| Static IR drop | 2% per rail, 4 mW per SRAM | the flow's own analysis read 0.02% on VDD at ss, fed over every met5 strap; sign-off's check with both strap ends fed open | build/flow/logs/droute.log |
| Cells | about 37,000 (estimate) | 48,091 at three lanes, 55,137 at four; estimate corrected | runs/03_three_lanes.rst |
| Throughput | 1 cluster per 20/N cycles at 20 bins per cluster (at most 1.0 cycle per lane bin) | 0.837 cycles per lane bin (13.05 cycles per cluster at 46.75 bins per cluster, N = 3) | `signoff run --only bench` |
| Testbench | self-checking, from the specification | 11 of 11 runs pass on the RTL | `signoff run --only bench`, CI |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; one survivor that changes no output | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 100% of 1,179 lines and 764 branches, two written exclusions | `signoff run --only coverage` |

The binarization gives at least 21 bins per cluster and about 47 on realistic
traffic, so the requirement's 20-bin mean cannot occur. Throughput is judged
per lane bin, as the specification's goal is stated.

## RTL freeze

The RTL is frozen at commit 518217b. The last changes before it came from the
placed timing: the front end's input buffer moved to read and write pointers,
and the lane's coding step gained a step register ahead of a seven-entry step
queue (record 09); the AXI slave reads the core's port reset register (review
weakness W1). From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit. The outline that 46% starting
utilization gives from the frozen netlist (403,348 um2 of cells with scan
flops, 1,654,148 um2 of SRAMs) is a core of 2,530,991 um2, 2,249.9 x 1,124.9 um
at 2:1. The fixed outline is 2,246.64 x 1,123.36 um (2,523,786 um2, die and
core one rectangle), which gives 46.4% by the plan's definition.

## Open items

- Routing: the first pass's detailed routing left 127,154 markers after its
  first round and 111,595 after its second (record 09); the global overflow
  must go before detailed routing can finish clean. Its extraction, GDS and
  the whole `signoff run` are recorded in record 10 where they have run.
- Antennas are reported, not yet repaired, in the first pass.
- The clock tree misses insertion and skew on the global route's parasitics:
  its top-level nets are long, and its balancing uses placement estimates.
- Spine density 70.8% after placement against the plan's 65%, and 5,983
  overflowing cells in the global route after the clock tree.
- The locked limits give `cells = 74000`, twice the requirements' estimate of
  37,000 (signoff/pending).
- The east-bus revision (ECO) has not started.

## Building

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the
sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

| Command | What it does |
|---|---|
| `make ci` | the CI steps: model, sign-off function checks with mutants, four-state check, flow through global placement, early sign-off, floorplan check and its failing case |
| `make model`, `make cases` | reference model self-test; regenerate tests/cases |
| `make bench [TEST=name]` | top-level testbench runs |
| `make unit` | unit testbenches of the track loop, lanes, serializer, framer and register port |
| `make synth floorplan place` | synthesis and the placement stages into build/flow |
| `make route`, `make gds`, `make handoff` | clock tree, global and detailed routing, fill, final database, GDS, and the hand-off views (abstract LEF, Liberty at ss and ff, netlist, SPEF, SDC, GDS) in build/flow/handoff |
| `make signoff` | the whole build from the RTL, `signoff run signoff/tcc.toml`, and the own checks on the final netlist and database, each with its failing case |
| `make clock-tree`, `make clock-gating` | own checks: insertion and skew of both clocks at ss and ff; the share of registers behind clock gates |
| `make power-sources` | prints the generated `[power]` table of signoff/tcc.toml |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make fourstate [NETLIST=...]`, `make scan-shift NETLIST=...` | own checks |

The test command is `make ci` (run by `.ci/run`).

## Documents

- doc/spec.rst: the specification, with the floorplan and clocking.
- doc/interface.rst: ports, word formats, registers and reset behaviour.
- doc/design_review.rst: review findings and their covering tests.
- runs/: the table of runs (runs/runs.csv) and a record of each run.
