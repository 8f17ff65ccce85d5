#!/bin/sh
# The gating report on faulty inputs: each must fail with its own message, and the untouched inputs must pass.
# Usage: gating_report_faults.sh REPORT OUT
# REPORT is the folder of a scripts/gating_report.sh run; the partition's inputs are taken from it.
set -u
[ $# -eq 2 ] || { echo "usage: gating_report_faults.sh REPORT OUT"; exit 2; }
inputs=$1/fta_port
out=$2
scripts=$(cd "$(dirname "$0")" && pwd)
for input in netlist.words.json netlist.flops.json workload.log; do
  [ -f "$inputs/$input" ] || { echo "GATING FAULTS FAIL: no $inputs/$input (run make gating-report first)"; exit 1; }
done
mkdir -p "$out"

report() {
  python3 "$scripts/gating_report.py" --level fta_port --bench-top fta_port_tb --words "$inputs/netlist.words.json" \
    --flops "$inputs/netlist.flops.json" --workload "$1" > "$out/$2.txt" 2>&1
}

failed=0
expect() {
  # name, workload log, message that the report must stop with
  if report "$2" "$1"; then
    echo "fault $1: the report passed"
    failed=1
  elif grep -q "GATING FAIL: .*$3" "$out/$1.txt"; then
    echo "fault $1: $(grep -m1 'GATING FAIL' "$out/$1.txt")"
  else
    echo "fault $1: failed otherwise: $(tail -1 "$out/$1.txt")"
    failed=1
  fi
}

# CONTROL
if report "$inputs/workload.log" control; then
  echo "control: the untouched inputs pass"
else
  echo "control: the untouched inputs fail: $(tail -1 "$out/control.txt")"
  failed=1
fi

# GATE WITHOUT ITS ENABLE
gate=$(grep -m1 '^GATING_PROBE .*\.u_gating_gate ' "$inputs/workload.log" | cut -d' ' -f2)
[ -n "$gate" ] || { echo "GATING FAULTS FAIL: no gate probe in $inputs/workload.log"; exit 1; }
grep -v -F "GATING_PROBE $gate " "$inputs/workload.log" > "$out/no_enable.log"
expect no_enable "$out/no_enable.log" "no enable measured for gate"

# TEST ENABLE HIGH IN THE WORKLOAD
awk -v gate="$gate" '$1 == "GATING_PROBE" && $2 == gate { $7 = 1 } { print }' "$inputs/workload.log" \
  > "$out/test_enable.log"
expect test_enable "$out/test_enable.log" "test enable high"

# FAILED AND MISSING WORKLOAD RUN
sed 's/^BENCH PASS$/BENCH FAIL: planted/' "$inputs/workload.log" > "$out/bench_fail.log"
expect bench_fail "$out/bench_fail.log" "did not end in BENCH PASS"
expect missing "$out/missing.log" "no workload run"

if [ $failed -eq 0 ]; then
  echo "GATING FAULTS PASS: 4 faulty inputs failed with their own message, the untouched inputs passed"
  exit 0
fi
echo "GATING FAULTS FAIL"
exit 1
