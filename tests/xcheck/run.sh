#!/usr/bin/env bash
# Four-state reset check of the final netlists

set -u
cd "$(dirname "$0")/../.."
build=build/xcheck
part_netlist=${PART_NETLIST:-build/lcs_part/final.v}
top_netlist=${TOP_NETLIST:-build/lcs_top/final.v}
bad_flop=u_bist.bist_fail
passed=0
failed=0

if [ -z "${GATE_SIM:-}" ]; then
  echo "GATE_SIM is not set: run this through make xcheck"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p $build

# Simulate one case from X through its resets; succeeds when the bench finished
# Arguments: case name, then the simulator's netlist and define options
reset_case() {
  local name=$1
  shift
  local folder=$build/$name
  rm -rf $folder
  mkdir -p $folder
  echo "case $name: simulate from X through the resets"
  env $GATE_SIM --top xcheck_tb --work $folder "$@" tests/xcheck/xcheck_tb.sv > $folder/sim.log 2>&1
  local status=$?
  grep -E '^(xcheck|XCHECK)' $folder/sim.log | sed 's/^/    /'
  if ! grep -qE '^XCHECK (PASS|FAIL)$' $folder/sim.log; then
    grep -iE '^gate_sim:|error|fatal' $folder/sim.log | head -5 | sed 's/^/    /'
    echo "case $name: the simulation did not finish (exit $status), see $folder/sim.log"
    return 1
  fi
  return 0
}

# Count a case that must pass
expect_pass() {
  local name=$1
  if grep -qx 'XCHECK PASS' $build/$name/sim.log; then
    echo "case $name: pass"
    passed=$((passed + 1))
  else
    echo "case $name: FAILED"
    failed=$((failed + 1))
  fi
}

# Partition alone
if reset_case part --netlist "$part_netlist"; then
  expect_pass part
else
  failed=$((failed + 1))
fi

# Top with the partitions as their netlist
if reset_case top --define LCS_TOP --netlist "$part_netlist" --netlist "$top_netlist"; then
  expect_pass top
else
  failed=$((failed + 1))
fi

# Partition with the reset taken off one control flop, which must leave that output unknown
output=${bad_flop##*.}
if python3 tests/xcheck/drop_reset.py "$part_netlist" --top lcs_part --flop $bad_flop \
    --output $build/lcs_part_no_reset.v > $build/drop_reset.log 2>&1; then
  sed 's/^/    /' $build/drop_reset.log
  if reset_case no_reset --netlist $build/lcs_part_no_reset.v; then
    unknown=$(grep -E '^xcheck: FAIL' $build/no_reset/sim.log | awk '{print $3}' | xargs)
    if [ "$unknown" = "$output" ] && grep -qx 'XCHECK FAIL' $build/no_reset/sim.log; then
      echo "case no_reset: fails on $output alone, as it should"
      passed=$((passed + 1))
    else
      echo "case no_reset: FAILED, the unknown outputs are '$unknown' where only $output should be"
      failed=$((failed + 1))
    fi
  else
    failed=$((failed + 1))
  fi
else
  sed 's/^/    /' $build/drop_reset.log
  echo "case no_reset: FAILED, the reset could not be taken off $bad_flop"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
