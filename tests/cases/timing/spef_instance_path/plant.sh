# Misnamed instance path in one copy's parasitics
set -euo pipefail

# Rename the aligner's instances in a copy of the slice's parasitics
sed 's/^\(\*[0-9]* \)u_aligner\\\./\1u_align\\./' "$SLICE_SPEF" > "$CASE_DIR/slice.spef"
grep -q '^\*[0-9]* u_align\\\.' "$CASE_DIR/slice.spef"

# Read the copy for the third slice alone
spefs=
for copy in $COPIES; do
  if [ "$copy" = "g_slice[2].u_slice" ]; then
    spefs="$spefs $copy=$CASE_DIR/slice.spef"
  else
    spefs="$spefs $copy=$SLICE_SPEF"
  fi
done
echo "TIMING_COPY_SPEFS=${spefs# }"
