#!/bin/bash
# Project checks on good and bad inputs

cd "$(dirname "$0")/../.."
cases=tests/cases
logs=build/checks/tests
mkdir -p $logs
passed=0
failed=0

# Run one case: its name, the check that must fail (or "pass"), then the command
run_case() {
  local name=$1 expected=$2
  shift 2
  "$@" > $logs/$name.log 2>&1
  local status=$?
  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q ': PASS, 0 checks failed' $logs/$name.log; then
      echo "case $name: passes as it should"
      passed=$((passed + 1))
    else
      echo "case $name: FAILED, exit $status on a good input"
      grep 'FAIL$' $logs/$name.log | sed 's/^/    /'
      failed=$((failed + 1))
    fi
  elif [ $status -ne 0 ] && grep -Eq "^  $expected +.*FAIL$" $logs/$name.log; then
    echo "case $name: fails on '$expected' as it should"
    passed=$((passed + 1))
  else
    echo "case $name: FAILED, exit $status without a failure of '$expected'"
    failed=$((failed + 1))
  fi
}

# Netlist check
netlist() { python3 scripts/check_netlist.py "$@"; }
run_case netlist_good pass netlist $cases/netlist/good.v
run_case netlist_slvt "SLVT share" netlist $cases/netlist/slvt.v
run_case netlist_ungated "flops behind gates" netlist $cases/netlist/ungated.v
run_case netlist_tied "flops behind gates" netlist $cases/netlist/tied.v
run_case netlist_hierarchical "netlist readable" netlist $cases/netlist/hierarchical.v
run_case netlist_truncated "netlist readable" netlist $cases/netlist/truncated.v
run_case netlist_missing "netlist readable" netlist $cases/netlist/missing.v

# Floorplan check of the partition
part() {
  local def=$1
  shift
  python3 scripts/check_floorplan.py --level lcs_part --def $def \
    --settings $cases/floorplan/part_settings --chains $cases/floorplan/part_chains.txt "$@"
}
# The small cases hold a few dozen cells, so their spares are held to the share only where a case says so
part_cases() { part "$@" --spare-share-max 100; }
run_case part_good pass part_cases $cases/floorplan/part_good.def
run_case part_pin_side "pins on the east edge" part_cases $cases/floorplan/part_pin_side.def
run_case part_mixed_clock "one clock a chain" part_cases $cases/floorplan/part_mixed_clock.def
run_case part_sync_end "chain ends" part_cases $cases/floorplan/part_sync_end.def
run_case part_keepout "keep-outs" part_cases $cases/floorplan/part_keepout.def
run_case part_sparse "utilization" part_cases $cases/floorplan/part_sparse.def
run_case part_no_pins "design readable" part_cases $cases/floorplan/part_no_pins.def
run_case part_missing "design readable" part_cases $cases/floorplan/part_missing.def
run_case part_layers "signal layers" part_cases $cases/floorplan/part_good.def --settings $cases/floorplan/part_settings_layers
run_case part_no_table "chain table" part_cases $cases/floorplan/part_good.def --chains $cases/floorplan/part_missing.txt
run_case part_spare_far "spare reach" part_cases $cases/floorplan/part_spare_far.def
run_case part_spare_incomplete "spare clusters" part_cases $cases/floorplan/part_spare_incomplete.def
run_case part_spare_share "spare share" part $cases/floorplan/part_good.def
python3 tests/checks/long_chain.py $cases/floorplan/part_good.def $logs/part_long_chain.def
run_case part_long_chain "chain length" part_cases $logs/part_long_chain.def

# Floorplan check of the top
top() {
  python3 scripts/check_floorplan.py --level lcs_top --def $1 --settings $cases/floorplan/top_settings \
    --chains $cases/floorplan/top_chains.txt --lef $cases/floorplan/lcs_part.lef --spare-share-max 100
}
run_case top_good pass top $cases/floorplan/top_good.def
run_case top_channel "partition channels" top $cases/floorplan/top_channel.def
run_case top_orient "u_part2 placement" top $cases/floorplan/top_orient.def
run_case top_west_pin "no pins on the west edge" top $cases/floorplan/top_west_pin.def
run_case top_facing "macro pin edges" top $cases/floorplan/top_facing.def
run_case top_mixed_chain "one clock a chain" top $cases/floorplan/top_mixed_chain.def

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
