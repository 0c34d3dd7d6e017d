#!/usr/bin/env bash
# Sign-off of both levels and both revisions
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_logs
mkdir -p "$out"
rm -f "$out"/*.status
steps=()
pids=()
started=$(date +%s)

# Run one step with its log, and keep its exit status
step() {
  local name=$1
  shift
  echo "signoff: running $name ($(( $(date +%s) - started )) s)"
  local begin=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  echo "$status $(( $(date +%s) - begin ))" > "$out/$name.status"
  echo "signoff: $name ended with $status after $(( $(date +%s) - begin )) s"
  return "$status"
}

# Run a list of steps one after another in the background
# Each argument is a step name and its command, separated by '::'.
chain() {
  local entry
  for entry in "$@"; do
    steps+=("${entry%%::*}")
  done
  (
    for entry in "$@"; do
      # shellcheck disable=SC2086
      step "${entry%%::*}" ${entry#*::}
    done
  ) &
  pids+=($!)
}

# Run one step in the foreground
single() {
  local name=$1
  shift
  steps+=("$name")
  step "$name" "$@"
}

# Build the slice, and sign it off while the top is built: the top's level
# check reads the slice's run
single flow_slice make slice
chain "signoff_slice::signoff run signoff/mke_slice.toml --record"
slice_signoff=$!

# Build the top to GDS and the hand-off views of the base and both revisions
single flow_top make top
single handoff make handoff

# Run the project's own checks beside the sign-off command
chain "check_slice::make -k slice-check slice-check-routed" \
      "check_top::make -k top-check top-check-routed" \
      "equiv_slice::make slice-equiv" \
      "equiv_top::make top-equiv" \
      "scan_slice::make slice-scan-sim" \
      "scan_top::make top-scan-sim" \
      "reset::make reset-sim" \
      "flat_timing::make flat-timing" \
      "timing_targets::make timing-targets" \
      "selftest_layout::make checks-selftest" \
      "selftest_scan::make scan-sim-selftest" \
      "selftest_reset::make reset-sim-selftest" \
      "selftest_timing::make timing-selftest"
wait "$slice_signoff"

# Sign off the base top and then revision B's top, which holds the base
# slice; beside them revision A's slice, its checks and then revision A's
# top, which reads that slice's run. At most two top runs share the memory.
chain "signoff_top::signoff run signoff/mke_top.toml --record" \
      "signoff_top_rev_b::signoff run signoff/mke_top_rev_b.toml --record"
chain "signoff_slice_rev_a::signoff run signoff/mke_slice_rev_a.toml --record" \
      "equiv_rev_a::make rev-a-equiv" \
      "selftest_equiv_rev_a::make rev-a-equiv-selftest" \
      "equiv_rev_b::make rev-b-equiv" \
      "scan_rev_b::make rev-b-scan-sim" \
      "selftest_xor::make eco-xor-selftest" \
      "selftest_spares::make eco-spares-selftest" \
      "signoff_top_rev_a::signoff run signoff/mke_top_rev_a.toml --record"
wait "${pids[@]}"

# Collect every step in the order it was started
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  echo "signoff: -- $name"
  tail -n 6 "$out/$name.log" 2>/dev/null
  if [ ! -f "$out/$name.status" ]; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: FAIL $name (no exit status, log $out/$name.log)"
    continue
  fi
  read -r status seconds < "$out/$name.status"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "signoff: PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: FAIL $name (exit $status after $seconds s, log $out/$name.log)"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "signoff: failed: ${failures[*]}"
fi
echo "signoff: took $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
