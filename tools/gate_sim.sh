#!/usr/bin/env bash
# Netlist simulation with the kit's cell models

set -u

# Arguments: --top NAME --work DIR [--define NAME]... [--netlist FILE]... then sources and plusargs
poppy=${POPPY:-poppy}
threads=${THREADS:-4}
verilog=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog

top=""
work=""
defines=()
netlists=()
rest=()
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --define) defines+=("-D" "$2"); shift 2 ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    *) rest+=("$1"); shift ;;
  esac
done
if [ -z "$top" ] || [ -z "$work" ]; then
  echo "gate_sim: give --top and --work"
  exit 2
fi
mkdir -p "$work"

# Map the LVT and SLVT cells onto the RVT models, the only ones the kit has; the three share one function
copies=()
for netlist in "${netlists[@]}"; do
  if [ ! -f "$netlist" ]; then
    echo "gate_sim: no netlist at $netlist"
    exit 2
  fi
  copy="$work/netlist${#copies[@]}.v"
  sed -E 's/^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$copy"
  copies+=("$copy")
done

# Take the cell models with their tables, the empty fill and tap cells, then the macros
models=(
  "$verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$verilog/stdcell/empty.v"
  "$verilog/fakeram_256x128.v"
  "$verilog/fakeram7_256x32.v"
  "$verilog/fakeram_256x64.v"
  "$verilog/fakeram7_256x256.v"
)

# Run without specify blocks, from X, with the simulator's exit code
exec $poppy sim --threads "$threads" -nospecify --top "$top" "${defines[@]}" "${models[@]}" "${copies[@]}" "${rest[@]}"
