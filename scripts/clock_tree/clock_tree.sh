#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# clock_tree.sh    clock tree check at the slow and fast corners
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${CLOCK_ODB:-build/flow/6_final.odb}
name=$(basename "$database" .odb)
work=build/clock_checks/$name
mkdir -p "$work"
command -v openroad >/dev/null || { echo "FAIL clock tree: openroad not found"; echo "clock tree: FAIL"; exit 1; }

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# Each corner is timed in a session of its own.
failed=()
for corner in ss_100C_1v60 ff_n40C_1v95; do
    case $corner in
        ss_*) spef=${CLOCK_SPEF_SS:-} ;;
        ff_*) spef=${CLOCK_SPEF_FF:-} ;;
    esac
    report=$work/$corner.rpt
    log=$work/$corner.log
    rm -f "$report"
    status=0
    CLOCK_ODB=$database CLOCK_CORNER=$corner CLOCK_SPEF=$spef CLOCK_REPORT=$report \
        timeout 1800 openroad -exit -no_init scripts/clock_tree/clock_tree.tcl > "$log" 2>&1 || status=$?
    if [ -f "$report" ]; then
        cat "$report"
    fi
    if ! grep -q "^corner $corner: " "$report" 2>/dev/null; then
        tail -n 5 "$log"
        echo "FAIL $corner read: the session ended with status $status and no result, log in $log"
        failed+=("$corner")
    elif [ "$status" -ne 0 ] || ! grep -q "^corner $corner: pass" "$report"; then
        failed+=("$corner")
    fi
    echo
done

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if [ ${#failed[@]} -gt 0 ]; then
    echo "clock tree: FAIL at ${failed[*]}"
    exit 1
fi
summary=$(for corner in ss_100C_1v60 ff_n40C_1v95; do
    awk -v corner="$corner" '$1 == "insertion" { insertion = $2 } $1 == "skew" { skew = $2 }
        END { printf "%s insertion %s ns skew %s ns; ", corner, insertion, skew }' "$work/$corner.rpt"
done)
echo "clock tree: pass, ${summary%; }"
