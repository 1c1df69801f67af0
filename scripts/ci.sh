#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks run beside the flow to placement
# ============================================================================
set -u
cd "$(dirname "$0")/.."

results="${1:?usage: scripts/ci.sh RESULTS_DIR}"
placed_gp="$results/3_3_place_gp.odb"
placed="$results/3_place.odb"

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# The flow and the early run take 8 threads, the testbench 6 while the flow
# runs, and the model and the reset check one each. The flow's stage metrics
# are skipped because no check reads them and they take about three minutes
# a stage.
flow=(NUM_CORES=8 SKIP_REPORT_METRICS=1)
steps=(model reset-check bench synth floorplan global-place place scan-shift place-check grid-check early)

declare -A name_of start_of time_of result_of
passed=0
failed=0

# ----------------------------------------------------------------------------
# Step control
# ----------------------------------------------------------------------------

launch() {
    local name="$1"
    shift
    "$@" > "$logs/$name.log" 2>&1 < /dev/null &
    name_of[$!]="$name"
    start_of[$name]=$SECONDS
    echo "ci: $name started at $SECONDS s"
}

# The checks of a built database run beside other makes, so each is given
# its database as built (-o). Its make then leaves alone the stage input
# sums, which another make may be rewriting.
follow() {
    case "$1" in
        synth)
            launch floorplan make floorplan "${flow[@]}"
            ;;
        floorplan)
            launch global-place make global-place "${flow[@]}"
            ;;
        global-place)
            # Detailed placement runs without its supply check, which runs
            # on the placed database beside the early run. The chains are
            # stitched in global placement, so the scan shift reads that
            # database.
            launch place make place "${flow[@]}" POST_DETAIL_PLACE_TCL=
            launch scan-shift make scan-shift SCAN_DB="$placed_gp" -o "$placed_gp"
            ;;
        place)
            # The floorplan check needs legal placement for its keep-outs,
            # and the early run for its tap rule.
            launch place-check make place-check -o "$placed"
            launch grid-check make grid-check -o "$placed"
            launch early make signoff-early SIGNOFF_JOBS=8 -o "$placed"
            ;;
    esac
}

stop() {
    kill "${!name_of[@]}" 2>/dev/null
    exit 1
}
trap stop INT TERM

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# A sign-off run exits 0 on PASS, OPEN (every failure on the pending list)
# and PARTIAL, and non-zero on FAIL and ERROR.
launch model env OPENBLAS_NUM_THREADS=1 make model-check
launch reset-check make reset-check
launch bench make signoff-bench SIGNOFF_JOBS=6
launch synth make synth "${flow[@]}"

while [ ${#name_of[@]} -gt 0 ]; do
    wait -n -p done_pid
    status=$?
    name="${name_of[$done_pid]}"
    unset "name_of[$done_pid]"
    time_of[$name]=$((SECONDS - start_of[$name]))

    echo "ci: ---- $name"
    cat "$logs/$name.log"
    if [ "$status" -eq 0 ]; then
        result_of[$name]=passed
        passed=$((passed + 1))
        echo "ci: $name passed in ${time_of[$name]} s"
        follow "$name"
    else
        result_of[$name]=FAILED
        failed=$((failed + 1))
        echo "ci: $name FAILED in ${time_of[$name]} s (exit $status)"
    fi
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

echo "ci: ---- summary"
printf 'ci: %-14s %8s %8s  %s\n' step start wall result
for name in "${steps[@]}"; do
    if [ -z "${result_of[$name]:-}" ]; then
        failed=$((failed + 1))
        printf 'ci: %-14s %8s %8s  %s\n' "$name" - - "not run"
    else
        printf 'ci: %-14s %8s %8s  %s\n' "$name" "${start_of[$name]} s" "${time_of[$name]} s" "${result_of[$name]}"
    fi
done
echo "ci: total wall time $SECONDS s"

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
