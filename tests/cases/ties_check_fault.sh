#!/bin/bash
# The shared-tie step's fanout check, on the partition database $1, with its results in folder $2: shared as the
# flow shares them the check must pass, and with a planted grouping fault (every load of a master on one tie) it
# must fail. Exits 0 only if both happen.
db=$1
out=$2
mkdir -p "$out"
DB=$db OUT=$out PLANT=0 openroad -no_init -no_splash -exit tests/cases/ties_check_fault.tcl > "$out/ties_good.log" 2>&1
good=$?
DB=$db OUT=$out PLANT=1 openroad -no_init -no_splash -exit tests/cases/ties_check_fault.tcl > "$out/ties_planted.log" 2>&1
planted=$?
grep -h '^CHECK ties' "$out/ties_good.log" "$out/ties_planted.log"
if [ $good -ne 0 ] || ! grep -q '^CHECK ties pass' "$out/ties_good.log"; then
  echo "TIES_FAULT FAIL: sharing as the flow does did not pass (log $out/ties_good.log)"
  exit 1
fi
if [ $planted -eq 0 ] || ! grep -q 'CHECK ties FAIL' "$out/ties_planted.log"; then
  echo "TIES_FAULT FAIL: the planted fault was not caught (log $out/ties_planted.log)"
  exit 1
fi
echo "TIES_FAULT pass: the check passed on the flow's sharing and failed on the planted fault"
