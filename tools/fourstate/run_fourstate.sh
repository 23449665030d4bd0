#!/bin/sh
# Four-state run of the reset bench in poppy
# Usage: run_fourstate.sh OUT_DIR SOURCE...

set -u
out=$1
shift
mkdir -p "$out"

# List the sources with full paths
: > "$out/files.f"
for source in "$@"; do
  if [ ! -f "$source" ]; then
    echo "FAIL: missing source $source"
    exit 1
  fi
  echo "$(cd "$(dirname "$source")" && pwd)/$(basename "$source")" >> "$out/files.f"
done

# Run with a time limit; poppy exits 1 on $error
echo "poppy sim: $(wc -l < "$out/files.f") files, top fourstate_tb"
cd "$out" || exit 1
timeout "${FOURSTATE_TIMEOUT:-1800}" poppy sim --timescale 1ps/1ps -f files.f --top fourstate_tb --seed "${FOURSTATE_SEED:-1}" > sim.log 2>&1
status=$?
cat sim.log
if [ $status -ne 0 ]; then
  echo "FAIL: poppy sim exited with $status"
  exit 1
fi
if ! grep -q '^PASS: every control output' sim.log; then
  echo "FAIL: no PASS line from the bench"
  exit 1
fi
echo "PASS: four-state reset run"
