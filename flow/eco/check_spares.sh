#!/usr/bin/env bash
# Spare cell count of a revision
# Usage: check_spares.sh SPARES.tsv MAX_GATES MAX_FLOPS
set -euo pipefail

file=$1
max_gates=$2
max_flops=$3

# Read the counts that the revision's stage wrote
if [ ! -f "$file" ]; then
  echo "spares: FAIL, no report $file"
  exit 1
fi
gates=$(awk -F'\t' '$1 == "spare_gates" {print $2}' "$file")
flops=$(awk -F'\t' '$1 == "spare_flops" {print $2}' "$file")
if [ -z "$gates" ] || [ -z "$flops" ]; then
  echo "spares: FAIL, $file gives no count"
  exit 1
fi

# Hold them to the limits
echo "spares: $gates spare gates of at most $max_gates, $flops spare flops of at most $max_flops ($file)"
if [ "$gates" -gt "$max_gates" ] || [ "$flops" -gt "$max_flops" ]; then
  echo "spares: FAIL"
  exit 1
fi
echo "spares: PASS"
