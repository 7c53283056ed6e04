#!/usr/bin/env bash
# Netlist simulation with the project's macro models

set -u

# Arguments: --top NAME --work DIR [--netlist FILE]... [--model FILE]... then sources, simulator options and plusargs
simulator=${SIM:-poppy sim}
threads=${THREADS:-4}
verilog=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog

top=""
work=""
netlists=()
swaps=()
rest=()
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    --model) swaps+=("$2"); shift 2 ;;
    *) rest+=("$1"); shift ;;
  esac
done
if [ -z "$top" ] || [ -z "$work" ]; then
  echo "netlist_sim: give --top and --work"
  exit 2
fi
mkdir -p "$work"

# Map the LVT and SLVT cells onto the RVT models, the only ones the kit has
copies=()
for netlist in "${netlists[@]}"; do
  if [ ! -f "$netlist" ]; then
    echo "netlist_sim: no netlist at $netlist"
    exit 2
  fi
  copy="$work/netlist${#copies[@]}.v"
  sed -E 's/^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$copy"
  copies+=("$copy")
done

# Take the kit's cell models, but the testbench's macro models: the kit's own OR each write into the old word,
# which a memory test reads as a fault
models=(
  "$verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$verilog/stdcell/empty.v"
)
for macro in fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeram7_256x256; do
  model=tb/models/$macro.v
  for swap in "${swaps[@]}"; do
    if [ "$(basename "$swap")" = "$macro.v" ]; then
      model=$swap
    fi
  done
  models+=("$model")
done

# Run without specify blocks, with the simulator's exit code
exec $simulator --threads "$threads" -nospecify --top "$top" "${models[@]}" "${copies[@]}" "${rest[@]}"
