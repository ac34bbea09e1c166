#!/usr/bin/env bash
# usage: checks/insertion_delay.sh SS|FF DESIGN.def SDC [SPEF]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${CHECKS_OUT:-$root/build/checks}
limit=${CHECK_TIME_LIMIT:-1800}
corner=${1:-}
log=$out/insertion_$corner.log

mkdir -p "$out" || { echo "FAIL insertion_delay: cannot write $out"; exit 1; }
CORNER=$corner DESIGN=${2:-} SDC=${3:-} SPEF=${4:-} WORK=$out \
  timeout "$limit" "${OPENROAD_EXE:-openroad}" -no_init -no_splash -threads 4 -exit "$root/checks/insertion_delay.tcl" > "$log" 2>&1
status=$?

grep -E '^(corner|flops|macros|all) ' "$log"
result=$(grep -E '^(PASS|FAIL) insertion_delay' "$log" | tail -n 1)
if [[ $status -eq 124 ]]; then
  echo "FAIL insertion_delay: time-out after $limit s, see $log"
  exit 1
elif [[ -z $result ]]; then
  echo "FAIL insertion_delay: no result, exit $status, see $log"
  exit 1
fi
echo "$result"
[[ $status -eq 0 && $result == PASS* ]]
