#!/bin/bash
# Build the top and run its unit tests

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/top_rtl
mkdir -p "$build"

tests="csr run delay1 delay256 catch_up mask overrun tlast fifo bist reset_reg reset_dfe reset_core fields trigger_phase tready_burst reset_skew"
if [ $# -gt 0 ]; then
  tests="$*"
fi

# Use the partition's RTL, or with PART=stub a stand-in kept in the build folder
if [ "${PART:-rtl}" = stub ]; then
  partition="$build/lcs_part_stub.sv"
else
  partition="$root/rtl/part/*.sv"
fi

echo "building lcs_top_tb in $build with $partition"
verilator --binary --timing -j 4 --top-module lcs_top_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH \
  --Mdir "$build/obj" -o lcs_top_tb \
  "$root"/rtl/lib/*.sv "$root"/rtl/top/*.sv "$root"/tb/models/*.v \
  $partition "$root/tests/top/lcs_top_tb.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for test in $tests; do
  log=$build/$test.log
  "$build/obj/lcs_top_tb" +test="$test" > "$log" 2>&1
  if grep -q "^TEST $test PASS" "$log"; then
    echo "  $test: pass"
    passed=$((passed + 1))
  else
    echo "  $test: FAIL (see $log)"
    grep -m 5 "ERROR\|FAIL" "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
