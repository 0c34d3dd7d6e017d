#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Record one step's outcome
record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name (exit $status, log $out/$name.log)"
  fi
}

# Run one step with its log
step() {
  local name=$1
  shift
  echo "ci: running $name"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  tail -n 12 "$out/$name.log"
  record "$name" "$status"
}

# Start a level's function checks beside the flow
start_function() {
  local level=$1
  echo "ci: starting $level function checks"
  signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants \
    --out "$out/$level.function" > "$out/$level.function.log" 2>&1 &
  eval "function_$level=\$!"
}

# The top's configuration reads the supply bumps, which follow from the
# slice's abstract, so its checks start once the slice is built.
start_function mke_slice
step flow_slice make slice
step bumps make top-bumps
start_function mke_top

# Build the top to GDS, with its hand-off views
step flow_top make top
step handoff make handoff

# Hold the levels to the floorplan, scan and routing targets
step check_slice make -k slice-check slice-check-routed
step check_top make -k top-check top-check-routed

# Prove the routed netlists equal to the RTL
step equiv_slice make slice-equiv
step equiv_top make top-equiv

# Shift every scan chain and run the reset simulation
step scan_slice make slice-scan-sim
step scan_top make top-scan-sim
step reset make reset-sim

# Time the top flat and hold both levels to the clock and latency targets
step flat_timing make flat-timing
step timing_targets make timing-targets

# See the own checks fail on planted faults
step selftest_layout make checks-selftest
step selftest_scan make scan-sim-selftest
step selftest_reset make reset-sim-selftest
step selftest_timing make timing-selftest

# Run the early sign-off checks on the placed levels
step early_slice signoff run signoff/mke_slice.toml --early build/mke_slice/placed.def --out "$out/mke_slice.early"
step early_top signoff run signoff/mke_top.toml --early build/mke_top/placed.def --out "$out/mke_top.early"

# Collect the function checks
for level in mke_top mke_slice; do
  eval "pid=\$function_$level"
  wait "$pid"
  status=$?
  tail -n 12 "$out/$level.function.log"
  record "function_$level" "$status"
done

# Close with the count
if [ "$failed" -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
