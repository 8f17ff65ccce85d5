#!/bin/bash
# Builds and runs the unit benches of the top's own units, lints the top and synthesises it alone with the
# partition as a black box; output in build/top_rtl/.
# Usage: tests/unit/top/run.sh [tgrid|tgrid_reload|strobe_sweep|cfg_agent|evcnt|lint|synth|all]; RTL from this
# tree (or $RTL_ROOT), output in build/top_rtl/ (or $OUT_DIR).
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_ROOT:-$root}
out=${OUT_DIR:-$root/build/top_rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$root/tests/unit/top
what=${1:-all}
mkdir -p "$out"

# The kit's SRAM model runs without its timing checks (FUNCTIONAL), in the benches only
sram_model="-DFUNCTIONAL $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
port_sram_model="-DFUNCTIONAL $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
gate="$rtl/rtl/common/clock_gate.sv $root/tests/unit/release/icg_cell_model.sv"
packages="$rtl/rtl/common/fta_pkg.sv $rtl/rtl/top/tgrid_pkg.sv $rtl/rtl/top/cfg_pkg.sv"
tgrid="$rtl/rtl/common/sync_2ff.sv $rtl/rtl/top/tgrid_sample.sv $rtl/rtl/top/tgrid_capture.sv
  $rtl/rtl/top/tgrid_convert.sv $rtl/rtl/top/tgrid_carrier.sv $rtl/rtl/top/tgrid.sv"
agent="$rtl/rtl/top/cfg_parse.sv $rtl/rtl/top/cfg_serve.sv $rtl/rtl/top/cfg_tx.sv $rtl/rtl/top/cfg_agent.sv"
counters="$rtl/rtl/top/sram_256x32.sv $rtl/rtl/top/evcnt_bank.sv $rtl/rtl/top/evcnt.sv"
top="$rtl/rtl/common/clock_gate.sv $rtl/rtl/top/rst_sync.sv $rtl/rtl/top/port_edge.sv $rtl/rtl/top/fta_top.sv"
# The partition's units, without the package and the gate wrapper, which the lists above hold
partition=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/designs/fta_port.json"))["files"] if not f.endswith(("fta_pkg.sv", "clock_gate.sv"))))' "$rtl")

# The partition's port list alone, so that the top is linted and synthesised with it as a black box
port_ports() {
  python3 - "$rtl/rtl/port/fta_port.sv" "$out/fta_port_ports.sv" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
ports = re.search(r"module fta_port.*?\n\);", text, re.S).group(0)
open(sys.argv[2], "w").write("(* blackbox *)\n" + ports + "\n\nendmodule\n")
PY
  printf '`verilator_config\nlint_off -file "*fta_port_ports.sv"\n' > "$out/ports.vlt"
}

build_and_run() {
  local name=$1
  local top=$2
  local files=$3
  shift 3
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$dir/obj" \
    $files > "$dir/build.log" 2>&1
  (cd "$root" && "$dir/obj/V$top" "$@") > "$dir/run.log" 2>&1 || true
  grep -E "FIGURE|BENCH|ERROR" "$dir/run.log" | head -30 | sed "s/^/$name: /"
  # Verilator ends the log with its own report, whose lines start with "- "
  grep -v -e '^- ' -e '^$' "$dir/run.log" | tail -n 1 | grep -q "^BENCH PASS"
}

status=0
if [[ $what == tgrid || $what == all ]]; then
  build_and_run tgrid tgrid_tb "$packages $gate $tgrid $bench/tgrid_tb.sv" || status=1
fi
if [[ $what == tgrid_reload || $what == all ]]; then
  build_and_run tgrid_reload tgrid_reload_tb "$packages $gate $tgrid $bench/tgrid_reload_tb.sv" || status=1
fi
if [[ $what == strobe_sweep || $what == all ]]; then
  build_and_run strobe_sweep strobe_sweep_tb "$packages $gate $port_sram_model $tgrid $partition $bench/strobe_sweep_tb.sv" \
    || status=1
fi
if [[ $what == cfg_agent || $what == all ]]; then
  build_and_run cfg_agent cfg_agent_tb "$packages $gate $agent $bench/cfg_agent_tb.sv" || status=1
fi
if [[ $what == evcnt || $what == all ]]; then
  build_and_run evcnt evcnt_tb "$packages $gate $sram_model $counters $bench/evcnt_tb.sv" || status=1
  # Two-state random starts with rst_n 0 from time zero, so that no flop sees a reset edge: every pre-counter
  # gate is open while rst_n is 0, so the counters still read back exactly; with one gate held closed through
  # reset, its pre-counters keep their start values and the run must fail
  dir=$out/evcnt_random
  rm -rf "$dir"
  mkdir -p "$dir"
  verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --top-module evcnt_tb \
    -Mdir "$dir/obj" $packages $gate $sram_model $counters "$bench/evcnt_tb.sv" > "$dir/build.log" 2>&1
  for seed in 2 42 7; do
    (cd "$root" && "$dir/obj/Vevcnt_tb" +verilator+rand+reset+2 +verilator+seed+$seed) > "$dir/seed$seed.log" 2>&1 || true
    if grep -v -e '^- ' -e '^$' "$dir/seed$seed.log" | tail -n 1 | grep -q "^BENCH PASS"; then
      echo "evcnt_random: seed $seed passes from a random start with reset held from time zero"
    else
      echo "evcnt_random: FAIL seed $seed: $(grep -m1 -E 'ERROR|BENCH' "$dir/seed$seed.log")"
      status=1
    fi
  done
  (cd "$root" && "$dir/obj/Vevcnt_tb" +verilator+rand+reset+2 +verilator+seed+2 +fault=pre_gate_closed_in_reset) \
    > "$dir/fault.log" 2>&1 || true
  if grep -q "ERROR" "$dir/fault.log" && ! grep -q "^BENCH PASS" "$dir/fault.log"; then
    echo "evcnt_random_fault: pre_gate_closed_in_reset fails, as it must: $(grep -m1 ERROR "$dir/fault.log")"
  else
    echo "evcnt_random_fault: FAIL, pre_gate_closed_in_reset was not caught"
    status=1
  fi
  # Icarus is four-state, so a counter word that the sweep missed reads X
  mkdir -p "$out/evcnt_icarus"
  iverilog -g2012 -o "$out/evcnt_icarus/sim" -s evcnt_tb $packages $gate $sram_model $counters "$bench/evcnt_tb.sv" \
    > "$out/evcnt_icarus/build.log" 2>&1
  (cd "$root" && vvp -n "$out/evcnt_icarus/sim") > "$out/evcnt_icarus/run.log" 2>&1 || true
  grep -E "FIGURE|BENCH|ERROR" "$out/evcnt_icarus/run.log" | head -30 | sed "s/^/evcnt_icarus: /"
  tail -n 2 "$out/evcnt_icarus/run.log" | grep -q "^BENCH PASS" || status=1
  # Bank 1's write-data gate held closed through reset and the sweep leaves its write data unknown, so the
  # first read after the sweep must fail
  (cd "$root" && vvp -n "$out/evcnt_icarus/sim" +fault=din_gate_closed) > "$out/evcnt_icarus/fault.log" 2>&1 || true
  if grep -q "ERROR .*first read after the sweep: counter 255 read" "$out/evcnt_icarus/fault.log" &&
     ! grep -q "^BENCH PASS" "$out/evcnt_icarus/fault.log"; then
    echo "evcnt_fault: din_gate_closed fails the first read after the sweep, as it must"
  else
    echo "evcnt_fault: FAIL, din_gate_closed was not caught: $(grep -m1 -E 'ERROR|^BENCH' "$out/evcnt_icarus/fault.log")"
    status=1
  fi
  python3 "$bench/evcnt_bounds.py" > "$out/evcnt_bounds.log" 2>&1 || status=1
  sed "s/^/evcnt_bounds: /" "$out/evcnt_bounds.log" | tail -n 1
fi
if [[ $what == lint || $what == all ]]; then
  port_ports
  verilator --lint-only -Wall -DFUNCTIONAL "$bench/lint.vlt" "$out/ports.vlt" $packages $tgrid $agent $counters $top \
    "$out/fta_port_ports.sv" "$root/tests/unit/release/icg_cell_model.sv" $sram_model --top-module fta_top \
    > "$out/lint.log" 2>&1 && echo "lint: clean" || { grep -m 20 "%" "$out/lint.log"; status=1; }
fi
if [[ $what == synth || $what == all ]]; then
  port_ports
  mkdir -p "$out/synth"
  kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  TMPDIR=/tmp SYNTH_TOP=fta_top \
    SYNTH_LIBERTY=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    SYNTH_MACRO_LIBERTY="$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
    SYNTH_FILES="$packages $tgrid $agent $counters $top $out/fta_port_ports.sv" \
    SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
    SYNTH_ABC_SCRIPT=$root/flow/synth/abc_delay.script SYNTH_PERIOD_PS=8510 SYNTH_OUT=$out/synth/fta_top.v \
    yosys -c "$root/flow/synth/synth.tcl" > "$out/synth/synth.log" 2>&1 || { tail -20 "$out/synth/synth.log"; status=1; }
  grep "^CELLS" "$out/synth/synth.log" | sed "s/^/synth: /" || status=1
fi
exit $status
