#!/usr/bin/env bash
# Memory test on faulty macro models: each fault must show in BIST_RESULT and STATUS

set -u
cd "$(dirname "$0")/../.."

build=build/tb/bist_fault
filelist=${LCS_FILELIST:-build/filelist.f}

# Faulty model and the BIST_RESULT it must give: bits 3:0 partitions,
# 7:4 matrix macros, 8 the delay line
# Each case: faulty model file, the macro it replaces, and the result
cases="fakeram_256x64:fakeram_256x64:00F fakeram_256x64_low:fakeram_256x64:00F fakeram7_256x256:fakeram7_256x256:0F0 fakeram7_256x32:fakeram7_256x32:10F"

# Write the default file list from the design description
if [ -z "${LCS_FILELIST:-}" ]; then
  mkdir -p build
  python3 tb/filelist.py "$filelist" || exit 1
fi
if [ ! -f "$filelist" ]; then
  echo "no RTL file list at $filelist"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$build"

passed=0
failed=0
for entry in $cases; do
  name=${entry%%:*}
  result=${entry##*:}
  model=${entry#*:}
  model=${model%%:*}
  list="$build/$name.f"
  log="$build/$name.log"

  # Swap the good model for the faulty one
  if ! grep -q "tb/models/$model.v" "$filelist"; then
    echo "$model: tb/models/$model.v is not in $filelist"
    failed=$((failed + 1))
    continue
  fi
  grep -v "tb/models/$model.v" "$filelist" > "$list"
  echo "tests/bist_fault/$name.v" >> "$list"

  echo "$name: building"
  if ! verilator --binary --timing -j 4 --top-module lcs_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Mdir "$build/$name" -o lcs_tb -f "$list" tb/lcs_tb.sv > "$build/$name.build.log" 2>&1; then
    tail -20 "$build/$name.build.log"
    echo "$name: build failed"
    failed=$((failed + 1))
    continue
  fi

  echo "$name: running the memory test, expecting BIST_RESULT $result"
  "$build/$name/lcs_tb" +test=bist_fault "+bist_result=$result" +period_ns=0.8889 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    echo "$name: pass"
  else
    failed=$((failed + 1))
    echo "$name: FAIL (exit $status, $log)"
    grep -m 5 '^ERROR' "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
