#!/usr/bin/env bash
# Build and run the exponent and rounding unit testbench

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/exponent"
cases=${EXPONENT_CASES:-$root/tests/cases/exponent}
mkdir -p "$build"

# Build the sweep, slice, pass schedule and sequencer with the bench
echo "building the bench in $build"
start=$(date +%s)
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module exponent_tb --Mdir "$build/obj" -o exponent_tb \
    "$root/rtl/part/lcs_pass_seq.sv" "$root/rtl/part/lcs_accum_slice.sv" "$root/rtl/part/lcs_dump.sv" \
    "$root/rtl/top/lcs_seq.sv" "$root/tests/exponent/exponent_tb.sv" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run every case file in the cases folder
echo "running the cases in $cases"
"$build/obj/exponent_tb" "+cases=$cases" 2>&1 | grep -v --line-buffered '^- .*\$finish' | tee "$build/run.log"
if ! grep -q '^[0-9]* passed, 0 failed$' "$build/run.log"; then
  grep -q '^[0-9]* passed, [0-9]* failed$' "$build/run.log" || echo "0 passed, 1 failed"
  exit 1
fi
