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
`make signoff`, and the first routed pass has been built (records 09 and 10).
Figures below come from commit STATUS_COMMIT and the runs it records (runs/).
RTL freeze is declared at commit 518217b (see below).

## Targets and results

Each figure names the run that gave it. Figures from placement or from the
clock tree stage rest on estimated parasitics; the SRAMs have a typical view
only, so every timing figure is an estimate.

| Target | Requirement | Result | Run |
|---|---|---|---|
TARGET_ROWS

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

OPEN_ITEMS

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
