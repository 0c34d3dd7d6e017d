#!/usr/bin/env bash
# Sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_logs
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step with its log
step() {
  local name=$1
  shift
  echo "signoff: running $name"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  tail -n 6 "$out/$name.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "signoff: PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: FAIL $name (exit $status, log $out/$name.log)"
  fi
}

# Build both levels to GDS and the hand-off views
step flow_slice make slice
step flow_top make top
step handoff make handoff

# Run the sign-off command on each level, the slice first
step signoff_slice signoff run signoff/mke_slice.toml --record
step signoff_top signoff run signoff/mke_top.toml --record

# Build the metal-only revisions on the routed levels and sign off each at
# the levels it changes, revision A's slice before the top that holds it
step eco make eco
step signoff_slice_rev_a signoff run signoff/mke_slice_rev_a.toml --record
step signoff_top_rev_a signoff run signoff/mke_top_rev_a.toml --record
step signoff_top_rev_b signoff run signoff/mke_top_rev_b.toml --record

# Run the project's own checks of the routed levels
step check_slice make -k slice-check slice-check-routed
step check_top make -k top-check top-check-routed
step equiv_slice make slice-equiv
step equiv_top make top-equiv
step scan_slice make slice-scan-sim
step scan_top make top-scan-sim
step reset make reset-sim
step flat_timing make flat-timing
step timing_targets make timing-targets
step equiv_rev_a make rev-a-equiv
step equiv_rev_b make rev-b-equiv
step scan_rev_b make rev-b-scan-sim

# See the own checks fail on planted faults
step selftest_layout make checks-selftest
step selftest_scan make scan-sim-selftest
step selftest_reset make reset-sim-selftest
step selftest_timing make timing-selftest
step selftest_xor make eco-xor-selftest
step selftest_spares make eco-spares-selftest

if [ "$failed" -gt 0 ]; then
  echo "signoff: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
