#!/usr/bin/env bash
# The header check on a bad input: the routed top with one group-exponent register of the matrix store cut off
# its data, which must fail on group exponents and on nothing else

set -u
cd "$(dirname "$0")/../.."
build=build/header_netlist_bad
part_netlist=${PART_NETLIST:-build/lcs_part/final.v}
top_netlist=${TOP_NETLIST:-build/lcs_top/final.v}
register='u_matrix_store.matrix_group_exponent[0][3]'

mkdir -p $build
if [ ! -f "$top_netlist" ]; then
  echo "no netlist at $top_netlist"
  echo "header-netlist-bad: FAIL"
  exit 1
fi

# Tie the register's D input low, so that group 0's exponent loses its bit 3
python3 - "$top_netlist" "$build/lcs_top_bad.v" "$register" <<'PYTHON'
import re
import sys

source, target, register = sys.argv[1:]
text = open(source).read()
start = text.find("\\" + register)
if start < 0:
    sys.exit(f"no register {register} in {source}")
end = text.index(";", start)
cell = text[start:end]
cut, count = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", cell)
if count != 1:
    sys.exit(f"register {register} has {count} D pins")
open(target, "w").write(text[:start] + cut + text[end:])
print(f"header-netlist-bad: {register} tied low in {target}")
PYTHON
test $? -eq 0 || { echo "header-netlist-bad: FAIL, the netlist could not be cut"; exit 1; }

HEADER_BUILD=$build RUNS=fullscale bash tests/header_netlist/run.sh "$part_netlist" $build/lcs_top_bad.v \
  > $build/run.log 2>&1
status=$?
cat $build/run.log
groups=$(grep -cE '^ERROR at [0-9.]+ ns: period [0-9]+: group 0 exponent' $build/fullscale/sim.log 2>/dev/null)
others=$(grep -E '^ERROR at' $build/fullscale/sim.log 2>/dev/null | grep -cvE 'group [0-3] exponent')
if [ $status -ne 0 ] && [ "${groups:-0}" -gt 0 ] && [ "${others:-0}" -eq 0 ]; then
  echo "header-netlist-bad: PASS, the check fails on $groups group 0 exponent errors and nothing else"
  exit 0
fi
echo "header-netlist-bad: FAIL, exit $status with ${groups:-0} group 0 exponent errors and ${others:-0} others"
exit 1
