#!/usr/bin/env bash
# Power scripts on good and bad inputs

set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/power
build=build/power/bad
sim=${SIM:-}
netlist_sim=${NETLIST_SIM:-}
passed=0
failed=0

if [ -z "$sim" ] || [ -z "$netlist_sim" ]; then
  echo "SIM and NETLIST_SIM are not set: run this through make power-bad"
  echo "0 passed, 1 failed"
  exit 1
fi
rm -rf $build
mkdir -p $build

# Run one case: its name, the item that must fail (or "pass"), then the command
run_case() {
  local name=$1 expected=$2
  shift 2
  echo "case $name: running"
  "$@" > $build/$name.log 2>&1
  local status=$?
  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'PASS, 0 checks failed$' $build/$name.log; then
      echo "case $name: passes as it should"
      passed=$((passed + 1))
    else
      echo "case $name: FAILED, exit $status on a good input"
      grep -E 'FAIL$|cannot' $build/$name.log | sed 's/^/    /'
      failed=$((failed + 1))
    fi
  elif [ $status -ne 0 ] && grep -Eq "^  $expected +.*FAIL$|^[a-z]+: cannot check: .*$expected" $build/$name.log; then
    echo "case $name: fails on '$expected' as it should"
    grep -E "^  $expected +.*FAIL$|cannot check" $build/$name.log | head -1 | sed 's/^/    /'
    passed=$((passed + 1))
  else
    echo "case $name: FAILED, exit $status without a failure of '$expected'"
    failed=$((failed + 1))
  fi
}

# Memory enables: the real runs, one with the delay line held enabled through the windows
sram() { python3 scripts/power_sram.py --sim "$sim" "$@"; }
run_case sram_good pass sram --run --out $build/sram_good
run_case sram_idle_enabled "SRAMs enabled in idle" sram --run --out $build/sram_forced --define POWER_FORCE_DELAY_LINE

# Memory enables: logs of the good runs with one bank over its duty, and with one macro's count lost
mkdir -p $build/sram_bank $build/sram_lost
cp $build/sram_good/*.log $build/sram_bank/
cp $build/sram_good/*.log $build/sram_lost/
sed -i -E 's/^(SRAM \S+u_part2\.g_bank\[5\]\S+) [0-9]+ /\1 3100 /' $build/sram_bank/workload.log
sed -i -E '/^SRAM \S+u_part1\.u_chip_buffer\S+ /d' $build/sram_lost/half.log
run_case sram_bank_duty "bank duty, largest bank" sram --out $build/sram_bank
run_case sram_lost_macro "macros of the chip buffer" sram --out $build/sram_lost

# Standard-cell power: summaries written for these cases
cells() { python3 scripts/power_cells.py --judge "$@"; }
run_case cells_good pass cells $cases/cells/good.json
run_case cells_idle_high "idle share of full load" cells $cases/cells/idle_high.json
run_case cells_half_high "half-antenna share of full load" cells $cases/cells/half_high.json
run_case cells_nets_missing "nets without activity, idle" cells $cases/cells/nets_missing.json
run_case cells_no_idle "no power of the idle window" cells $cases/cells/no_idle.json

# IR drop: sign-off reports written for these cases
ir() { python3 scripts/power_ir.py --part $cases/ir/$1 --top $cases/ir/$2; }
run_case ir_good pass ir part_good top_good
run_case ir_high "VDD at 1.25 times" ir part_good top_high
run_case ir_missing "lcs_top drop figures" ir part_good top_missing
run_case ir_no_vss "VSS at 1.25 times" ir part_no_vss top_good

# Memory test on the routed netlists, with the good models and with a bank that has a stuck bit
mbist() { python3 scripts/power_mbist.py --stage final --netlist-sim "$netlist_sim" "$@"; }
run_case mbist_good pass mbist --out $build/mbist_good
run_case mbist_stuck_bit "BIST_RESULT" mbist --out $build/mbist_stuck --model tests/power/faulty/fakeram_256x64.v

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
