#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# fourstate.sh    four-state reset check in Icarus
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: $0 [--cycles N] [NETLIST.v|DATABASE.odb]    check the RTL, or a gate-level netlist"
    echo "       $0 --fault                                 plant a lost reset in a copy of the RTL and expect a failure"
    exit 2
}

cycles=1200
fault=0
netlist=""
while [ $# -gt 0 ]; do
    case "$1" in
        --cycles) cycles="$2"; shift 2 ;;
        --fault)  fault=1; shift ;;
        -*)       usage ;;
        *)        netlist="$1"; shift ;;
    esac
done
[ "$fault" = 1 ] && [ -n "$netlist" ] && usage

for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null || { echo "FOURSTATE FAIL: $tool not found"; exit 1; }
done
: "${PDK_ROOT:?FOURSTATE FAIL: PDK_ROOT is not set}"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

# ---------------------------------------------------------------------------
# Design under test
# ---------------------------------------------------------------------------
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || { echo "FOURSTATE FAIL: no netlist $netlist"; exit 1; }
    name=$(basename "$netlist")
    name=${name%.*}
    work=build/fourstate/$name
    mkdir -p "$work"
    if [ "${netlist##*.}" = odb ]; then
        command -v openroad >/dev/null || { echo "FOURSTATE FAIL: openroad not found"; exit 1; }
        printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/$name.v" > "$work/write_netlist.tcl"
        openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
            || { cat "$work/write_netlist.log"; echo "FOURSTATE FAIL: netlist not written from $netlist"; exit 1; }
        netlist=$work/$name.v
    fi
    design=("$netlist")
elif [ "$fault" = 1 ]; then
    work=build/fourstate/fault
    rm -rf "$work/rtl"
    mkdir -p "$work/rtl"
    cp rtl/*.v "$work/rtl/"

    # cod_valid loses its reset
    sed -i "/^ *cod_valid *<= *1'b0;/d" "$work/rtl/tcc_framer.v"
    if [ "$(diff rtl/tcc_framer.v "$work/rtl/tcc_framer.v" | grep -c '^<')" != 1 ]; then
        echo "FOURSTATE FAIL: the reset of cod_valid was not found in rtl/tcc_framer.v"
        exit 1
    fi
    design=("$work"/rtl/*.v)
else
    work=build/fourstate/rtl
    design=(rtl/*.v)
fi
mkdir -p "$work"

# ---------------------------------------------------------------------------
# SRAM models
# ---------------------------------------------------------------------------

# The kit's models use their memory array before declaring it, which Icarus
# refuses, so a run-time copy declares it first.
models=()
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
    [ -f "$srams/$macro.v" ] || { echo "FOURSTATE FAIL: no model $srams/$macro.v"; exit 1; }
    awk '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/ { next }
         { print }
         /parameter T_HOLD/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' \
        "$srams/$macro.v" > "$work/$macro.v"
    if [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$work/$macro.v")" != 1 ]; then
        echo "FOURSTATE FAIL: memory declaration of $macro not moved"
        exit 1
    fi
    models+=("$work/$macro.v")
done

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
log=$work/fourstate.log
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s tcc_fourstate_tb -o "$work/fourstate.vvp" \
    tb/tcc_fourstate_tb.v "${design[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${models[@]}" \
    > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "FOURSTATE FAIL: compile error"; exit 1; }

status=0
timeout 900 vvp -n "$work/fourstate.vvp" "+cycles=$cycles" > "$log" 2>&1 || status=$?
grep -E '^(fourstate:|  [a-z_]+ += |FOURSTATE)' "$log" || true
echo "fourstate: log in $log"

result=fail
if [ "$status" = 0 ] && grep -q '^FOURSTATE PASS' "$log" && ! grep -q '^FOURSTATE FAIL' "$log"; then
    result=pass
elif [ "$status" != 0 ]; then
    echo "FOURSTATE FAIL: simulation ended with status $status"
elif ! grep -q '^FOURSTATE' "$log"; then
    echo "FOURSTATE FAIL: no result line in $log"
fi

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if [ "$fault" = 1 ]; then
    if [ "$result" = fail ] && grep -q '^fourstate: unknown control output' "$log" \
       && grep -q '^  cod_valid   = x' "$log"; then
        echo "fourstate: planted fault detected (cod_valid unknown), as expected"
        exit 0
    fi
    echo "fourstate: planted fault NOT detected"
    exit 1
fi
[ "$result" = pass ]
