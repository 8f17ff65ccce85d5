#!/bin/sh
# Runs the locked bench's workload run with gating probes bound in, as sign-off builds the bench.
# Usage: gating_duty.sh SOURCE DESIGN_JSON MODELS BINDS OUT
# SOURCE is the checkout whose RTL and bench are run; the log is OUT/workload.log.
set -u
[ $# -eq 5 ] || { echo "usage: gating_duty.sh SOURCE DESIGN_JSON MODELS BINDS OUT"; exit 2; }
source_root=$1
design=$2
models=$3
binds=$4
out=$5
probe=$(cd "$(dirname "$0")" && pwd)/gating_probe.sv
for input in "$source_root/$design" "$models" "$binds"; do
  [ -f "$input" ] || { echo "GATING FAIL: no $input"; exit 1; }
done
mkdir -p "$out"
models=$(cd "$(dirname "$models")" && pwd)/$(basename "$models")
binds=$(cd "$(dirname "$binds")" && pwd)/$(basename "$binds")
out=$(cd "$out" && pwd)

# WORKLOAD RUN
# The plusargs entry that names the workload, and the first clock's period, as sign-off adds it
cd "$source_root" || exit 1
settings=$(python3 - "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
runs = [entry for entry in design["bench"]["plusargs"] if "workload" in entry]
if len(runs) != 1:
    sys.exit(f"GATING FAIL: {sys.argv[1]}: {len(runs)} bench runs name the workload, not 1")
print(design["bench"]["top"])
print(" ".join(design["files"] + design["bench"]["files"]))
print(f"{runs[0]} +period_ns={design['clocks'][0]['period_ns']}")
EOF
) || { echo "$settings"; exit 1; }
bench_top=$(echo "$settings" | sed -n 1p)
files=$(echo "$settings" | sed -n 2p)
plusargs=$(echo "$settings" | sed -n 3p)

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 \
  --top-module "$bench_top" -Mdir "$out/obj" -o bench "$models" $files "$probe" "$binds" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "GATING FAIL: bench build, log in $out/build.log"; exit 1; }

# RUN
echo "run: $plusargs" > "$out/workload.log"
"$out/obj/bench" +verilator+seed+1 $plusargs >> "$out/workload.log" 2>&1
status=$?
last=$(grep -v -e '^- ' -e '^$' -e '^GATING_PROBE ' "$out/workload.log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E "BENCH FAIL|%Error" "$out/workload.log"; then
  echo "GATING FAIL: the workload run did not pass (exit $status, last line '$last'), log in $out/workload.log"
  exit 1
fi
echo "GATING RUN $bench_top $plusargs: BENCH PASS, $(grep -c '^GATING_PROBE ' "$out/workload.log") probes"
