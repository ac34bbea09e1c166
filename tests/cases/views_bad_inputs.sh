#!/usr/bin/env bash
# Runs the delivered SDC check, the timing model check and the model margin
# on views with one deliberate fault each. Each must fail with its own line.
# usage: tests/cases/views_bad_inputs.sh [BUILD]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${1:-build/sru}
views=$build/handoff
out=${CHECKS_OUT:-build/checks}
bad=$out/bad_views
export CHECKS_OUT=$bad/out

for input in "$build/final.def" "$build/final.odb" "$build/final.spef" "$build/final.sdc" \
    "$views/sru_func_ss.sdc" "$views/sru_func_ss.lib" "$views/margin_func_ss/block.tsv" "$views/margin_func_ss/wrapper.tsv"; do
  if [[ ! -s $input ]]; then
    echo "bad inputs: cannot read $input"
    exit 1
  fi
done
rm -rf "$bad"
mkdir -p "$bad/sdc" "$bad/model" "$bad/margin"

caught=0
missed=0
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  echo "== $name: $*"
  "$@" | tee "$bad/$name.out"
  local status=${PIPESTATUS[0]}
  if [[ $status -ne 0 ]] && grep -Eq "^FAIL .*$pattern" "$bad/$name.out"; then
    caught=$((caught + 1))
  else
    echo "== $name: missed, exit $status, expected a failure matching '$pattern'"
    missed=$((missed + 1))
  fi
}

# delivered SDC: the west inputs' max delay 2 ps longer, functional mode only
if python3 tests/cases/delivered_sdc_changed.py "$views/sru_func_ss.sdc" "$bad/sdc/sru_func_ss.sdc"; then
  expect_failure delivered_sdc 'delivered_sdc: SS func .* values over 0.5 ps' \
    checks/delivered_sdc.sh SS "$build/final.def" "$build/final.spef" "$bad/sdc" func
else
  echo "== delivered_sdc: bad input not made"
  missed=$((missed + 1))
fi

# timing model: the setup arc of lookup0_req_valid 20 ps longer
cp "$views/sru_func_ss.sdc" "$bad/model/"
if python3 tests/cases/model_arc_changed.py "$views/sru_func_ss.lib" "$bad/model/sru_func_ss.lib" lookup0_req_valid; then
  expect_failure timing_model 'timing_model: SS .* [1-9][0-9]* values outside' \
    checks/timing_model.sh SS "$build/final.odb" "$build/final.spef" "$build/final.sdc" "$bad/model" func
else
  echo "== timing_model: bad input not made"
  missed=$((missed + 1))
fi

# model margin: the model 3 ps optimistic on an output, then 25 ps on an input
margin_case() {
  local name=$1 port=$2 step=$3
  awk -F '\t' -v OFS='\t' -v port="$port" -v step="$step" '$1 == port { $3 += step } { print }' \
    "$views/margin_func_ss/wrapper.tsv" > "$bad/margin/$name.tsv"
  cp "$views/sru_func_ss.lib" "$bad/margin/$name.lib"
  expect_failure "$name" "model_margin: $port setup is [0-9.]+ ps better" \
    python3 views/model_margin.py SS "$bad/margin/$name.lib" "$views/margin_func_ss/block.tsv" "$bad/margin/$name.tsv"
}
margin_case margin_output lookup0_rsp_valid 3
margin_case margin_input lookup0_req_valid 25

echo "bad inputs: $caught caught, $missed missed"
[[ $missed -eq 0 ]]
