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

![Placed design, cells coloured by unit](runs/placement_three_lanes.png)

The picture shows the placed design (SRAMs grey; track loop orange, lanes 0,
1 and 2 green, blue and purple, framer yellow, register port magenta).

## Status

The design is **not signed off**. It is at placement: the RTL, its testbench,
reference model, constraints, and the flow from synthesis through detailed
placement are in place, and CI runs the function checks and the flow through
global placement. The clock tree, routing, GDS, the whole `signoff run` and
the east-bus revision are open. Figures below come from commit e9bffaf and the
runs it records (runs/).

## Targets and results

Each figure names the run that gave it. "Open" means no run has measured it
yet.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Core clock | 83.3 MHz (12.0 ns) | placed WNS +0.093 ns at ss_100C_1v60, ideal clocks (estimate) | runs/06_channel_mouths.rst |
| Register port clock | 41.7 MHz, clk / 2 | constrained as a generated clock; placed paths met | runs/05_placement_three_lanes.rst |
| Scan shift | 25 MHz | constrained (mode `shift`); not timed after placement | open |
| Corners | ss 1.60 V 100 C, 5% OCV; hold also at ff 1.95 V -40 C | placed hold WNS +0.084 ns at ff_n40C_1v95 | runs/06_channel_mouths.rst |
| Uncertainty | setup 360 ps, hold 50 ps | in every SDC; `sdc` passes in the early run | CI `signoff-early` |
| West cluster port | 4.2 ns in/out | in the SDC; slack after routing open | open |
| East coded output | 5.0 ns in/out | in the SDC; slack after routing open | open |
| North AXI4-Lite port | 11 ns in/out | in the SDC; slack after routing open | open |
| Clock tree | skew 0.6 ns, insertion 3.5 ns | 0.314 ns spread, 4.54 ns insertion at ss_100C_1v60 (insertion miss); WNS +0.020 ns, hold +0.050 ns after repair | runs/07_route_first.rst |
| Modes | functional and scan shift, full scan, clock gating | 9 chains (8 x 971 flops on clk, 170 on axi_clk), 147 clock gates; shift simulation passes on every chain of the placed netlist | `make scan-shift` on build/flow3/3_place.odb |
| Outline | 2:1, 46% starting utilization | 2,246.64 x 1,123.36 um, 46.3% by the plan's definition | runs/03_three_lanes.rst |
| Spine density | at most 65% after scan, tree and repair | 65.5% after placement, before the tree (miss) | runs/06_channel_mouths.rst |
| Layers | signals met1 to met4, met5 power | set in every stage; not routed yet | open |
| Static IR drop | 2% per rail, 4 mW per SRAM | not analysed yet | open |
| Cells | about 37,000 (estimate) | 48,091 at three lanes, 55,137 at four; estimate corrected | runs/03_three_lanes.rst |
| Throughput | 1 cluster per 20/N cycles at 20 bins per cluster (at most 1.0 cycle per lane bin) | 0.837 cycles per lane bin (13.05 cycles per cluster at 46.75 bins per cluster, N = 3) | bench `test=workload` |
| Testbench | self-checking, from the specification | 11 of 11 runs pass on the RTL; all 11 pass on the synthesized netlist from three random starts and all ones | CI `signoff-function`; `signoff run --only gatesim` (final netlist not built yet) |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20; five survivors open | `signoff run --only mutants` at commit 35ed123 |

The binarization gives at least 21 bins per cluster and about 47 on realistic
traffic, so the requirement's 20-bin mean cannot occur. Throughput is judged
per lane bin, as the specification's goal is stated.

## Open items

- Clock tree, routing, antenna repair, fill and GDS: the stages (flow/cts*.tcl,
  groute, droute, fill, final, flow/route.mk) are in development and not yet in
  the Makefile. Global routing overflows on both three-lane placements (record 07): the
  signal wire does not fit met1 to met4 outside the SRAMs, so placement, the
  macro arrangement or the cell count must change before detailed routing.
- The whole `signoff run signoff/tcc.toml`, coverage, gate-level simulation,
  equivalence, IR drop, DRC and LVS.
- Spine density 65.5% after placement against the plan's 65% after the tree
  and repair; the plan then asks for another arrangement.
- Five surviving mutants need better tests: the top bit of the 32-bit STALLS
  counter, the enable of one lane's result clock gate stuck at 1, the output
  queue count of lanes 0 and 1 when a word is pushed and taken in one cycle
  (no bench run makes the two coincide in those lanes), and the AXI slave's
  wait state. The survivor in track valid flag 401 was answered by a frame
  that uses every track.
- Review weakness W1: after `rst_n` falls the AXI slave can still accept an
  address while the core enters reset (answered with SLVERR).
- The locked limits give `cells = 74000`, twice the requirements' estimate of
  37,000 (signoff/pending).
- The east-bus revision (ECO) has not started.
- RTL freeze is not declared.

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
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make fourstate [NETLIST=...]`, `make scan-shift NETLIST=...` | own checks |

The test command is `make ci` (run by `.ci/run`).

## Documents

- doc/spec.rst: the specification, with the floorplan and clocking.
- doc/interface.rst: ports, word formats, registers and reset behaviour.
- doc/design_review.rst: review findings and their covering tests.
- runs/: the table of runs (runs/runs.csv) and a record of each run.
