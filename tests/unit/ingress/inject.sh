#!/bin/bash
# Shows that the ingress unit bench fails on faulty RTL: each fault goes into a scratch copy of rtl/ and must fail.
# With fault names as arguments, only those run, and the trace bench's fault is left out.
# Output in build/ingress2/inject/ (or $OUT/inject).
set -u
out=${OUT:-build/ingress2}/inject
rm -rf "$out"
mkdir -p "$out"

# name|file|sed expression
faults=(
"word_zero_first|wq.sv|s/word <= {BANKS{2'd1}};/word <= {BANKS{2'd0}};/"
"pool_not_reset|wq.sv|s/      valid <= '0;//"
"overflow_silent|wq.sv|s/assign full = \&valid;/assign full = 1'b0;/"
"overflow_carrier1_lost|wq.sv|s/ev_overflow\[1\] <= rec_valid \& full \& ~arrival_dead \& rec_carrier;/ev_overflow[1] <= 1'b0;/"
"ahead_ignores_finish|wq.sv|s/push_ahead = same_bank - 3'(finishing\[rec_bank\]);/push_ahead = same_bank;/"
"grant_ignored|wq.sv|s/written\[bank\] = q_req\[bank\] \& q_grant\[bank\];/written[bank] = q_req[bank];/"
"payload_short_accepted|rx_parse.sv|s/payload_size >= 16'd9/payload_size >= 16'd8/"
"rma_hold_short|rx_parse.sv|s/localparam int HOLD_BEATS = 3;/localparam int HOLD_BEATS = 2;/"
"ahead_bit1_stuck|wq.sv|s/ahead\[place\] <= ahead\[place\] - 3'd1;/ahead[place] <= (ahead[place] - 3'd1) \& 3'b101;/"
"every_place_first|wq.sv|s/first\[place\] = valid\[place\] \& (ahead\[place\] == 3'd0);/first[place] = valid[place];/"
"strobe_seen_early|realign.sv|s/if (tg_strobe_q\[index\]) begin/if (!tg_strobe_q[index]) begin/"
"strobe_tag_bit6_lost|realign.sv|s/strobe_tag\[index\] <= tg_next_tag_q\[TAG_BITS\*index +: TAG_BITS\];/strobe_tag[index] <= tg_next_tag_q[TAG_BITS*index +: TAG_BITS] \& 16'hFFBF;/"
"section_drop_only_at_frame_start|realign.sv|s/assign dropped_now = dropped \& ~frame_start;/assign dropped_now = 1'b1 \& ~frame_start;/"
)

status=0
chosen=" $* "
ran=0
for entry in "${faults[@]}"; do
  name=${entry%%|*}
  if [ $# -gt 0 ] && [[ $chosen != *" $name "* ]]; then
    continue
  fi
  ran=$((ran + 1))
  rest=${entry#*|}
  file=${rest%%|*}
  expression=${rest#*|}
  copy=$out/$name
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  sed -i "$expression" "$copy/rtl/port/$file"
  if cmp -s "rtl/port/$file" "$copy/rtl/port/$file"; then
    echo "INJECT $name: the fault did not apply"
    status=1
    continue
  fi
  if RTL=$copy/rtl OUT=$copy bash tests/unit/ingress/run.sh > "$copy/run.log" 2>&1; then
    echo "INJECT $name: the bench passed, the fault was missed"
    status=1
  elif grep -q "INGRESS BENCH FAIL" "$copy/run.log"; then
    echo "INJECT $name: the bench failed, as it must: $(grep -m1 -E 'ERROR|%Error|BENCH FAIL' "$copy/run.log")"
  else
    echo "INJECT $name: the bench stopped without a verdict"
    status=1
  fi
done
if [ $# -gt 0 ] && [ $ran -ne $# ]; then
  echo "INJECT: $ran of the $# faults named were found"
  status=1
fi
# the trace bench must fail on a model whose queue is too small
if [ $# -eq 0 ]; then
  if DEPTH=3 OUT=$out/trace_depth3 sh tests/unit/ingress/trace.sh > "$out/trace_depth3.log" 2>&1; then
    echo "INJECT trace_depth3: the trace bench passed against a model of depth 3"
    status=1
  else
    echo "INJECT trace_depth3: the trace bench failed, as it must: $(grep -m1 -E '^ERROR' "$out/trace_depth3.log")"
  fi
fi
[ $status -eq 0 ] && echo "INJECT PASS: every fault failed its bench" || echo "INJECT FAIL"
exit $status
