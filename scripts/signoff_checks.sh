#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff_checks.sh : the project's own checks after the sign-off command
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/checks/logs
mkdir -p "$LOG_DIR"
PENDING=signoff/pending
passed=0
failed=0
missed=0
failures=()

# A check whose target stands in signoff/pending is a listed miss.
listed() {
    [ -f "$PENDING" ] && grep -qE "^$1[[:space:]]" "$PENDING"
}

for target in \
    check-floorplan check-floorplan-selftest \
    check-scan check-scan-selftest \
    check-reset-x check-reset-x-selftest \
    check-isolation check-isolation-selftest \
    check-domains check-domains-selftest \
    check-clocks check-clocks-selftest \
    check-topmetal2 check-topmetal2-selftest \
    check-ir-allbusy check-ir-allbusy-selftest \
    check-aon-power check-aon-power-selftest \
    check-views check-views-selftest \
    check-masks check-masks-selftest \
    check-worst-paths-selftest \
    equivalence
do
    start=$(date +%s)
    echo "== $target"
    if make --no-print-directory "$target" > "$LOG_DIR/$target.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $(( $(date +%s) - start )) s"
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

echo
echo "listed misses: $missed"
[ ${#failures[@]} -gt 0 ] && echo "unlisted failures: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
