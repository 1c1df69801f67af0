#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks: model, bench, placement, early sign-off
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
jobs="${NUM_CORES:-8}"

step() {
    local name="$1"
    shift
    echo "ci: ---- $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED in $((SECONDS - start)) s"
    fi
}

# Verdict of a sign-off run
# An open item on the pending list gives SIGNOFF OPEN, which exits 0; FAIL and
# ERROR exit non-zero.
signoff_step() {
    signoff run signoff/allerion_rdc.toml -j "$jobs" "$@"
}

step model       python3 model/test_model.py
step bench       signoff_step --only lock,design,bench --out build/signoff/ci-bench
step place       make place NUM_CORES="$jobs"
step early       signoff_step --early build/flow/results/asap7/allerion_rdc/base/3_place.odb --out build/signoff/ci-early
step place-check make place-check

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
