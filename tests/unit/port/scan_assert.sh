#!/bin/bash
# Runs the partition bench's workload with a scan shift in mid-traffic and the reset that follows it
# (tests/unit/port/scan_assert_tb.sv): shifts of 300, 700 and 1,000 cycles, from cycles where the record queue holds
# two records of different banks or none. No assertion may fire, and the run must reach the bench's end. Then three assertions' failing conditions are forced after that reset, and each must fire. RTL may name
# another tree's root, to run older RTL. Output in build/port/scan_assert (or $OUT_DIR).
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT_DIR:-$root/build/port/scan_assert}
tree=${RTL:-$root}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"
rm -rf "$out"
mkdir -p "$out"

files=$(cd "$tree" && python3 -c 'import json; print(" ".join(json.load(open("designs/fta_port.json"))["files"]))')
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module scan_assert_tb \
  --timescale 1ns/1ps --public-flat-rw -Mdir "$out/obj" -o scan_assert_tb -DFUNCTIONAL \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  tests/unit/release/icg_cell_model.sv $(for file in $files; do echo "$tree/$file"; done) tb/fta_port_tb.sv \
  tests/unit/port/scan_assert_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "SCAN ASSERT FAIL: build"; exit 1; }

status=0
for shift in 3096:300 3101:700 7300:1000 5000:700; do
  start=${shift%%:*}
  cycles=${shift#*:}
  log=$out/shift_${start}_$cycles.log
  timeout 300 "$out/obj/scan_assert_tb" +test=workload +scan_start=$start +scan_cycles=$cycles > "$log" 2>&1
  if grep -qE "Assertion failed|%Error" "$log"; then
    echo "shift of $cycles cycles from cycle $start: FAIL, $(grep -m1 -E 'Assertion failed|%Error' "$log")"
    status=1
  elif ! grep -q "^reset after shift released" "$log" || ! grep -q "^FIGURE cycles" "$log"; then
    echo "shift of $cycles cycles from cycle $start: FAIL, the run did not reach the reset after the shift and the end"
    status=1
  else
    echo "shift of $cycles cycles from cycle $start: no assertion fired, $(grep -m1 '^scan shift' "$log")"
  fi
done

for fault in one_head pulse_once egress_idle; do
  log=$out/$fault.log
  timeout 300 "$out/obj/scan_assert_tb" +test=workload +scan_start=3101 +scan_cycles=700 +fault=$fault > "$log" 2>&1
  released=$(grep -n "^reset after shift released" "$log" | head -1 | cut -d: -f1)
  at=$(grep -n "Assertion failed in .*\.$fault" "$log" | head -1 | cut -d: -f1)
  if [ -n "$released" ] && [ -n "$at" ] && [ "$at" -gt "$released" ]; then
    echo "$fault after the reset: fired, as it must: $(grep -m1 'Assertion failed' "$log")"
  else
    echo "$fault after the reset: FAIL, not caught: $(grep -m1 -E 'Assertion failed|^BENCH' "$log")"
    status=1
  fi
done
[ $status -eq 0 ] && echo "SCAN ASSERT PASS" || echo "SCAN ASSERT FAIL"
exit $status
