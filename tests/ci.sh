#!/usr/bin/env bash
# Integration checks run on every landing

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one check, keep its log, and count it
check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "ok   $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
    failed=$((failed + 1))
    failures+=("$name")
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

# Sources, bench and model
check signoff_top_bench signoff_partial signoff/lcs_top.toml --only lock,design,bench,coverage,mutants -j 8 \
  --out build/ci/signoff_top
check signoff_part_design signoff_partial signoff/lcs_part.toml --only lock,design --out build/ci/signoff_part
check model python3 -m pytest -q tests/model
check idle_clocks bash tb/run.sh idle
check part_unit bash tests/part/run.sh
check top_unit bash tests/top/run.sh
check exponent bash tests/exponent/run.sh
check bist_fault bash tests/bist_fault/run.sh
check own_checks bash tests/checks/run.sh

# Partition through global placement, then equivalence of its netlist
check place_part make place-part
check equiv_part make equiv-part
check floorplan_part python3 scripts/check_floorplan.py --level lcs_part
check netlist_part python3 scripts/check_netlist.py build/lcs_part/place.v

# Constraints of every level before routing
check synth_top make synth-top
check early_part signoff_partial signoff/lcs_part.toml --early build/lcs_part/place.def --out build/ci/early_part
check early_top signoff_partial signoff/lcs_top.toml --early build/lcs_top/synth.v --out build/ci/early_top

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
