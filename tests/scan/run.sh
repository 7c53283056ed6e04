#!/usr/bin/env bash
# Scan shift simulation of the final netlists

set -u
cd "$(dirname "$0")/../.."
build=build/scan_sim
part_netlist=${PART_NETLIST:-build/lcs_part/final.v}
top_netlist=${TOP_NETLIST:-build/lcs_top/final.v}
cut_chain=2
passed=0
failed=0

if [ -z "${GATE_SIM:-}" ]; then
  echo "GATE_SIM is not set: run this through make scan-sim"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p $build

# Trace the chains of one netlist, then shift a pattern through all of them at once
# Arguments: case name, top module, netlist, chain table, then tracer options
shift_case() {
  local name=$1 top=$2 netlist=$3 table=$4
  shift 4
  local folder=$build/$name
  rm -rf $folder
  mkdir -p $folder
  echo "case $name: trace the chains of $netlist"
  if ! python3 tests/scan/chains.py "$netlist" --top $top --table "$table" --output $folder/chains.txt "$@" \
      > $folder/trace.log 2>&1; then
    sed 's/^/    /' $folder/trace.log
    echo "case $name: the netlist could not be traced"
    return 1
  fi
  awk '/FAIL$/ { keep = 1; print; next } /^    / { if (keep) print; next } { keep = 0 }' $folder/trace.log | sed 's/^/    /'
  tail -1 $folder/trace.log | sed 's/^/    /'

  echo "case $name: shift with scan_en high"
  local defines=() netlists=(--netlist "$netlist")
  if [ $top = lcs_top ]; then
    defines=(--define LCS_TOP)
    netlists=(--netlist "$part_netlist" --netlist "$netlist")
  fi
  env $GATE_SIM --top scan_tb --work $folder "${defines[@]}" "${netlists[@]}" tests/scan/scan_tb.sv \
    +chains=$folder/chains.txt > $folder/sim.log 2>&1
  local status=$?
  grep -E '^(shift|chain [0-9]+):' $folder/sim.log | sed 's/^/    /'
  if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' $folder/sim.log; then
    grep -iE '^gate_sim:|error|fatal' $folder/sim.log | head -5 | sed 's/^/    /'
    echo "case $name: the simulation did not finish (exit $status), see $folder/sim.log"
    return 1
  fi
  return 0
}

# Count the chains of a good netlist
count_chains() {
  local name=$1
  local good bad
  good=$(grep -cE '^chain [0-9]+: pass' $build/$name/sim.log)
  bad=$(grep -cE '^chain [0-9]+: FAIL' $build/$name/sim.log)
  passed=$((passed + good))
  failed=$((failed + bad))
  echo "case $name: $good chains pass, $bad fail"
}

# Partition, its six chains
if shift_case part lcs_part "$part_netlist" build/lcs_part/scan_chains.txt; then
  count_chains part
else
  failed=$((failed + 1))
fi

# Top with the partitions as their netlist, all thirty chains
if shift_case top lcs_top "$top_netlist" build/lcs_top/scan_chains.txt \
    --block lcs_part "$part_netlist" build/lcs_part/scan_chains.txt; then
  count_chains top
else
  failed=$((failed + 1))
fi

# Partition with one link of a chain cut, which must fail on that chain alone
if python3 tests/scan/cut_link.py "$part_netlist" --top lcs_part --chain $cut_chain --output $build/lcs_part_cut.v \
    > $build/cut_link.log 2>&1; then
  sed 's/^/    /' $build/cut_link.log
  shift_case cut lcs_part $build/lcs_part_cut.v build/lcs_part/scan_chains.txt
  failing=$(grep -E '^chain [0-9]+: FAIL' $build/cut/sim.log 2>/dev/null | cut -d: -f1 | xargs)
  if [ "$failing" = "chain $cut_chain" ]; then
    echo "case cut: fails on chain $cut_chain alone, as it should"
    passed=$((passed + 1))
  else
    echo "case cut: FAILED, the failing chains are '${failing}' where only chain $cut_chain should fail"
    failed=$((failed + 1))
  fi
else
  sed 's/^/    /' $build/cut_link.log
  echo "case cut: FAILED, the link could not be cut"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
