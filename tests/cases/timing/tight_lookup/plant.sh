# Lookup latency target of four cycles
set -euo pipefail

sed 's/^set target(lookup_cycles) .*/set target(lookup_cycles) 4/' "$TARGETS" > "$CASE_DIR/targets.tcl"
grep -q 'lookup_cycles) 4$' "$CASE_DIR/targets.tcl"
echo "TIMING_TARGETS=$CASE_DIR/targets.tcl"
