#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks: model, bench, placement, early sign-off, scan shift
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0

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

# A sign-off run exits 0 on PASS, OPEN (every failure on the pending list) and
# PARTIAL; FAIL and ERROR exit non-zero.
step model       make model-check
step bench       make signoff-bench
step place       make place
step early       make signoff-early
step place-check make place-check
step scan-shift  make scan-shift

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
