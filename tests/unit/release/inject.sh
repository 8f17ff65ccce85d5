#!/bin/bash
# Shows that the unit benches fail on faulty RTL: each fault is applied to a scratch copy of rtl/ and must fail.
# Usage: tests/unit/release/inject.sh ; output in build/release/inject/.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/release/inject
rm -rf "$out"
mkdir -p "$out"

# name | bench | file | sed expression
faults=(
  "booth_one|multiply|gain_multiply.sv|s/assign one = triple\[1\] ^ triple\[0\];/assign one = triple[1] | triple[0];/"
  "round_half|multiply|shift_round_saturate.sv|s/(GAIN_FRACTION - 1)/(GAIN_FRACTION - 2)/"
  "saturate_sign|multiply|shift_round_saturate.sv|s/{quotient\[25\], {15{~quotient\[25\]}}}/{~quotient[25], {15{quotient[25]}}}/"
  "grant_ignores_release|bank|bank.sv|s/assign q_grant = ~rel_en \& sweep_done;/assign q_grant = sweep_done;/"
  "sweep_short|bank|bank.sv|s/7'(SWEEP_RECORDS - 1)/7'(SWEEP_RECORDS - 2)/"
  "write_through|bank|bank.sv|s/sram_ren <= rel_en \& ~rel_we;/sram_ren <= rel_en;/"
  "request_gate_no_sweep|bank|bank.sv|s/(rel_en | !sweep_done | queue_write | !rst_n)/(rel_en | queue_write | !rst_n)/"
  "tag_ignored|release|release.sv|s/assign tag_match = (record_tag == tag_q);/assign tag_match = 1'b1;/"
  "no_invalidate|release|release.sv|s/(phase_next <= 4'(WRITE_PHASE))/(phase_next < 4'(WRITE_PHASE))/"
  "busy_short|release|release.sv|s/ | product_valid\[1\] | iq_valid;/;/"
  "lanes_swapped|release|release.sv|s/GROUP_BITS - 18\*lane - 1 -: 9/GROUP_BITS - 18*lane - 10 -: 9/"
  "word_early|release|release.sv|s/(step_phase\[2\]\[1:0\] == 2'(word))/(step_phase[1][1:0] == 2'(word))/"
  "exponent_late|release|release.sv|s/.exponent (product_exponent\[1\])/.exponent (product_exponent[0])/"
  "sweep_ignored|release|release.sv|s/ \& ~busy \& sweep_done;/ \& ~busy;/"
  "drain_gate_no_busy|release|release.sv|s/(accept | busy | !rst_n)/(accept | !rst_n)/"
  "tag_ignored_four_state|xcheck|release.sv|s/assign tag_match = (record_tag == tag_q);/assign tag_match = 1'b1;/"
  "egress_not_cleared|xcheck|release.sv|s/iq_i <= product_valid\[1\] ? result_i : '0;/iq_i <= result_i;/"
)

status=0
for entry in "${faults[@]}"; do
  IFS='|' read -r name bench file expression <<< "$entry"
  copy=$out/$name
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  sed -i "$expression" "$copy/rtl/port/$file"
  if cmp -s "$root/rtl/port/$file" "$copy/rtl/port/$file"; then
    echo "INJECT $name: the fault did not apply"
    status=1
    continue
  fi
  if RTL_ROOT=$copy OUT_DIR=$copy/build "$root/tests/unit/release/run.sh" "$bench" > "$copy/run.log" 2>&1; then
    echo "INJECT $name: bench $bench passed, the fault was missed"
    status=1
  else
    # the bench's own verdict, or one of the units' assertions, which stops the run before the verdict
    echo "INJECT $name: bench $bench failed, as it must ($(grep -h -m1 -E 'BENCH FAIL|Assertion failed' "$copy/run.log" \
      $copy/build/*/run.log | sed -e 's/.*BENCH FAIL/BENCH FAIL/' -e 's/.*Assertion failed in /assertion /' | head -1))"
    grep -qE "BENCH FAIL|Assertion failed" "$copy/run.log" $copy/build/*/run.log \
      || { echo "INJECT $name: the bench stopped without a verdict"; status=1; }
  fi
done
exit $status
