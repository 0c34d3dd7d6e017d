# Port register window of 1 ps
set -euo pipefail

sed 's/^set target(port_window_ps) .*/set target(port_window_ps) 1/' "$TARGETS" > "$CASE_DIR/targets.tcl"
grep -q 'port_window_ps) 1$' "$CASE_DIR/targets.tcl"
echo "TIMING_TARGETS=$CASE_DIR/targets.tcl"
