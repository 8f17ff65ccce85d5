#!/bin/sh
# Forces the failing condition of each assertion, 1 us into a run of the top bench from a random start: wq's one_head
# and realign's decode_apart in the partition; at the top, a strobe and an agent event held for two cycles, a
# partition event the partition did not send, an RMA valid that port 0 did not send, a waiting response beat
# that changes, a grid conversion whose load delay has run out and a load taking effect with a sample step. Each assertion must stop the run after the reset has been released.
# Output in build/bench_reset/assert_live (or $OUT/assert_live); SEED and MODELS may be set.
set -u
out=${OUT:-build/bench_reset}/assert_live
models=${MODELS:-build/signoff/fta_top/bench/models.sv}
seed=${SEED:-43}
[ -f "$models" ] || { echo "ASSERT_LIVE FAIL: no cell and SRAM models at $models (make bench-top writes them)"; exit 1; }
mkdir -p "$out"

files=$(python3 -c "import json; d = json.load(open('designs/fta_top.json')); print(' '.join(d['files'] + d['bench']['files']))")
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 \
  --top-module assert_live_tb -Mdir "$out/obj" -o assert_live_tb "$models" $files tests/unit/top/assert_live_tb.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "ASSERT_LIVE FAIL: build"; exit 1; }

status=0
for fault in one_head decode_apart strobe_single served_single events_follow rma_valid_follows tx_hold \
             convert_in_delay apply_alone; do
  log=$out/$fault.log
  "$out/obj/assert_live_tb" +verilator+rand+reset+2 +verilator+seed+$seed +test=rma +period_ns=8.51 +fault=$fault \
    > "$log" 2>&1
  released=$(grep -n "^reset released" "$log" | head -1 | cut -d: -f1)
  at=$(grep -n "Assertion failed in .*\.$fault" "$log" | head -1 | cut -d: -f1)
  if [ -n "$released" ] && [ -n "$at" ] && [ "$at" -gt "$released" ] && ! grep -q "^BENCH PASS" "$log"; then
    echo "$fault: fired after reset, as it must: $(grep -m1 'Assertion failed' "$log")"
  else
    echo "$fault: FAIL, the forced fault was not caught after reset: $(grep -m1 -E 'Assertion failed|^BENCH' "$log")"
    status=1
  fi
done
[ $status -eq 0 ] && echo "ASSERT_LIVE PASS" || echo "ASSERT_LIVE FAIL"
exit $status
