#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh    shift simulation through every scan chain
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: $0 [--report CHAINS.txt] NETLIST.v|DATABASE.odb    shift through every chain"
    echo "       $0 --fault cut|enable [--report CHAINS.txt] NETLIST.v|DATABASE.odb"
    echo "                                        plant a chain fault in a copy and expect a failure"
    exit 2
}

fault=""
source=""
report=()
while [ $# -gt 0 ]; do
    case "$1" in
        --fault)  fault="$2"; shift 2 ;;
        --report) [ -f "$2" ] || { echo "SCAN SHIFT FAIL: no chain report $2"; exit 1; }
                  report=(--report "$2"); shift 2 ;;
        -*)      usage ;;
        *)       source="$1"; shift ;;
    esac
done
[ -n "$source" ] || usage
case "$fault" in ""|cut|enable) ;; *) usage ;; esac

for tool in iverilog vvp timeout python3; do
    command -v "$tool" >/dev/null || { echo "SCAN SHIFT FAIL: $tool not found"; exit 1; }
done
: "${PDK_ROOT:?SCAN SHIFT FAIL: PDK_ROOT is not set}"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
[ -f "$source" ] || { echo "SCAN SHIFT FAIL: no netlist or database $source"; exit 1; }

name=$(basename "$source")
name=${name%.*}
work=build/scan_shift/$name${fault:+_$fault}
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
netlist=$source
if [ "${source##*.}" = odb ]; then
    command -v openroad >/dev/null || { echo "SCAN SHIFT FAIL: openroad not found"; exit 1; }
    netlist=$work/$name.v
    printf 'read_db %s\nwrite_verilog %s\n' "$source" "$netlist" > "$work/write_netlist.tcl"
    openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || { cat "$work/write_netlist.log"; echo "SCAN SHIFT FAIL: netlist not written from $source"; exit 1; }
fi

if [ -n "$fault" ]; then
    planted=$work/${name}_$fault.v
    chain=3
    [ "$fault" = enable ] && chain=5
    python3 scripts/scan_shift/scan_chains.py "$netlist" "--$fault" "$chain" --output "$planted" \
        || { echo "SCAN SHIFT FAIL: fault not planted"; exit 1; }
    netlist=$planted
fi

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
traced=pass
python3 scripts/scan_shift/scan_chains.py "$netlist" "${report[@]}" --plusargs "$work/chains.args" \
    | tee "$work/chains.txt" || traced=fail
[ -s "$work/chains.args" ] || { echo "SCAN SHIFT FAIL: chains not traced"; exit 1; }

# ---------------------------------------------------------------------------
# SRAM models
# ---------------------------------------------------------------------------

# The kit's models use their memory array before declaring it, which Icarus
# refuses, so a run-time copy declares it first.
models=()
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
    [ -f "$srams/$macro.v" ] || { echo "SCAN SHIFT FAIL: no model $srams/$macro.v"; exit 1; }
    awk '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/ { next }
         { print }
         /parameter T_HOLD/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' \
        "$srams/$macro.v" > "$work/$macro.v"
    if [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$work/$macro.v")" != 1 ]; then
        echo "SCAN SHIFT FAIL: memory declaration of $macro not moved"
        exit 1
    fi
    models+=("$work/$macro.v")
done

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
log=$work/scan_shift.log
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s tcc_scan_shift_tb -o "$work/scan_shift.vvp" \
    tb/tcc_scan_shift_tb.v "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${models[@]}" \
    > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "SCAN SHIFT FAIL: compile error"; exit 1; }

status=0
mapfile -t plusargs < "$work/chains.args"
timeout 1200 vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$log" 2>&1 || status=$?
grep -E '^(scan_shift:|SCAN)' "$log" || true
echo "scan_shift: log in $log"

result=fail
if [ "$status" != 0 ]; then
    echo "SCAN SHIFT FAIL: simulation ended with status $status"
elif ! grep -q '^SCAN SHIFT' "$log"; then
    echo "SCAN SHIFT FAIL: no result line in $log"
elif [ "$traced" != pass ]; then
    echo "SCAN SHIFT FAIL: chain tracing failed"
elif grep -q '^SCAN SHIFT PASS' "$log" && ! grep -q 'FAIL' "$log"; then
    result=pass
fi

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if [ -n "$fault" ]; then
    others=$(grep -E '^SCAN chain [0-9]+ ' "$log" | grep -vc "^SCAN chain $chain " || true)
    passed=$(grep -E '^SCAN chain [0-9]+ .*PASS' "$log" | grep -vc "^SCAN chain $chain " || true)
    if [ "$result" = fail ] && grep -q "^SCAN chain $chain .*FAIL" "$log" && [ "$others" = 8 ] && [ "$passed" = 8 ]; then
        echo "scan_shift: planted fault ($fault) detected on chain $chain alone, as expected"
        exit 0
    fi
    echo "scan_shift: planted fault ($fault) NOT detected as expected"
    exit 1
fi
[ "$result" = pass ]
