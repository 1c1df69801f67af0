#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Verilator build and runs of the testbench
# ============================================================================
#
# Run as: tb/run_bench.sh [TEST ...]

set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

jobs="${JOBS:-4}"
build="${BUILD:-build/bench}"
plusargs="${PLUSARGS:-}"
period_ns=0.889

# ----------------------------------------------------------------------------
# Runs, as in the sign-off configuration
# ----------------------------------------------------------------------------

runs=(
  "+test=workload"
  "+test=delays"
  "+test=limits"
  "+test=histlate"
  "+test=regs"
  "+test=core_reset +verilator+rand+reset+2"
  "+test=reg_reset"
  "+test=both_resets +verilator+rand+reset+2"
  "+test=handshake"
  "+test=protocol"
  "+test=gain_adapt"
  "+test=test_mode"
)

if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    for run in "${runs[@]}"; do
      case "$run" in
        "+test=$name"|"+test=$name "*) selected+=("$run") ;;
      esac
    done
  done
  runs=("${selected[@]}")
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mkdir -p "$build"
verilator --binary --timing -j "$jobs" --top-module allerion_rdc_tb \
  -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$build/obj" -o allerion_rdc_tb \
  tb/rdc_reg_bus_if.sv tb/rdc_tb_case_pkg.sv tb/rdc_tb_axi_pkg.sv tb/allerion_rdc_tb.sv rtl/*.sv sim/*.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 40 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name="$(echo "$run" | sed 's/^+//; s/ +/,/g')"
  log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/allerion_rdc_tb" $run $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own closing lines start with "- "
  last="$(grep -v '^- ' "$log" | tail -n 1)"
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict="pass"
  else
    verdict="FAIL"
    failed=$((failed + 1))
  fi
  printf "%-44s %-5s %6.1f s  %s\n" "$name" "$verdict" "$seconds" "$log"
  grep "^FIGURE" "$log" | sed 's/^/    /'
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "%d runs, %d failed, %.1f s\n" "${#runs[@]}" "$failed" "$total"
[ $failed -eq 0 ]
