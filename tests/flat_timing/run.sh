#!/usr/bin/env bash
# Flat timing on bad inputs
# Needs the routed design: build/lcs_top and build/lcs_part must hold final.v and final.spef from make finish.

set -u
cd "$(dirname "$0")/../.."
build=build/flat_timing/tests
passed=0
failed=0

if [ -z "${PNR:-}" ]; then
  echo "PNR is not set: run this through make flat-timing-test"
  echo "0 passed, 1 failed"
  exit 1
fi
for file in build/lcs_top/final.v build/lcs_top/final.spef build/lcs_part/final.v build/lcs_part/final.spef; do
  if [ ! -s $file ]; then
    echo "$file is missing: run make finish first"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
rm -rf $build
mkdir -p $build

# Run one session on a bad input: case name, the figure that must fail, then the settings that spoil the input
bad_case() {
  local name=$1 expected=$2
  shift 2
  local folder=$build/$name
  mkdir -p $folder
  echo "case $name: $*"
  env "$@" MODE=func CORNER=slow FLAT_OUT=$folder $PNR scripts/flat_timing.tcl > $folder/session.log 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -Eq "^  $expected +.*FAIL$" $folder/summary.txt 2>/dev/null; then
    echo "case $name: fails on '$expected' as it should"
    grep 'FAIL$' $folder/summary.txt | sed 's/^/    /'
    passed=$((passed + 1))
  else
    echo "case $name: FAILED, exit $status without a failure of '$expected', see $folder/session.log"
    failed=$((failed + 1))
  fi
}

# Partition parasitics left out of one copy
bad_case spef_left_out "parasitics drivers with loads left" "PART_SPEF_PATHS=u_part0 u_part1 u_part2"

# Partition parasitics read twice for one copy, with the wrong -path, and never for the last
bad_case spef_wrong_path "parasitics u_part2" "PART_SPEF_PATHS=u_part0 u_part1 u_part2 u_part2"

# Partition netlist left out, so the copies have no module to link
echo "// no module" > $build/empty.v
bad_case netlist_left_out "link" "PART_NETLIST=$build/empty.v"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
