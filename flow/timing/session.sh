#!/usr/bin/env bash
# Timing session runner
# Usage: session.sh SCRIPT OUTPUT_DIR
# The session's settings come in the TIMING_* variables. Its full log stays
# in the output folder, and its own lines are shown.
set -uo pipefail

script=$1
out=$2
mkdir -p "$out"
rm -f "$out/figures.tsv"
export TIMING_OUT=$out

# Run the timer on the script
start=$(date +%s)
"$TIMING_TIMER" -threads "$TIMING_THREADS" -exit -no_splash "$script" > "$out/session.log" 2>&1
status=$?
grep '^timing:' "$out/session.log"

# Show the end of a session that stopped on an error
if [ ! -f "$out/figures.tsv" ]; then
  echo "timing: the session stopped before its figures; the end of $out/session.log:"
  tail -n 8 "$out/session.log"
  [ "$status" -eq 0 ] && status=1
fi
echo "timing: $TIMING_LEVEL $TIMING_MODE $TIMING_CORNER took $(( $(date +%s) - start )) s" | tee -a "$out/session.log"
exit "$status"
