#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_steps.sh    continuous integration steps with a closing count
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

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

mkdir -p build

# Model and vectors
step model            make --no-print-directory model

# Function: lock, design, bench and mutants by sign-off
step signoff-function make --no-print-directory signoff-function

# Own checks on the RTL
step fourstate        make --no-print-directory fourstate
step fourstate-fault  make --no-print-directory fourstate-fault

# Flow through global placement, then sign-off's early checks and the floorplan check
step flow-ci          make --no-print-directory flow-ci
step signoff-early    make --no-print-directory signoff-early
step check-floorplan  make --no-print-directory check-floorplan CHECK_PLACED=build/flow/3_1_global.odb
step check-floorplan-fault make --no-print-directory check-floorplan-fault

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
