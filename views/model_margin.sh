#!/usr/bin/env bash
# usage: views/model_margin.sh SS|FF func|shift MODEL.lib DELIVERED.sdc DESIGN.odb SPEF WORK
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
tool=${OPENROAD_EXE:-openroad}
corner=$1
mode=$2
model=$3
delivered=$4
design=$5
spef=$6
work=$7
[[ $mode == func || $mode == shift ]] || { echo "FAIL model_margin: mode '$mode' is neither func nor shift"; exit 1; }

rm -rf "$work"
mkdir -p "$work" || exit 1
python3 "$root/checks/timing_model.py" wrapper "$model" sru sru_top "$work/top.v" || exit 1
python3 "$root/checks/timing_model.py" constraints "$delivered" "$work/ports.sdc" || exit 1

# port slack of the routed block and of the model, side by side
env CORNER=$corner MODE=$mode SDC="$work/ports.sdc" OUT="$work/block.tsv" DESIGN="$design" SPEF="$spef" \
  "$tool" -no_init -threads 2 -exit "$root/checks/port_slack.tcl" > "$work/block.log" 2>&1 &
block=$!
env CORNER=$corner MODE=$mode SDC="$work/ports.sdc" OUT="$work/wrapper.tsv" NETLIST="$work/top.v" TOP=sru_top MODEL="$model" \
  "$tool" -no_init -threads 2 -exit "$root/checks/port_slack.tcl" > "$work/wrapper.log" 2>&1
wrapper=$?
wait $block || { echo "FAIL model_margin: block timing, see $work/block.log"; exit 1; }
[[ $wrapper -eq 0 ]] || { echo "FAIL model_margin: model timing, see $work/wrapper.log"; exit 1; }

cp "$model" "$work/generated.lib"
python3 "$root/views/model_margin.py" "$corner $mode" "$model" "$work/block.tsv" "$work/wrapper.tsv"
