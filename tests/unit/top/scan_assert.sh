#!/bin/sh
# Runs the top bench's workload from a random start with a scan shift of 300 and 1,000 cycles in mid-traffic and the
# reset that follows it (tests/unit/top/scan_assert_tb.sv): no assertion of the design may fire, and the run must
# reach the bench's end. Output in build/bench_reset/scan_assert (or $OUT/scan_assert); SEED and MODELS may be set.
set -u
out=${OUT:-build/bench_reset}/scan_assert
models=${MODELS:-build/signoff/fta_top/bench/models.sv}
seed=${SEED:-43}
[ -f "$models" ] || { echo "SCAN ASSERT FAIL: no cell and SRAM models at $models (make bench-top writes them)"; exit 1; }
mkdir -p "$out"

files=$(python3 -c "import json; d = json.load(open('designs/fta_top.json')); print(' '.join(d['files'] + d['bench']['files']))")
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --public-flat-rw -j 4 \
  --top-module scan_assert_tb -Mdir "$out/obj" -o scan_assert_tb "$models" $files tests/unit/top/scan_assert_tb.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "SCAN ASSERT FAIL: build"; exit 1; }

status=0
for cycles in 300 1000; do
  log=$out/shift_$cycles.log
  "$out/obj/scan_assert_tb" +verilator+rand+reset+2 +verilator+seed+$seed +test=workload +period_ns=8.51 \
    +scan_cycles=$cycles > "$log" 2>&1
  if grep -qE "Assertion failed|%Error" "$log"; then
    echo "shift of $cycles cycles: FAIL, $(grep -m1 -E 'Assertion failed|%Error' "$log")"
    status=1
  elif ! grep -q "^reset after shift released" "$log" || ! grep -qE "^BENCH (PASS|FAIL)" "$log"; then
    echo "shift of $cycles cycles: FAIL, the run did not reach the reset after the shift and the bench's end"
    status=1
  else
    echo "shift of $cycles cycles: no assertion fired, $(grep -m1 '^scan shift' "$log")"
  fi
done
[ $status -eq 0 ] && echo "SCAN ASSERT PASS" || echo "SCAN ASSERT FAIL"
exit $status
