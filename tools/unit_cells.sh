#!/bin/sh
# Cells by unit against the flat synthesis

set -eu

if [ $# -lt 6 ]; then
  echo "usage: $0 LEVEL OUT_DIR FLAT_DIR SDC PLATFORM_DIR SOURCES..." >&2
  exit 2
fi
level=$1
out_dir=$2
flat_dir=$3
sdc=$4
platform_dir=$5
shift 5

# Check the flat run first, so that a missing one fails before synthesis
for file in "$flat_dir/counts.txt" "$flat_dir/synth.log"; do
  if [ ! -s "$file" ]; then
    echo "FAIL: $file is missing; synthesize $level first"
    exit 1
  fi
done

# Synthesize with the units' borders kept
mkdir -p "$out_dir"
echo "Synthesizing $level by unit into $out_dir"
if ! ${GATESYN:-gatesyn} tools/unit_cells.tcl "$level" "$out_dir" "$sdc" "$platform_dir" "$@" \
    > "$out_dir/units.log" 2>&1; then
  tail -n 30 "$out_dir/units.log"
  echo "FAIL: synthesis by unit of $level"
  exit 1
fi

# Compare the constraint warnings with the flat run's
# A name that the rewrite of the constraints broke shows as a warning that
# the flat run does not give, and the counts would then follow other timing.
sdc_lines() {
  sed -n 's/.*\[SDC-002\] [^ ]*\/\([^/: ]*\):\([0-9]*\):.*/\1:\2/p; s/.*\[SDC-002\] \([^/: ]*\):\([0-9]*\):.*/\1:\2/p' "$1" | sort -u
}
sdc_lines "$flat_dir/synth.log" > "$out_dir/sdc_flat.txt"
sdc_lines "$out_dir/units.log" > "$out_dir/sdc_units.txt"
extra=$(comm -13 "$out_dir/sdc_flat.txt" "$out_dir/sdc_units.txt")
if [ -n "$extra" ]; then
  echo "FAIL: constraints of $level that only the synthesis by unit misses:" $extra
  exit 1
fi

# Set the sum of the units beside the flat count
awk -v level="$level" '
  FILENAME == ARGV[1] && $1 == "cells" { flat_all = $2 }
  FILENAME == ARGV[2] && $1 == level && $2 == "(all)" { units = $3; macros = $6 }
  FILENAME == ARGV[2] && $1 == "all_cells" { units_all = $2 }
  END {
    if (flat_all == "" || units == "" || units_all == "") {
      print "FAIL: no cell count for " level
      exit 1
    }
    flat = flat_all - macros
    printf "%s: %d standard cells by unit, %d flat, %+d (%+.1f%%)\n", level, units, flat, units - flat, 100 * (units - flat) / flat
  }' "$flat_dir/counts.txt" "$out_dir/units.txt"
