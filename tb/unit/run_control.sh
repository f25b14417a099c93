#!/bin/bash
# ---------------------------------------------------------------------------
# run_control.sh    build and run the control unit testbenches
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit/control

mkdir -p "$work"

run_bench() {
  local bench=$1
  shift
  rm -rf "$work/$bench"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    -Mdir "$work/$bench" --top-module "$bench" \
    "$root/tb/unit/$bench.sv" "$root/tb/unit/tcc_cell_models.v" "$root/rtl/tcc_clock_gate.v" \
    "$@" > "$work/$bench.build.log" 2>&1
  "$work/$bench/V$bench" > "$work/$bench.log"
  echo "$bench: $(grep "^BENCH" "$work/$bench.log" | tail -n 1)"
  grep -q '^BENCH PASS$' "$work/$bench.log"
}

run_bench tcc_bin_serializer_tb "$root/rtl/tcc_bin_serializer.v"
run_bench tcc_framer_tb "$root/rtl/tcc_framer.v"
run_bench tcc_register_port_tb "$root"/rtl/tcc_{axi_slave,register_core,register_counter,reset_pipe}.v
