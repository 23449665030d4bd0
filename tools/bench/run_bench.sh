#!/bin/sh
# One testbench run in poppy
# Usage: run_bench.sh OUT_DIR CASES_DIR TEST PERIOD_NS SOURCE...
# BENCH_PLUSARGS adds plusargs, and BENCH_PROBES=1 also asks for the probes' PROBE PASS

set -u
out=$1
cases=$2
test=$3
period=$4
shift 4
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
if [ ! -f "$cases/$test/script.hex" ]; then
  echo "FAIL: no case $test in $cases"
  exit 1
fi

# Compile and run with a time limit; poppy exits 1 on $error
echo "poppy sim: $(wc -l < "$out/files.f") files, top ulc_tb, +test=$test"
cd "$out" || exit 1
start=$(date +%s)
timeout "${BENCH_TIMEOUT:-900}" "${POPPY:-poppy}" sim --timescale 1ns/1ps -f files.f --top ulc_tb --seed 1 \
  --threads "${BENCH_THREADS:-2}" --build-threads "${BENCH_THREADS:-2}" \
  "+cases=$cases" "+test=$test" "+period_ns=$period" ${BENCH_PLUSARGS:-} > sim.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -v ': warning: ' sim.log
echo "poppy sim: exit $status after $seconds s"

# Only a clean exit with BENCH PASS and no BENCH FAIL passes
if [ $status -ne 0 ]; then
  echo "FAIL: $test, poppy sim exited with $status"
  exit 1
fi
if grep -q '^BENCH FAIL' sim.log || ! grep -q '^BENCH PASS' sim.log; then
  echo "FAIL: $test did not pass"
  exit 1
fi
if [ "${BENCH_PROBES:-0}" = 1 ]; then
  if grep -q '^PROBE FAIL' sim.log || ! grep -q '^PROBE PASS' sim.log; then
    echo "FAIL: $test, the probes did not pass"
    exit 1
  fi
fi
echo "PASS: $test in $seconds s"
