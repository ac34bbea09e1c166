#!/usr/bin/env bash
# usage: checks/delivered_sdc.sh SS|FF DESIGN.def SPEF VIEWS_DIR [MODE...]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${CHECKS_OUT:-$root/build/checks}
limit=${CHECK_TIME_LIMIT:-1800}
corner=${1:-}
design=${2:-}
spef=${3:-}
views=${4:-}
view=${VIEW_NAME:-sru}
modes=(func shift)
if [[ $# -gt 4 ]]; then
  modes=("${@:5}")
fi
tolerance=0.5

fail() {
  echo "FAIL delivered_sdc: $*"
  exit 1
}

[[ $corner == SS || $corner == FF ]] || fail "corner '$corner' is neither SS nor FF"
for input in "$design" "$spef"; do
  [[ -s $input ]] || fail "cannot read '$input'"
done
mkdir -p "$out" || fail "cannot write $out"
lower=${corner,,}

# both constraint sets of every mode, side by side, one thread each
pids=()
names=()
for mode in "${modes[@]}"; do
  delivered=$views/${view}_${mode}_$lower.sdc
  [[ -s $delivered ]] || fail "cannot read $delivered"
  [[ -s $root/constraints/sru_$mode.sdc ]] || fail "no sign-off constraints for mode '$mode'"
  for kind in signoff delivered; do
    sdc=$root/constraints/sru_$mode.sdc
    [[ $kind == delivered ]] && sdc=$delivered
    name=delivered_sdc_${mode}_${corner}_$kind
    rm -f "$out/$name.tsv"
    CORNER=$corner MODE=$mode SDC=$sdc DESIGN=$design SPEF=$spef OUT=$out/$name.tsv \
      timeout "$limit" openroad -no_init -no_splash -threads 1 -exit "$root/checks/port_slack.tcl" > "$out/$name.log" 2>&1 &
    pids+=($!)
    names+=("$name")
  done
done
for index in "${!pids[@]}"; do
  wait "${pids[$index]}"
  status=$?
  name=${names[$index]}
  if [[ $status -eq 124 ]]; then
    fail "time-out after $limit s, see $out/$name.log"
  elif [[ $status -ne 0 || ! -s $out/$name.tsv ]]; then
    fail "$name: exit $status, $(grep -m1 -E '^(FAIL|Error|\[ERROR)' "$out/$name.log"), see $out/$name.log"
  fi
done

# every port of every mode within the tolerance
results=()
failed=0
for mode in "${modes[@]}"; do
  name=delivered_sdc_${mode}_${corner}
  python3 "$root/checks/compare_slack.py" "$out/${name}_signoff.tsv" "$out/${name}_delivered.tsv" $tolerance \
    "with the sign-off SDC" "with the delivered SDC" > "$out/$name.txt" 2>&1
  status=$?
  sed "s/^/$mode: /" "$out/$name.txt"
  summary=$(grep -m1 '^compared ' "$out/$name.txt")
  if [[ $status -ne 0 || -z $summary ]]; then
    failed=1
  fi
  results+=("$mode ${summary:-not compared}")
done

joined=$(printf '%s; ' "${results[@]}")
if [[ $failed -ne 0 ]]; then
  fail "$corner ${joined%; }"
fi
echo "PASS delivered_sdc: $corner ${joined%; }"
