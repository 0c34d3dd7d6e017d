# Parasitics file that does not exist
set -euo pipefail

echo "TIMING_SLICE_SPEF=$CASE_DIR/final.spef"
