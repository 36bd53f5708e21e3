#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff_checks.sh : the project's own checks after the sign-off command
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/checks/logs
mkdir -p "$LOG_DIR"
PENDING=signoff/pending

# Check groups
# The groups share no build output, so they run side by side. Within a
# group the checks run in order, since a check and its self-test share
# their extraction, trace or views.
CHECK_GROUPS=(
    "check-floorplan check-floorplan-selftest check-scan check-scan-selftest check-reset-x check-reset-x-selftest check-isolation check-isolation-selftest check-aon-power check-aon-power-selftest check-em check-em-selftest"
    "check-domains check-domains-selftest check-topmetal2 check-topmetal2-selftest check-ir-allbusy check-ir-allbusy-selftest check-worst-paths-selftest"
    "check-clocks check-clocks-selftest check-views check-views-selftest"
    "check-masks check-masks-selftest equivalence"
)

# A check that reads the results of a check in another group waits for it,
# and fails without running if that check failed.
declare -A AFTER=(
    [check-em]="check-ir-allbusy"
)

# A check whose target stands in signoff/pending is a listed miss.
listed() {
    [ -f "$PENDING" ] && grep -qE "^$1[[:space:]]" "$PENDING"
}

run_group() {
    local target start status
    for target in $1; do
        for other in ${AFTER[$target]:-}; do
            while [ ! -f "$LOG_DIR/$other.status" ]; do
                sleep 10
            done
        done
        start=$(date +%s)
        status=0
        for other in ${AFTER[$target]:-}; do
            read -r other_status _ < "$LOG_DIR/$other.status"
            if [ "$other_status" -ne 0 ]; then
                echo "$other failed, so $target has no results to read" > "$LOG_DIR/$target.log"
                status=1
            fi
        done
        if [ "$status" -eq 0 ]; then
            make --no-print-directory "$target" > "$LOG_DIR/$target.log" 2>&1
            status=$?
        fi
        echo "$status $(( $(date +%s) - start ))" > "$LOG_DIR/$target.status"
        echo "   $target: exit $status after $(( $(date +%s) - start )) s"
    done
}

rm -f "$LOG_DIR"/*.status
pids=()
for group in "${CHECK_GROUPS[@]}"; do
    run_group "$group" &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# Results in a fixed order
passed=0
failed=0
missed=0
failures=()
echo
for group in "${CHECK_GROUPS[@]}"; do
    for target in $group; do
        echo "== $target"
        if [ ! -f "$LOG_DIR/$target.status" ]; then
            failed=$((failed + 1))
            failures+=("$target")
            echo "   FAILED: no result"
            continue
        fi
        read -r status seconds < "$LOG_DIR/$target.status"
        if [ "$status" -eq 0 ]; then
            passed=$((passed + 1))
            echo "   passed in $seconds s"
        elif listed "$target"; then
            missed=$((missed + 1))
            echo "   failed, listed in $PENDING:"
            tail -5 "$LOG_DIR/$target.log" | sed 's/^/   | /'
        else
            failed=$((failed + 1))
            failures+=("$target")
            echo "   FAILED:"
            tail -20 "$LOG_DIR/$target.log" | sed 's/^/   | /'
        fi
    done
done

echo
echo "listed misses: $missed"
[ ${#failures[@]} -gt 0 ] && echo "unlisted failures: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
