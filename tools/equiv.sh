#!/usr/bin/env bash
# eqcheck job of one level
# Usage: equiv.sh FOLDER TOP 'CLOCKS' 'LIBERTY FILES'
# FOLDER holds in/ref.v (from gatesyn ref), in/TOP.v (the placed netlist) and,
# as hints, in/stages (from synthesis with -stages).
set -euo pipefail

folder=$1
top=$2
clocks=$3
libraries=$4
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-600}
eqcheck=${EQCHECK:-eqcheck}

# eqcheck refuses paths through a symbolic link, so work in the real folder
cd "$(realpath -m "$folder")"

# Quote a list for the job file
quoted() {
  local first=1
  printf '['
  for word in $1; do
    [ $first -eq 1 ] || printf ', '
    printf "'%s'" "$word"
    first=0
  done
  printf ']'
}

# Report what the reference leaves open
# An x of the RTL (a case arm that cannot be reached, say) is held to every
# value it could take, the strict reading, so the netlist must agree for all.
open_points=$(grep -Ec '^(x|undriven|full_case|parallel_case) ' in/ref.findings || true)
if [ "$open_points" -gt 0 ]; then
  echo "equiv: the reference leaves $open_points values open (in/ref.findings), and the netlist must agree for every value they take"
fi

# Declare the black boxes in the synthesis stages
# Synthesis keeps each box as an instance of its timing view, and eqcheck
# leaves the whole ladder out when a stage instantiates a module that it
# cannot find, so each stage gets the reference's box declarations.
if [ -f in/stages/ladder.txt ] && grep -q '^module ' in/ref.v.boxes; then
  box_bytes=$(wc -c < in/ref.v.boxes)
  for stage in $(awk '$1 == "stage" {print $3}' in/stages/ladder.txt); do
    case $stage in
      *.gz)
        zcat "in/stages/$stage" | tail -c "$box_bytes" | cmp -s - in/ref.v.boxes \
          || gzip -c in/ref.v.boxes >> "in/stages/$stage"
        ;;
      *)
        tail -c "$box_bytes" "in/stages/$stage" | cmp -s - in/ref.v.boxes \
          || cat in/ref.v.boxes >> "in/stages/$stage"
        ;;
    esac
  done
  echo "equiv: declared the black boxes of in/ref.v.boxes in the synthesis stages"
fi

# Write the job
clock_count=$(wc -w <<< "$clocks")
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/$top.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted "$libraries")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted "$clocks")"
  if [ "$clock_count" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  echo "budget_wall_s: $wall"
  echo "threads: $threads"
  if [ -d in/stages ]; then
    echo "hints: ['in/stages']"
  fi
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml
echo "equiv: $top, clocks $clocks, budget $wall s, $threads threads"

# Run the proof
# Only exit 0 passes: 1 is a difference, 2 no answer within the budget,
# 3 to 5 a refused input or a failed run.
start=$(date +%s)
status=0
"$eqcheck" --config job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'Verdict|diagnosis' eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /equiv: /' | head -12

# Say when the hints went unused
# A proof can still pass without them, but it searches unguided and slowly.
if [ -d in/stages ] && grep -q 'ladder left out' eqcheck.out; then
  echo "equiv: note: the synthesis stages were left out of the search, see eqcheck.out"
fi
echo "equiv: $top exit $status after $seconds s"
exit $status
