#!/usr/bin/env bash
# usage: checks/cell_models.sh DIR
# The kit models exist for RVT only. Copies renamed for LVT and SLVT are made
# in DIR at run time, and the list of model files is printed.
set -euo pipefail

dir=$1
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$dir"

models=("$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v)
[[ -f ${models[0]} ]] || { echo "no kit models in $kit" >&2; exit 1; }
for vt in R L SL; do
  for model in "${models[@]}"; do
    copy=$dir/$vt.$(basename "$model")
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$copy"
    echo "$copy"
  done
done
