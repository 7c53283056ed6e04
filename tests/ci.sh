#!/usr/bin/env bash
# Integration checks run on every landing
# The checks run in three lanes side by side, each in order: the sign-off command's checks of the sources and bench,
# the model and the unit benches, and the partition's flow with the constraint checks. A check that reports no result
# counts as failed.

cd "$(dirname "$0")/.."
rm -rf build/ci/lanes
mkdir -p build/ci/lanes

# Run one check, keep its log, and record its result in the lane's file
check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "ok   $name ($((SECONDS - start)) s)"
    echo "ok $name" >> "$results"
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
    echo "FAIL $name" >> "$results"
  fi
}

# Pass only on SIGNOFF PARTIAL or PASS, never on a run that stopped early
signoff_partial() {
  local log
  log=$(mktemp)
  signoff run "$@" 2>&1 | tee "$log"
  grep -qE '^SIGNOFF (PARTIAL|PASS)' "$log"
  local status=$?
  rm -f "$log"
  return $status
}

# Sources and bench: 8 jobs
lane_signoff() {
  check signoff_top_bench signoff_partial signoff/lcs_top.toml --only lock,design,bench,coverage,mutants -j 8 \
    --out build/ci/signoff_top
  check signoff_part_design signoff_partial signoff/lcs_part.toml --only lock,design --out build/ci/signoff_part
}

# Model and unit benches: one simulation at a time
lane_units() {
  check model python3 -m pytest -q tests/model
  check idle_clocks bash tb/run.sh idle
  check part_unit bash tests/part/run.sh
  check top_unit bash tests/top/run.sh
  check exponent bash tests/exponent/run.sh
  check bist_fault bash tests/bist_fault/run.sh
  check own_checks bash tests/checks/run.sh
}

# Partition through global placement, then equivalence of its netlist, and the constraints of every level before
# routing: 4 threads
lane_flow() {
  check place_part make place-part THREADS=4
  check equiv_part make equiv-part
  check floorplan_part python3 scripts/check_floorplan.py --level lcs_part
  check netlist_part python3 scripts/check_netlist.py build/lcs_part/place.v
  check synth_top make synth-top THREADS=4
  check early_part signoff_partial signoff/lcs_part.toml --early build/lcs_part/place.def --out build/ci/early_part
  check early_top signoff_partial signoff/lcs_top.toml --early build/lcs_top/synth.v --out build/ci/early_top
}

lanes="signoff units flow"
expected="signoff_top_bench signoff_part_design model idle_clocks part_unit top_unit exponent bist_fault own_checks
  place_part equiv_part floorplan_part netlist_part synth_top early_part early_top"
for lane in $lanes; do
  ( results=build/ci/lanes/$lane.results; : > "$results"; "lane_$lane" ) > "build/ci/lanes/$lane.out" 2>&1 &
done
wait

# Each lane's output in turn, then the count over the expected checks
passed=0
failed=0
failures=()
for lane in $lanes; do
  cat "build/ci/lanes/$lane.out"
done
for name in $expected; do
  result=$(cat build/ci/lanes/*.results | awk -v name="$name" '$2 == name {print $1}')
  if [ "$result" = ok ]; then
    passed=$((passed + 1))
  else
    [ -z "$result" ] && echo "FAIL $name: no result"
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
