#!/bin/bash
# ---------------------------------------------------------------------------
# run_track_loop.sh    build and run the track loop unit testbench
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit/track_loop
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

mkdir -p "$work"
rm -rf "$work/obj"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  -Mdir "$work/obj" --top-module tcc_track_loop_tb \
  "$root/tb/unit/tcc_track_loop_tb.sv" "$root/tb/unit/tcc_cell_models.v" \
  "$root"/rtl/tcc_{reset_pipe,clock_gate,front_end,track_loop,track_store,error_table}.v \
  "$root"/rtl/tcc_{booth_rows,carry_save_tree,saturate,sram_512x32,sram_256x32}.v \
  "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v" > "$work/build.log" 2>&1

# The kit SRAM models print every access, so only the bench's own lines are kept.
"$work/obj/Vtcc_track_loop_tb" > "$work/sim.log"
grep -v -e ' Reading ' -e ' Writing ' "$work/sim.log"
grep -q '^BENCH PASS$' "$work/sim.log"
