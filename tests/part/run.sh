#!/bin/bash
# Build and run the partition unit testbench
set -eo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/part_rtl"
mkdir -p "$build"

echo "build the testbench in $build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1ps -j 4 --unroll-count 4 --unroll-stmts 64 --top-module lcs_part_unit_tb \
  --Mdir "$build/obj" -o lcs_part_unit_tb \
  "$root"/tb/models/*.v "$root"/rtl/lib/*.sv "$root"/rtl/part/*.sv \
  "$root/tests/part/lcs_part_unit_tb.sv" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    exit 1
  }

echo "run the testbench"
"$build/obj/lcs_part_unit_tb" +verilator+seed+"${SEED:-1}" +verilator+quiet 2>&1 \
  | grep -v --line-buffered '^- .*\$finish' | tee "$build/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$build/run.log"
