#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -u
cd "$(dirname "$0")/.."

# Arguments: design description, netlist, work folder, then black boxes
design=$1
netlist=$2
work=$3
shift 3
black_boxes="$*"
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
threads=${THREADS:-4}
budget=${EQUIV_BUDGET:-240}

root=$(pwd -P)
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
macros="fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeram7_256x256"

fail() {
  echo "equivalence: $*"
  echo "equivalence: FAIL"
  exit 1
}

[ -f "$design" ] || fail "no design description at $design"
[ -f "$netlist" ] || fail "no netlist at $netlist"
level=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") || fail "cannot read $design"
clocks=$(python3 -c 'import json, sys; print(", ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design")
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# Resolve the work folder, because eqcheck refuses a path through a symbolic link
mkdir -p "$work" || fail "cannot make $work"
work=$(cd -P "$work" && pwd)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "equivalence: $netlist against the RTL of $level, clocks $clocks, in $work"

# Write the reference from the RTL, without scan_out and with the macros as boxes
libraries=()
box_options=()
for macro in $macros; do
  libraries+=("$lib_dir/$macro.lib")
  box_options+=(--blackbox "$macro")
done
for box in $black_boxes; do
  box_options+=(--blackbox "$box")
done
start=$(date +%s)
(cd "$root" && $gatesyn ref --top "$level" --threads "$threads" --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
  $(printf -- '--lib %s ' "${libraries[@]}") "${box_options[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources) > "$work/ref.log" 2>&1 \
  || { tail -5 "$work/ref.log"; fail "the reference was not written"; }
echo "equivalence: reference written, findings: $(cut -d' ' -f1 "$work/in/findings.txt" | sort | uniq -c | xargs)"

# Copy the netlist with scan_out turned into an internal wire
python3 - "$netlist" "$work/in/net.v" <<'EOF' || fail "cannot copy $netlist without scan_out"
import re, sys
text = open(sys.argv[1]).read()
start = text.index("(")
end = text.index(");")
names = [name.strip() for name in text[start + 1:end].split(",")]
if "scan_out" not in names:
    sys.exit("no scan_out port")
head = text[:start + 1] + ",\n    ".join(name for name in names if name != "scan_out")
body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", text[end:], count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out declaration")
open(sys.argv[2], "w").write(head + body)
EOF

# Copy the synthesis hints, where synthesis left them
hints=""
if [ -d "$root/build/synth/$level/hints" ]; then
  cp -r "$root/build/synth/$level/hints" "$work/in/hints"
  hints="hints: ['in/hints']"
fi

# Write the job file
cell_libraries=()
for vt in RVT LVT SLVT; do
  cell_libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
liberty=$(printf "'%s', " "${cell_libraries[@]}" "${libraries[@]}")
# Turn the control rule off for several asynchronous clocks, as the tool requires; glitches and crossings
# are then left to the crossing check of the sign-off
control=""
[[ "$clocks" == *,* ]] && control="control_rule: off"
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock_gates: as_enables
clock: [$clocks]
constants: {scan_en: 0}
$control
$hints
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

# Run in the real folder, with an outer limit in case the budget is overrun
cd "$work"
timeout $((budget + 120)) $eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -m1 'Verdict:' run.log | sed 's/^.*\] //' | cut -c1-600
case $status in
  0) echo "equivalence: PASS in $seconds s"; exit 0 ;;
  1) fail "not equivalent after $seconds s, see $work/run.log" ;;
  2) fail "no answer within the budget of $budget s ($seconds s), which counts as a failure" ;;
  124) fail "stopped after $seconds s, past the budget" ;;
  *) fail "eqcheck ended with exit $status after $seconds s, see $work/run.log" ;;
esac
