#!/usr/bin/env bash
# Flow stage runner
# Usage: run_stage.sh STAMP OUTPUT 'INPUT FILES' 'SETTINGS' COMMAND...
# The command runs when the content of the inputs or the settings differs
# from the last good run, or when the output is missing.
set -euo pipefail

stamp=$1
output=$2
inputs=$3
settings=$4
shift 4
name=$(basename "$stamp" .hash)

# Hash the inputs
hash=$(
  for file in $inputs; do
    if [ ! -f "$file" ]; then
      echo "stage $name: missing input $file" >&2
      exit 1
    fi
    printf '%s\n' "$file"
    sha256sum < "$file"
  done
  printf '%s\n' "$settings"
)
hash=$(printf '%s' "$hash" | sha256sum | cut -d' ' -f1)

# Skip an unchanged stage
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] && [ -e "$output" ]; then
  echo "stage $name: inputs unchanged, kept $output"
  exit 0
fi

# Run the stage
echo "stage $name: running"
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$(date +%s)
"$@"
echo "$hash" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
