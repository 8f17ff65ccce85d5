#!/bin/bash
# Proves that a register of the top left out of reset changes no output of the top once the synchronised reset has
# held it for one clock edge. Each mutant is checked twice: on the drawn instance alone, with its reset taken off in
# the design's netlist, and on every instance of its module, moved by sed into a process without reset in a scratch
# copy of rtl/. Yosys checks one clock cycle of the design against the mutant (step_miter.py): with every other
# register equal, and the mutated ones equal or rst_clk_n at 0, the top's outputs, every register's next value and
# every macro and clock gate input must be equal. The same check with rst_clk_n at 1 must find a difference, and a
# control mutant must fail. Output in build/top_rtl/never_reset (or $OUT_DIR).
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT_DIR:-$root/build/top_rtl/never_reset}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/fta_top.json"))["files"]))')

# read TREE JSON: the top from TREE/rtl, flattened, with the macros and the gate cell as black boxes
read_top() {
  (cd "$1" && yosys -q -l "$2.log" -p "
    read_verilog -sv -lib -DFUNCTIONAL $kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v
    read_verilog -sv -lib $root/tests/unit/release/icg_cell_model.sv
    read_slang --top fta_top -D SYNTHESIS --ignore-assertions --ignore-timing --single-unit -Irtl/common $files
    proc
    flatten
    memory
    opt_clean
    write_json $2") > /dev/null 2>&1
}

# prove NAME EXPECTED GATE PAIRS [MITER OPTIONS]: the two proofs of one mutant; the status is 0 when both agree
prove() {
  local name=$1
  local expected=$2
  local gate=$3
  local registers=$4
  shift 4
  local dir=$out/$name
  local pairs=()
  local verdicts verdict running
  mkdir -p "$dir"
  for register in $registers; do
    pairs+=(--pair "$register")
  done
  if ! python3 tests/unit/top/step_miter.py "$out/gold.json" "$gate" "$dir" --top fta_top "${pairs[@]}" \
      --probe rst_clk_n --probe-active 0 "$@" > "$dir/miter.log" 2>&1; then
    echo "$name: FAIL, no miter: $(tail -1 "$dir/miter.log")"
    return 1
  fi
  yosys -q -l "$dir/proof.log" -p "
    read_json $dir/gold_cut.json
    read_json $dir/gate_cut.json
    read_verilog $dir/step_miter.v
    hierarchy -top step_miter
    flatten
    opt
    select -assert-none t:\$*ff* t:\$*latch* t:\$mem* t:RM_* t:sg13g2_*
    sat -prove ok 1
    sat -prove ok_running 1" > /dev/null 2>&1
  verdicts=$(grep "SAT proof finished" "$dir/proof.log" | sed -e 's/.*SUCCESS!/equivalent/' -e 's/.*FAIL!/differs/' |
             tr '\n' ' ')
  read -r verdict running <<< "$verdicts"
  if [ -z "$running" ]; then
    echo "$name: FAIL, the proof gave no verdict: $(grep -m1 -i error "$dir/proof.log")"
    return 1
  elif [ "$running" != differs ]; then
    echo "$name: FAIL, the mutated registers reach nothing with rst_clk_n at 1, so the proof shows nothing"
    return 1
  elif [ "$verdict" != "$expected" ]; then
    echo "$name: FAIL, $verdict with rst_clk_n at 0, expected $expected"
    return 1
  fi
  echo "$name: $verdict with rst_clk_n at 0 and differs with it at 1, as expected" \
    "($(grep -v 'reset taken off' "$dir/miter.log" | head -1 | sed 's/^step_miter: //'))"
}

read_top "$root" "$out/gold.json" || { echo "NEVER RESET FAIL: the design did not read"; exit 1; }

# name|expected|drawn register|its source line|file|registers of every instance|sed expressions, separated by ;;
mutants=(
"ev_accepted|equivalent|u_port3.ev_accepted|rtl/port/fta_port.sv:422|port/fta_port.sv|"\
"u_port0.ev_accepted u_port1.ev_accepted u_port2.ev_accepted u_port3.ev_accepted|"\
"/^      ev_accepted <= 2'b00;\$/d;;/^      ev_accepted <= check_accepted;\$/d;;"\
"s/^endmodule\$/  always_ff @(posedge clk) ev_accepted <= check_accepted;\n\nendmodule/"
"edge_ev_lost|equivalent|g_edge[1].u_edge.ev_lost|rtl/top/port_edge.sv:84|top/port_edge.sv|"\
"g_edge[0].u_edge.ev_lost g_edge[1].u_edge.ev_lost g_edge[2].u_edge.ev_lost g_edge[3].u_edge.ev_lost|"\
"/^      ev_lost <= '0;\$/d;;/^      ev_lost <= port_ev_lost;\$/d;;"\
"s/^endmodule\$/  always_ff @(posedge clk) ev_lost <= port_ev_lost;\n\nendmodule/"
"parse_ev_dropped|equivalent|u_cfg_agent.u_parse.ev_dropped|rtl/top/cfg_parse.sv:301|top/cfg_parse.sv|"\
"u_cfg_agent.u_parse.ev_dropped|"\
"/^      ev_dropped <= 1'b0;\$/d;;/^      ev_dropped <= s_first \& ~place_free;\$/d;;"\
"s/^endmodule\$/  always_ff @(posedge clk) ev_dropped <= s_first \& ~place_free;\n\nendmodule/"
"control_sync_stage1|differs|u_rst_sync.u_clk_sync.stage1|rtl/common/sync_2ff.sv:15|common/sync_2ff.sv|"\
"u_rst_sync.u_clk_sync.stage1 u_rst_sync.u_samp_sync.stage1|"\
"/^      stage1 <= '0;\$/d;;/^      stage1 <= d;\$/d;;"\
"s/^endmodule\$/  always_ff @(posedge clk) stage1 <= d;\n\nendmodule/"
)

# check ENTRY: both proofs of one mutant; the status is 0 when both give the expected verdict
check() {
  local name expected drawn line file registers expressions dir changed sed_args
  IFS='|' read -r name expected drawn line file registers expressions <<< "$1"

  # the drawn instance, from the design's own netlist
  prove "$name.drawn" "$expected" "$out/gold.json" "$drawn" --unreset "$drawn" || return 1
  if ! grep -qF "reset taken off $drawn ($line." "$out/$name.drawn/miter.log"; then
    echo "$name.drawn: FAIL, the register is not the one drawn at $line:" \
      "$(grep -m1 'reset taken off' "$out/$name.drawn/miter.log")"
    return 1
  fi

  # every instance, from RTL changed by sed
  dir=$out/$name.module
  mkdir -p "$dir/tree"
  cp -r rtl "$dir/tree/rtl"
  sed_args=()
  while [[ $expressions == *';;'* ]]; do
    sed_args+=(-e "${expressions%%;;*}")
    expressions=${expressions#*;;}
  done
  sed_args+=(-e "$expressions")
  sed -i "${sed_args[@]}" "$dir/tree/rtl/$file"
  # each mutant takes out two lines and adds a process and a blank line
  changed=$(diff "rtl/$file" "$dir/tree/rtl/$file" | grep -c '^[<>]')
  if [ "$changed" -ne 4 ]; then
    echo "$name.module: FAIL, the mutant did not apply ($changed lines changed)"
    return 1
  fi
  if ! read_top "$dir/tree" "$dir/gate.json"; then
    echo "$name.module: FAIL, the mutant did not read: $(grep -m1 -i error "$dir/gate.json.log")"
    return 1
  fi
  prove "$name.module" "$expected" "$dir/gate.json" "$registers"
}

# The four mutants run side by side, one process each
for index in "${!mutants[@]}"; do
  ( check "${mutants[$index]}" > "$out/result$index.txt" 2>&1; echo $? > "$out/status$index.txt" ) &
done
wait
status=0
for index in "${!mutants[@]}"; do
  cat "$out/result$index.txt"
  [ "$(cat "$out/status$index.txt")" = 0 ] || status=1
done
[ $status -eq 0 ] && echo "NEVER RESET PASS" || echo "NEVER RESET FAIL"
exit $status
