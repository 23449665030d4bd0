#!/usr/bin/env bash
# Placed ulc_port against its RTL

set -euo pipefail

work_dir=$1
reference=$2
netlist=$3
stages=$4
threads=$5
wall_seconds=$6
shift 6
libraries=("$@")

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd -P)
eqcheck=${EQCHECK:-eqcheck}
python=${PYTHON:-python3}

# Resolve links, which the checker refuses in its paths
mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd -P)
reference=$(realpath "$reference")
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")

# Stage the inputs one folder below the working folder
echo "eqcheck-port: staging inputs in $work_dir/inputs"
rm -rf "$work_dir/inputs" "$work_dir/result"
mkdir -p "$work_dir/inputs" "$work_dir/result"
cp "$reference" "$work_dir/inputs/reference.v"
cp "$reference.boxes" "$work_dir/inputs/reference.v.boxes"
cp -r "$stages" "$work_dir/inputs/stages"

# Take the stitched scan outputs off the netlist, as off the reference
"$python" "$here/remove_ports.py" --top ulc_port --port scan_out \
  --out "$work_dir/inputs/netlist.v" "$netlist"

# Write the job
# Two clocks need control_rule off, so glitches on clocks and resets and
# the crossings between clk_core and clk_rx are not checked here.
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work_dir/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'ulc_port'
verilog_design2_top: 'ulc_port'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_rx']
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $wall_seconds
report_json: 'result/report.json'
log_file: 'result/eqcheck.log'
EOF

# Run the proof from the real working folder
echo "eqcheck-port: proving $netlist against $reference"
cd "$work_dir"
start=$(date +%s)
status=0
"$eqcheck" --config job.yaml > result/run.out 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
grep -h 'Verdict:' result/run.out | tail -n 1 || tail -n 20 result/run.out

# Record the run and pass on exit 0 alone
echo "netlist $netlist" > result/summary.txt
echo "exit $status" >> result/summary.txt
echo "seconds $elapsed" >> result/summary.txt
if [ "$status" -eq 0 ]; then
  echo "eqcheck-port: PASS in ${elapsed} s"
  exit 0
fi
echo "eqcheck-port: FAIL (exit $status) in ${elapsed} s, see $work_dir/result" >&2
exit "$status"
