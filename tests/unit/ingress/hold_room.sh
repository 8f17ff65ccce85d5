#!/bin/sh
# Runs rx_parse's hold_room assertion bench in its three modes: silent before the first reset and on clean
# beats, stopping the run on an overrun after reset. Output in build/ingress2/hold_room (or $OUT/hold_room).
set -u
out=${OUT:-build/ingress2}/hold_room
rtl=${RTL:-rtl}
mkdir -p "$out"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module hold_room_tb \
  -Mdir "$out/obj" -o hold_room_tb \
  "$rtl/common/fta_pkg.sv" "$rtl/common/clock_gate.sv" tests/unit/release/icg_cell_model.sv "$rtl/port/rx_parse.sv" \
  tests/unit/ingress/hold_room_tb.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "HOLD_ROOM FAIL: build"; exit 1; }

status=0
for mode in before clean after; do
  log=$out/$mode.log
  "$out/obj/hold_room_tb" +mode=$mode > "$log" 2>&1
  fired=$(grep -c "Assertion failed in hold_room_tb.dut.hold_room" "$log")
  passed=$(grep -c "^BENCH PASS" "$log")
  if [ $mode = after ]; then
    # the assertion must stop the run after the reset and before the bench's end
    released=$(grep -n "^reset released" "$log" | head -1 | cut -d: -f1)
    at=$(grep -n "Assertion failed in hold_room_tb.dut.hold_room" "$log" | head -1 | cut -d: -f1)
    if [ "$fired" -ge 1 ] && [ "$passed" -eq 0 ] && [ -n "$released" ] && [ "$at" -gt "$released" ]; then
      echo "hold_room $mode: fired after reset, as it must: $(grep -m1 'Assertion failed' "$log")"
    else
      echo "hold_room $mode: FAIL, the overrun after reset was not caught (assertion lines $fired, pass lines $passed)"
      status=1
    fi
  else
    if [ "$fired" -eq 0 ] && [ "$passed" -eq 1 ]; then
      echo "hold_room $mode: silent, as it must be: $(grep -m1 '^BENCH PASS' "$log")"
    else
      echo "hold_room $mode: FAIL, assertion lines $fired, pass lines $passed: $(grep -m1 -E 'Assertion failed|BENCH' "$log")"
      status=1
    fi
  fi
done
[ $status -eq 0 ] && echo "HOLD_ROOM PASS" || echo "HOLD_ROOM FAIL"
exit $status
