#!/bin/bash
# Runs the partition bench (workload) with each clock-gating assertion's failing condition forced once after the
# first reset: A_MEN without a granted access, a sweep that misses a word 0, a pulse held two cycles, a frame drop
# without its cause, iq_valid held after the last element, and an egress element outside a release. Each must stop
# the run with its own assertion after the reset; every bench run with nothing forced must pass with none.
# Output in build/port/assert_live (or $OUT_DIR).
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT_DIR:-$root/build/port/assert_live}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/fta_port.json"))["files"]))')
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module assert_live_tb \
  --timescale 1ns/1ps -Mdir "$out/obj" -o assert_live_tb -DFUNCTIONAL \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  tests/unit/release/icg_cell_model.sv $files tb/fta_port_tb.sv tests/unit/port/assert_live_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "ASSERT_LIVE FAIL: build"; exit 1; }

status=0
# Every run of the bench, with nothing forced, must pass with no assertion failing
for run in $(python3 -c 'import json; print(" ".join(a.replace("+test=", "") for a in json.load(open("designs/fta_port.json"))["bench"]["plusargs"]))'); do
  log=$out/none_$run.log
  timeout 300 "$out/obj/assert_live_tb" +test=$run +fault=none > "$log" 2>&1
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -qE "Assertion failed|%Error" "$log"; then
    echo "none, $run: silent, as it must be: BENCH PASS"
  else
    echo "none, $run: FAIL, the run with nothing forced did not pass cleanly: $(grep -m1 -E 'Assertion failed|%Error|^BENCH' "$log")"
    status=1
  fi
done

for fault in men_granted sweep_complete pulse_once frame_drop_follows valid_falls egress_idle; do
  log=$out/$fault.log
  timeout 300 "$out/obj/assert_live_tb" +test=workload +fault=$fault > "$log" 2>&1
  released=$(grep -n "^reset released" "$log" | head -1 | cut -d: -f1)
  at=$(grep -n "Assertion failed in .*\.$fault" "$log" | head -1 | cut -d: -f1)
  if [ -n "$released" ] && [ -n "$at" ] && [ "$at" -gt "$released" ] && ! grep -q "^BENCH PASS" "$log"; then
    echo "$fault: fired after reset, as it must: $(grep -m1 'Assertion failed' "$log")"
  else
    echo "$fault: FAIL, the forced fault was not caught by its assertion: $(grep -m1 -E 'Assertion failed|^BENCH' "$log")"
    status=1
  fi
done
[ $status -eq 0 ] && echo "ASSERT_LIVE PASS" || echo "ASSERT_LIVE FAIL"
exit $status
