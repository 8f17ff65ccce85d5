#!/bin/bash
# Runs the partition on the late-record runs of tests/unit/port/late_records.py at LANES 1 and 2 and judges each
# print: every record released whole or counted late, no torn slot, and no late count missing. Then a copy of the
# RTL in which a strobe kills no queued record must fail the held and rewritten runs. RTL may name another tree's
# root (its rtl/ and designs/), to run older RTL on the same runs. Output in build/port/late_records (or $OUT_DIR).
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT_DIR:-$root/build/port/late_records}
tree=${RTL:-$root}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs="held rewritten spread next_half"
cd "$root"
rm -rf "$out"
mkdir -p "$out"
status=0

# The committed case files must be what the generator writes now
python3 tests/unit/port/late_records.py cases "$out/cases" || { echo "LATE RECORDS FAIL: generator"; exit 1; }
if ! diff -r -q "$out/cases" tests/cases/port/late > /dev/null; then
  echo "cases: FAIL, the committed files differ from tests/unit/port/late_records.py's"
  status=1
fi

# build DIR TREE LANES: the bench on TREE's RTL with LANES set in a copy of its package
build() {
  local dir=$1
  local source=$2
  local lanes=$3
  local files
  files=$(cd "$source" && python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/fta_port.json"))["files"] if not f.endswith("fta_pkg.sv")))')
  mkdir -p "$dir"
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$source/rtl/common/fta_pkg.sv" > "$dir/fta_pkg.sv"
  grep -q "LANES = $lanes;" "$dir/fta_pkg.sv" || { echo "LANES $lanes: FAIL, the package copy has no LANES"; return 1; }
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module late_records_tb \
    --timescale 1ns/1ps -Mdir "$dir/obj" -o late_records_tb -DFUNCTIONAL \
    "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    tests/unit/release/icg_cell_model.sv "$dir/fta_pkg.sv" $(for file in $files; do echo "$source/$file"; done) \
    tests/unit/port/late_records_tb.sv > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; echo "LANES $lanes: FAIL, the bench did not build"; return 1; }
}

# judge DIR RUN LANES: runs the bench and judges its print; the judge's verdict is the status
judge() {
  local log=$1/$2.log
  timeout 300 "$1/obj/late_records_tb" +case="$out/cases/$2" > "$log" 2>&1
  if grep -qE "%Error|Assertion failed|BENCH FAIL" "$log" || ! grep -q "^END " "$log"; then
    echo "LANES $3 $2: FAIL, $(grep -m1 -E '%Error|Assertion failed|BENCH FAIL' "$log")"
    return 1
  fi
  python3 tests/unit/port/late_records.py check "$2" "$3" "$log"
}

for lanes in 1 2; do
  build "$out/lanes$lanes" "$tree" "$lanes" || exit 1
  for run in $runs; do
    judge "$out/lanes$lanes" "$run" "$lanes" || status=1
  done
done

# FAULT
# wq never marks a record dead, as before the mend: the judge must fail the held and rewritten runs
fault=$out/fault
mkdir -p "$fault/tree"
cp -r "$tree/rtl" "$tree/designs" "$fault/tree/"
sed -i "s/dead\[place\] <= dead\[place\] | kill\[place\];/dead[place] <= dead[place];/" "$fault/tree/rtl/port/wq.sv"
if cmp -s "$tree/rtl/port/wq.sv" "$fault/tree/rtl/port/wq.sv"; then
  echo "fault: FAIL, the fault was not planted"
  status=1
else
  build "$fault" "$fault/tree" 1 || exit 1
  for run in held rewritten; do
    if judge "$fault" "$run" 1 > "$fault/$run.judge"; then
      echo "fault, $run: FAIL, the judge passed RTL in which a strobe kills no queued record"
      status=1
    else
      echo "fault, $run: the judge failed it, as it must: $(grep -m1 '^MISMATCH' "$fault/$run.judge")"
    fi
  done
fi

[ $status -eq 0 ] && echo "LATE RECORDS PASS" || echo "LATE RECORDS FAIL"
exit $status
