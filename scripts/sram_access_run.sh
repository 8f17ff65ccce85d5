#!/bin/bash
# Runs one level's locked bench on its workload run with scripts/sram_access_probe.sv bound into every SRAM macro,
# so that the log holds each macro's clock edges by enable state. Usage: sram_access_run.sh fta_port|fta_top OUT.
# The kit cells' and SRAMs' models are those of sign-off's bench, from a function run into OUT/function.
set -u
level=${1:?level}
out=${2:?output folder}
root=$(cd "$(dirname "$0")/.." && pwd)
design=designs/$level.json
cd "$root"
rm -rf "$out"
mkdir -p "$out"

# SIGN-OFF'S MODELS
signoff run signoff/$level.toml --only lock,design,bench -j 4 --out "$out/function" > "$out/function.log" 2>&1
models=$out/function/bench/models.sv
grep -q "^PASS  bench" "$out/function.log" || { tail -5 "$out/function.log"; echo "SRAM ACCESS FAIL: $level bench did not pass"; exit 1; }
test -s "$models" || { echo "SRAM ACCESS FAIL: $level function run left no $models"; exit 1; }

# BUILD
read -r top period <<< "$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["bench"]["top"], d["clocks"][0]["period_ns"])' "$design")"
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module "$top" -Mdir "$out/obj" -o bench -Itb -Irtl/common -Irtl/top -Irtl/port \
  "$models" $files scripts/sram_access_probe.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "SRAM ACCESS FAIL: $level bench did not build"; exit 1; }

# WORKLOAD RUN
timeout 600 "$out/obj/bench" +verilator+seed+1 +test=workload +period_ns="$period" > "$out/workload.log" 2>&1
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/workload.log" | tail -1)
if [ "$verdict" != "BENCH PASS" ] || grep -qE "%Error|Assertion failed" "$out/workload.log"; then
  tail -20 "$out/workload.log"
  echo "SRAM ACCESS FAIL: $level workload run: ${verdict:-no verdict}"
  exit 1
fi
echo "$level workload: BENCH PASS, $(grep -c '^SRAM_ACCESS' "$out/workload.log") SRAM macros counted ($out/workload.log)"
