#!/bin/bash
# Runs the partition bench's twelve runs on this tree's RTL and on a reference commit's RTL (default 698befb,
# release 1.1), printing every partition output and each bank's A_MEN, A_WEN and A_REN in every cycle, and
# compares the two prints line for line. A difference in any cycle fails. With +fault as the second argument it
# instead plants A_WEN held high between accesses (the bench still passes) in a copy of this tree's RTL and must see
# the comparison fail. Usage: compare_outputs.sh [COMMIT [+fault]]; output in build/port/compare (or $OUT_DIR).
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$root
reference=${1:-698befb}
fault=${2:-}
out=${OUT_DIR:-$root/build/port/compare}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"
rm -rf "$out"
mkdir -p "$out/reference"

# The reference commit's RTL and file list; the bench and its cases are this tree's, which the lock keeps equal
git archive "$reference" rtl designs/fta_port.json | tar -x -C "$out/reference" \
  || { echo "COMPARE FAIL: commit $reference cannot be read"; exit 1; }

if [ "$fault" = "+fault" ]; then
  rtl=$out/faulty
  mkdir -p "$rtl"
  cp -r rtl designs "$rtl/"
  sed -i "s/sram_wen <= rel_en ? rel_we : (sweep_write | queue_write);/sram_wen <= rel_en ? rel_we : 1'b1;/" \
    "$rtl/rtl/port/bank.sv"
  cmp -s rtl/port/bank.sv "$rtl/rtl/port/bank.sv" && { echo "COMPARE FAIL: the fault was not planted"; exit 1; }
fi

build() {
  local name=$1
  local tree=$2
  local files
  files=$(cd "$tree" && python3 -c 'import json; print(" ".join(json.load(open("designs/fta_port.json"))["files"]))')
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module outputs_tb --timescale 1ns/1ps \
    -Mdir "$out/$name" -o outputs_tb -DFUNCTIONAL "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" tests/unit/release/icg_cell_model.sv \
    $(for file in $files; do echo "$tree/$file"; done) tb/fta_port_tb.sv tests/unit/port/outputs_tb.sv \
    > "$out/$name.build.log" 2>&1 || { tail -20 "$out/$name.build.log"; echo "COMPARE FAIL: $name did not build"; exit 1; }
}

build head "$rtl"
build reference "$out/reference"

status=0
runs=0
differ=0
for run in $(python3 -c 'import json; print(" ".join(a.replace("+test=", "") for a in json.load(open("designs/fta_port.json"))["bench"]["plusargs"]))'); do
  for name in head reference; do
    timeout 300 "$out/$name/outputs_tb" +test=$run > "$out/$name.$run.log" 2>&1
    grep -E "^(OUT|SRAM) " "$out/$name.$run.log" > "$out/$name.$run.cycles"
  done
  runs=$((runs + 1))
  cycles=$(grep -c "^OUT " "$out/head.$run.cycles")
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/head.$run.log" | tail -1)
  if [ "$cycles" -gt 0 ] && cmp -s "$out/head.$run.cycles" "$out/reference.$run.cycles"; then
    echo "$run: $cycles cycles, every output and SRAM control pin equal to $reference's; $verdict"
  else
    echo "$run: FAIL, the prints differ from $reference's ($cycles cycles): $(diff "$out/head.$run.cycles" \
      "$out/reference.$run.cycles" | head -3 | tr '\n' ' ')"
    status=1
    differ=$((differ + 1))
  fi
done
if [ "$fault" = "+fault" ]; then
  # every run must differ, and the bench must still pass on the faulty copy
  if [ $differ -eq $runs ] && [ "$(grep -l '^BENCH PASS' "$out"/head.*.log | wc -l)" -eq $runs ]; then
    echo "COMPARE FAULT PASS: the held A_WEN was seen, while the bench passed"
    exit 0
  fi
  echo "COMPARE FAULT FAIL: the held A_WEN was not seen in every run, or the bench did not pass"
  exit 1
fi
[ $status -eq 0 ] && echo "COMPARE PASS" || echo "COMPARE FAIL"
exit $status
