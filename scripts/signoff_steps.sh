#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff_steps.sh    full build, sign-off run and own checks
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

flow=build/flow
SIGNOFF_CORES=${SIGNOFF_CORES:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Sign-off ends OPEN while every miss stands in signoff/pending, and only
# PASS is signed off, so the verdict line is reported as it stands.
signoff_run() {
    local name=$1
    shift
    signoff run signoff/$name.toml --record -j "$1" > build/signoff_$name.log 2>&1
    local status=$?
    grep -E '^SIGNOFF ' build/signoff_$name.log | tail -n 1
    return $status
}

mkdir -p build
rm -f build/signoff_steps_base.done

# Build from the RTL to GDS
step build      make --no-print-directory synth floorplan place FLOW_DIR=$flow
step route      make --no-print-directory gds FLOW_DIR=$flow

# ---------------------------------------------------------------------------
# Base
# ---------------------------------------------------------------------------

base() {
    step handoff             make --no-print-directory handoff FLOW_DIR=$flow FLOW_THREADS=4
    step signoff             signoff_run tcc "$SIGNOFF_CORES"
    touch build/signoff_steps_base.done

    local spef_ss=build/signoff/tcc/parasitics/ss_100C_1v60.spef
    local spef_ff=build/signoff/tcc/parasitics/ff_n40C_1v95.spef
    step scan-shift          make --no-print-directory scan-shift NETLIST=$flow/6_final.v CHAIN_REPORT=$flow/reports/scan_chains.txt
    step scan-shift-fault    make --no-print-directory scan-shift-fault NETLIST=$flow/6_final.v CHAIN_REPORT=$flow/reports/scan_chains.txt
    step fourstate           make --no-print-directory fourstate NETLIST=$flow/6_final.v
    step fourstate-fault     make --no-print-directory fourstate-fault
    step clock-tree          make --no-print-directory clock-tree CLOCK_ODB=$flow/6_final.odb CLOCK_SPEF_SS=$spef_ss CLOCK_SPEF_FF=$spef_ff
    step clock-tree-fault    make --no-print-directory clock-tree-fault CLOCK_ODB=$flow/6_final.odb
    step clock-gating        make --no-print-directory clock-gating GATING_INPUT=$flow/6_final.odb
    step clock-gating-fault  make --no-print-directory clock-gating-fault
    step check-floorplan     make --no-print-directory check-floorplan CHECK_PLACED=$flow/6_final.odb
    step check-floorplan-fault make --no-print-directory check-floorplan-fault
}

# ---------------------------------------------------------------------------
# East-bus revision
# ---------------------------------------------------------------------------

# The revision's route and views run beside the base's sign-off, and its own
# sign-off waits for the base's so that the two never share the cores.
# The floorplan check holds the base's pin sides, so the revision's pins and
# its unmoved SRAMs are held by its own check instead.
revision() {
    local eco=build/eco
    step eco                 make --no-print-directory eco FLOW_DIR=$flow ECO_DIR=$eco
    step eco-check           make --no-print-directory eco-check FLOW_DIR=$flow ECO_DIR=$eco
    step eco-check-fault     make --no-print-directory eco-check-fault FLOW_DIR=$flow ECO_DIR=$eco
    step eco-handoff         make --no-print-directory handoff-eco FLOW_DIR=$flow ECO_DIR=$eco FLOW_THREADS=4
    while [ ! -f build/signoff_steps_base.done ]; do
        sleep 30
    done
    step eco-signoff         signoff_run tcc_eco "$SIGNOFF_CORES"

    local spef_ss=build/signoff/tcc_eco/parasitics/ss_100C_1v60.spef
    local spef_ff=build/signoff/tcc_eco/parasitics/ff_n40C_1v95.spef
    step eco-scan-shift      make --no-print-directory scan-shift NETLIST=$eco/6_final.v CHAIN_REPORT=$flow/reports/scan_chains.txt
    step eco-fourstate       make --no-print-directory fourstate NETLIST=$eco/6_final.v
    step eco-clock-tree      make --no-print-directory clock-tree CLOCK_ODB=$eco/6_final.odb CLOCK_SPEF_SS=$spef_ss CLOCK_SPEF_FF=$spef_ff
    step eco-clock-gating    make --no-print-directory clock-gating GATING_INPUT=$eco/6_final.odb
}

# Each branch reports its own counts, which are added up at the end.
branch() {
    local name=$1
    passed=0
    failed=0
    failures=()
    "$name" > build/signoff_steps_$name.log 2>&1
    echo "$passed $failed ${failures[*]}" > build/signoff_steps_$name.count
}

if [ -f $flow/6_final.gds ]; then
    branch base &
    branch revision &
    wait
    for name in base revision; do
        cat build/signoff_steps_$name.log
        read -r branch_passed branch_failed branch_failures < build/signoff_steps_$name.count
        passed=$((passed + branch_passed))
        failed=$((failed + branch_failed))
        failures+=($branch_failures)
    done
fi

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
