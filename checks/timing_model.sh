#!/usr/bin/env bash
# usage: checks/timing_model.sh SS|FF DESIGN.odb SPEF FINAL.sdc VIEWS_DIR [func|shift]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${CHECKS_OUT:-$root/build/checks}
limit=${CHECK_TIME_LIMIT:-1800}
tool=${OPENROAD_EXE:-openroad}
corner=${1:-}
design=${2:-}
spef=${3:-}
final_sdc=${4:-}
views=${5:-}
mode=${6:-func}
view=${VIEW_NAME:-sru}

fail() {
  echo "FAIL timing_model: $*"
  exit 1
}

[[ $corner == SS || $corner == FF ]] || fail "corner '$corner' is neither SS nor FF"
[[ $mode == func || $mode == shift ]] || fail "mode '$mode' is neither func nor shift"
lower=${corner,,}
model=$views/${view}_${mode}_$lower.lib
delivered=$views/${view}_${mode}_$lower.sdc
for input in "$design" "$spef" "$final_sdc" "$model" "$delivered"; do
  [[ -s $input ]] || fail "cannot read '$input'"
done
work=$out/timing_model_${mode}_$corner
rm -rf "$work"
mkdir -p "$work" || fail "cannot write $work"

python3 "$root/checks/timing_model.py" wrapper "$model" sru sru_top "$work/top.v" || exit 1
python3 "$root/checks/timing_model.py" constraints "$delivered" "$work/ports.sdc" || exit 1

run() {
  local name=$1 script=$2
  shift 2
  env CORNER=$corner MODE=$mode OUT=$work/$name.tsv "$@" \
    timeout "$limit" "$tool" -no_init -threads 4 -exit "$root/checks/$script" > "$work/$name.log" 2>&1
  local status=$?
  if [[ $status -eq 124 ]]; then
    fail "$name: time-out after $limit s, see $work/$name.log"
  elif [[ $status -ne 0 || ! -s $work/$name.tsv ]]; then
    fail "$name: exit $status, $(grep -m1 -E '^(FAIL|Error|\[ERROR)' "$work/$name.log"), see $work/$name.log"
  fi
}

# routed block, wrapper with the model, and the model's clock insertion
run block port_slack.tcl SDC="$work/ports.sdc" DESIGN="$design" SPEF="$spef"
run wrapper timing_model.tcl SDC="$work/ports.sdc" NETLIST="$work/top.v" TOP=sru_top MODEL="$model" PATHS="$work/paths"
run latency timing_model.tcl SDC="$delivered" NETLIST="$work/top.v" TOP=sru_top MODEL="$model" LATENCY="$work/latency.txt"

# Both modes share the clock tree and its derates, so the report from the
# final SDC serves the shift models too.
CHECKS_OUT=$work "$root/checks/insertion_delay.sh" "$corner" "$design" "$final_sdc" "$spef" > "$work/insertion.txt"
grep -q '^PASS insertion_delay\|^FAIL insertion_delay: .*above' "$work/insertion.txt" ||
  fail "no insertion delay report, $(tail -n 1 "$work/insertion.txt")"

python3 "$root/checks/timing_model.py" compare "$corner $mode" "$model" "$work/block.tsv" "$work/wrapper.tsv" \
  "$work/paths_max.json" "$work/paths_min.json" "$work/latency.txt" "$delivered" "$work/insertion.txt" > "$work/compare.txt"
status=$?
grep -v '^PASS\|^FAIL' "$work/compare.txt"
result=$(grep -E '^(PASS|FAIL) timing_model' "$work/compare.txt" | tail -n 1)
[[ -n $result ]] || fail "no result, exit $status, see $work/compare.txt"
echo "$result"
[[ $status -eq 0 && $result == PASS* ]]
