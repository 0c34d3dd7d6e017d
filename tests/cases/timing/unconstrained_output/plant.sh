# Output without a delay
set -euo pipefail

# Drop the status output's budget from a copy of the constraints
sed '/stat_busy/d' "$SLICE_SDC" > "$CASE_DIR/mke_slice.sdc"
! grep -q stat_busy "$CASE_DIR/mke_slice.sdc"
echo "SLICE_SDC=$CASE_DIR/mke_slice.sdc"
