#!/usr/bin/env bash
# The top-level testbench, group exponents included, on the routed netlists of both levels

set -u
cd "$(dirname "$0")/../.."
build=${HEADER_BUILD:-build/header_netlist}
part_netlist=${1:-${PART_NETLIST:-build/lcs_part/final.v}}
top_netlist=${2:-${TOP_NETLIST:-build/lcs_top/final.v}}
netlist_sim=${NETLIST_SIM:-tools/netlist_sim.sh}
runs=${RUNS:-workload fullscale}
period_ns=0.8889
passed=0
failed=0

# Each run must end in BENCH PASS with no error line. The group-exponent errors are counted apart, so that a netlist
# that drops a header field is told from one that fails elsewhere.
group_error='^ERROR at [0-9.]+ ns: period [0-9]+: group [0-3] exponent [0-9]+ in the header, expected [0-9]+$'

for netlist in "$part_netlist" "$top_netlist"; do
  if [ ! -f "$netlist" ]; then
    echo "no netlist at $netlist"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p $build

for run in $runs; do
  folder=$build/$run
  rm -rf $folder
  mkdir -p $folder

  # Take the run's plusargs from the bench entry of design.json
  arguments=$(python3 -c '
import json, sys
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    if entry.split()[0] == "+test=" + sys.argv[1]:
        print(entry)
' "$run")
  if [ -z "$arguments" ]; then
    echo "run $run: not in the bench entry of design.json"
    failed=$((failed + 1))
    continue
  fi

  echo "run $run: simulating $part_netlist and $top_netlist"
  start=$SECONDS
  # shellcheck disable=SC2086
  env $netlist_sim --top lcs_tb --work $folder --netlist "$part_netlist" --netlist "$top_netlist" tb/lcs_tb.sv \
    $arguments "+period_ns=$period_ns" > $folder/sim.log 2>&1
  status=$?
  echo "run $run: ended with exit $status after $((SECONDS - start)) s"

  # Judge the bench's own verdict and its error lines
  last=$(grep -E '^BENCH (PASS|FAIL)$' $folder/sim.log | tail -1)
  groups=$(grep -cE "$group_error" $folder/sim.log)
  others=$(grep -E '^ERROR at' $folder/sim.log | grep -cvE "$group_error")
  grep -E "$group_error" $folder/sim.log | head -4 | sed 's/^/    /'
  if [ -z "$last" ]; then
    grep -iE '^netlist_sim:|error|fatal' $folder/sim.log | head -5 | sed 's/^/    /'
    echo "run $run: FAIL, the bench did not finish, see $folder/sim.log"
    failed=$((failed + 1))
  elif [ "$last" = "BENCH PASS" ] && [ "$groups" -eq 0 ] && [ "$others" -eq 0 ]; then
    echo "run $run: PASS, every header field as the model gives it"
    passed=$((passed + 1))
  else
    grep -E '^ERROR at' $folder/sim.log | grep -vE "$group_error" | head -4 | sed 's/^/    /'
    echo "run $run: FAIL, $last with $groups group exponent errors and $others others, see $folder/sim.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
