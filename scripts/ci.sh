#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh : continuous-integration steps and their tally
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
PENDING=signoff/pending
passed=0
failed=0
missed=0
failures=()

# A step whose key stands in signoff/pending is a listed miss: it is run and
# reported, and only an unlisted failure fails the run.
listed() {
    [ -f "$PENDING" ] && grep -qE "^$1[[:space:]]" "$PENDING"
}

step() {
    local key=$1
    shift
    local start=$(date +%s)
    echo "== $key: $*"
    if "$@" > "$LOG_DIR/$key.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $(( $(date +%s) - start )) s"
    elif listed "$key"; then
        missed=$((missed + 1))
        echo "   failed, listed in $PENDING; last lines of $LOG_DIR/$key.log:"
        tail -5 "$LOG_DIR/$key.log" | sed 's/^/   | /'
    else
        failed=$((failed + 1))
        failures+=("$key")
        echo "   FAILED in $(( $(date +%s) - start )) s; last lines of $LOG_DIR/$key.log:"
        tail -20 "$LOG_DIR/$key.log" | sed 's/^/   | /'
    fi
}

# Sign-off verdicts: PASS, OPEN and PARTIAL leave exit 0, FAIL and ERROR not.
signoff_step() {
    local out=$1
    shift
    signoff run signoff/link_trainer.toml "$@" --out "$out"
}

# ===========================================================================
# Function
# ===========================================================================

step model          python3 -m pytest -q tests/test_model.py
step unit_datapath  make -C tests/unit all
step unit_front_end make -C tests/unit -f front_end.mk
step unit_always_on make -C tests/unit -f always_on.mk
step unit_trainer   make -C tests/unit -f trainer.mk schedule trainer
step survivor_case  python3 tests/survivors/make_pivot_case.py --check
step gating_lane    python3 tests/gating_lane/prove_lane.py --out build/ci_gating_lane
step gating_always_on python3 tests/gating/prove_gating.py --out build/ci_gating
step gating_units   python3 tests/gating_units/prove_units.py --out build/ci_gating_units
step signoff_function signoff_step build/signoff_ci_function --only lock,design,bench,coverage,mutants,faults

# ===========================================================================
# Layout at full size, through detailed routing
# ===========================================================================

step synthesis        make synth
step layout           make ${CI_LAYOUT_TARGET:-finish}
step flow_drc         python3 scripts/check_flow.py --item drc
step flow_setup       python3 scripts/check_flow.py --item setup
step flow_hold        python3 scripts/check_flow.py --item hold
step flow_routed      python3 scripts/check_flow.py --item routed
step flow_selftest    python3 scripts/check_flow.py --selftest tests/cases/check_flow
step signoff_early    signoff_step build/signoff_ci_early --early build/flow/place.def
step equivalence      make equivalence
step check_masks      make check-masks

# ===========================================================================
# Floorplan, scan and domain checks of the project
# ===========================================================================

step check_floorplan          make check-floorplan
step check_floorplan_selftest make check-floorplan-selftest
step check_scan               make check-scan
step check_scan_selftest      make check-scan-selftest
step check_reset_x            make check-reset-x
step check_reset_x_selftest   make check-reset-x-selftest
step check_domains            make check-domains
step check_domains_selftest   make check-domains-selftest
step check_em_selftest        make check-em-selftest
step worst_paths_selftest     make check-worst-paths-selftest

# ===========================================================================
# Tally
# ===========================================================================

echo
echo "listed misses: $missed"
[ ${#failures[@]} -gt 0 ] && echo "unlisted failures: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
