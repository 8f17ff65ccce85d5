#!/bin/bash
# Runs the record queue's late-record bench (tests/unit/port/wq_late_tb.sv) on wq.sv, then on copies of wq.sv with
# one fault each, every one of which the bench must fail. Output in build/port/wq_late (or $OUT_DIR).
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT_DIR:-$root/build/port/wq_late}
cd "$root"
rm -rf "$out"
mkdir -p "$out"

# run NAME WQ: builds the bench on the given wq.sv and runs it; the status is the bench's verdict
run() {
  local dir=$out/$1
  mkdir -p "$dir"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module wq_late_tb \
    --timescale 1ns/1ps -Mdir "$dir/obj" -o wq_late_tb rtl/common/fta_pkg.sv rtl/common/clock_gate.sv \
    tests/unit/release/icg_cell_model.sv "$2" tests/unit/port/wq_late_tb.sv > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; echo "$1: FAIL, the bench did not build"; return 2; }
  timeout 300 "$dir/obj/wq_late_tb" > "$dir/run.log" 2>&1
  [ "$(grep -E '^BENCH (PASS|FAIL)' "$dir/run.log" | tail -1)" = "BENCH PASS" ] && ! grep -qE "%Error|Assertion failed" "$dir/run.log"
}

status=0
if run wq rtl/port/wq.sv; then
  echo "wq: $(grep '^FIGURE' "$out/wq/run.log" | sed 's/FIGURE //' | tr '\n' ',' | sed 's/,$//'): BENCH PASS"
else
  echo "wq: FAIL, $(grep -m1 -E '^ERROR|^BENCH|%Error' "$out/wq/run.log")"
  status=1
fi

# name|sed expression on wq.sv
faults=(
"no_kill|s/dead\[place\] <= dead\[place\] | kill\[place\];/dead[place] <= dead[place];/"
"no_arrival_kill|s/dead\[place\] <= arrival_dead;/dead[place] <= 1'b0;/"
"count_in_push_cycles|s/assign dropped = first \& dead \& {DEPTH{~rec_valid}};/assign dropped = first \& dead;/"
"no_cut_mark|s/torn_valid\[bank\] <= dead_head\[bank\] \& (word\[bank\] != 2'd1);/torn_valid[bank] <= 1'b0;/"
"word_not_restarted|s/          word\[bank\] <= 2'd1;/          word[bank] <= word[bank];/"
"pulses_back_to_back|s/late_next\[c\] = ~ev_late_record\[c\] \& /late_next[c] = /"
"late_at_free_pool|s/assign arrival_late = rec_late | (rec_valid \& full \& arrival_dead);/assign arrival_late = rec_late | (rec_valid \& 1'b1 \& arrival_dead);/"
)
for entry in "${faults[@]}"; do
  name=${entry%%|*}
  expression=${entry#*|}
  mkdir -p "$out/$name"
  sed "$expression" rtl/port/wq.sv > "$out/$name/wq.sv"
  if cmp -s rtl/port/wq.sv "$out/$name/wq.sv"; then
    echo "fault $name: FAIL, the fault was not planted"
    status=1
  elif run "$name" "$out/$name/wq.sv"; then
    echo "fault $name: FAIL, the bench passed it"
    status=1
  else
    echo "fault $name: the bench failed, as it must: $(grep -m1 -E '^ERROR|^BENCH FAIL|%Error' "$out/$name/run.log")"
  fi
done
[ $status -eq 0 ] && echo "WQ LATE PASS" || echo "WQ LATE FAIL"
exit $status
