#!/bin/bash
# Runs the partition bench on its directed runs (model/gen_port_directed.py) at LANES 1 and 2, then at LANES 1 on
# the same runs written from deliberately wrong model rules (tests/unit/port/directed_faults.py), each of which
# must fail. Output in build/port/directed (or $OUT_DIR).
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT_DIR:-$root/build/port/directed}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs="keep_header shared_eaxc sweep_strobe late_spread disabled_carrier"
cd "$root"
rm -rf "$out"
mkdir -p "$out"
status=0

# CASE FILES
# The committed case files must be what the generator writes now
python3 model/gen_port_directed.py "$out/cases" > "$out/cases.log" 2>&1 || { cat "$out/cases.log"; exit 1; }
for lanes in 1 2; do
  for run in $runs; do
    if ! diff -r -q "$out/cases/lanes$lanes/$run" "tests/cases/port/lanes$lanes/$run" > /dev/null; then
      echo "cases lanes$lanes/$run: FAIL, the committed files differ from model/gen_port_directed.py's"
      status=1
    fi
  done
done

# Verilator's report follows the verdict, so the verdict is the last BENCH line
verdict() {
  grep -E "^BENCH (PASS|FAIL)" "$1" | tail -1
}

for lanes in 1 2; do
  dir=$out/lanes$lanes
  mkdir -p "$dir"
  # A copy of the package with LANES set, so the tree is never edited
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" rtl/common/fta_pkg.sv > "$dir/fta_pkg.sv"
  grep -q "LANES = $lanes;" "$dir/fta_pkg.sv" || { echo "LANES $lanes: FAIL, the package copy has no LANES"; exit 1; }
  files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/fta_port.json"))["files"] if not f.endswith("fta_pkg.sv")))')
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module fta_port_tb \
    --timescale 1ns/1ps -Mdir "$dir/obj" -o fta_port_tb -DFUNCTIONAL \
    "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    tests/unit/release/icg_cell_model.sv "$dir/fta_pkg.sv" $files tb/fta_port_tb.sv > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; echo "LANES $lanes: FAIL, the bench did not build"; exit 1; }
  for run in $runs; do
    log=$dir/$run.log
    timeout 300 "$dir/obj/fta_port_tb" +test=$run > "$log" 2>&1
    grep -E "^(CHECK|MISMATCH)" "$log" | head -12 | sed "s/^/LANES $lanes $run: /"
    if [ "$(verdict "$log")" = "BENCH PASS" ] && ! grep -qE "%Error|Assertion failed" "$log"; then
      echo "LANES $lanes $run: PASS"
    else
      echo "LANES $lanes $run: FAIL, $(verdict "$log")"
      status=1
    fi
  done
done

# WRONG RULES
# Each fault rewrites one of the runs from a wrong rule; the bench at LANES 1 must fail it
python3 tests/unit/port/directed_faults.py "$out/faults" > "$out/faults.log" 2>&1 || { cat "$out/faults.log"; exit 1; }
while read -r fault run; do
  log=$out/faults/$fault/run.log
  (cd "$out/faults/$fault" && timeout 300 "$out/lanes1/obj/fta_port_tb" +test=$run > "$log" 2>&1)
  if [ "$(verdict "$log")" = "BENCH PASS" ] || [ -z "$(verdict "$log")" ]; then
    echo "fault $fault ($run): FAIL, the bench did not fail on it: $(verdict "$log")"
    status=1
  else
    echo "fault $fault ($run): the bench failed, as it must: $(grep -m1 '^MISMATCH' "$log")"
  fi
done < "$out/faults.log"

[ $status -eq 0 ] && echo "DIRECTED RUNS PASS" || echo "DIRECTED RUNS FAIL"
exit $status
