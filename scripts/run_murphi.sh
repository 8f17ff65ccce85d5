#!/usr/bin/env bash
# Usage: run_murphi.sh MODEL.m OUT_DIR [expect-error] [sed expressions...]
# Builds a Murphi model with rumur, runs it, and fails unless the outcome is the expected one. The checker runs on
# MURPHI_THREADS threads (4 unless set).
set -euo pipefail
model=$1
out=$2
expect=${3:-pass}
shift 3 || shift $#
mkdir -p "$out"
name=$(basename "$model" .m)
variant="$out/$name.m"
cp "$model" "$variant"
for expression in "$@"; do
  sed -i -e "$expression" "$variant"
done
rumur --threads "${MURPHI_THREADS:-4}" "$variant" --output "$out/$name.c"
gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
status=0
timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
grep -E "No error found|Assertion failed|invariant .* failed|states, " "$out/$name.log" || true
if [ "$status" -eq 124 ]; then
  echo "$name: time-out after 300 s" >&2
  exit 1
fi
if [ "$expect" = pass ]; then
  grep -q "No error found" "$out/$name.log"
else
  grep -qE "Assertion failed|invariant .* failed" "$out/$name.log"
fi
