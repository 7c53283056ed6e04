#!/usr/bin/env bash
# Top-level testbench: build with Verilator and run every case

set -u
cd "$(dirname "$0")/.."

build=${LCS_TB_BUILD:-build/tb}
filelist=${LCS_FILELIST:-$build/filelist.f}
period_ns=0.8889

# Take the runs and their arguments from the bench entry of design.json
runs=$(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry)
')
tests=$(echo "$runs" | sed -n 's/^+test=\([^ ]*\).*/\1/p')
if [ $# -gt 0 ]; then
  tests="$*"
fi

# Write the default file list from the design description
if [ -z "${LCS_FILELIST:-}" ]; then
  mkdir -p "$build"
  python3 tb/filelist.py "$filelist" || exit 1
fi
if [ ! -f "$filelist" ]; then
  echo "no RTL file list at $filelist"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build
mkdir -p "$build"
echo "building the bench against $filelist"
start=$(date +%s)
if ! verilator --binary --timing -j 4 --top-module lcs_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    +define+LCS_PARTITION_CLOCK_PROBES -Mdir "$build/obj" -o lcs_tb -f "$filelist" tb/lcs_tb.sv > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each case; it passes when its last own line is BENCH PASS
passed=0
failed=0
for name in $tests; do
  log="$build/$name.log"
  start=$(date +%s%N)
  arguments=$(echo "$runs" | grep -m 1 "^+test=$name\( \|\$\)" || echo "+test=$name")
  # shellcheck disable=SC2086
  "$build/obj/lcs_tb" $arguments "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-12s pass  %3d.%03d s  %s\n' "$name" $((milliseconds / 1000)) $((milliseconds % 1000)) "$arguments"
  else
    failed=$((failed + 1))
    printf '%-12s FAIL  %3d.%03d s  (exit %d, %s)\n' "$name" $((milliseconds / 1000)) $((milliseconds % 1000)) "$status" "$log"
    grep -m 5 '^ERROR' "$log" | sed 's/^/    /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
