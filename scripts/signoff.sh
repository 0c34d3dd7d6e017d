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

# Build the slice, then make revision A's slice and sign off both slices
# while the top is built: the top's level check reads the slice's run, and
# revision A's top reads revision A's slice run. Revision A's slice comes
# first, so that it is made before the hand-off asks for it.
single flow_slice make slice
chain "rev_a_slice::make rev-a-synth rev-a-slice rev-a-views rev-a-xor" \
      "signoff_slice::signoff run signoff/mke_slice.toml --record" \
      "signoff_slice_rev_a::signoff run signoff/mke_slice_rev_a.toml --record"
slice_chain=$!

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
      "selftest_timing::make timing-selftest" \
      "equiv_rev_a::make rev-a-equiv" \
      "selftest_equiv_rev_a::make rev-a-equiv-selftest" \
      "equiv_rev_b::make rev-b-equiv" \
      "selftest_equiv_rev_b::make rev-b-equiv-selftest" \
      "scan_rev_b::make rev-b-scan-sim" \
      "selftest_xor::make eco-xor-selftest" \
      "selftest_spares::make eco-spares-selftest"
wait "$slice_chain"

# Sign off the three tops one after another, since a top run takes about
# 28 GB at its peak: the base, revision B's top on the base slice, and
# revision A's top on revision A's slice
chain "signoff_top::signoff run signoff/mke_top.toml --record" \
      "signoff_top_rev_b::signoff run signoff/mke_top_rev_b.toml --record" \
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
