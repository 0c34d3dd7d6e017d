# Netlist cell that no library defines
set -euo pipefail

# Give one inverter a cell name of no library in a copy of the netlist
sed '0,/^ INVx2_ASAP7_75t_R /s// INVx2_ASAP7_75t_Q /' "$SLICE_NETLIST" > "$CASE_DIR/mke_slice.v"
grep -q 'INVx2_ASAP7_75t_Q' "$CASE_DIR/mke_slice.v"
echo "TIMING_SLICE_NETLIST=$CASE_DIR/mke_slice.v"
