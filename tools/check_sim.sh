#!/usr/bin/env bash
# check_sim.sh LOG TOP SOURCES LIBRARIES [+PLUSARG ...]
# SOURCES and LIBRARIES list one file a line; modules of LIBRARIES are never tops.
set -euo pipefail

log=$1
top=$2
sources=$3
libraries=$4
shift 4

arguments=()
while read -r file; do
  [[ -n $file ]] && arguments+=("$file")
done < "$sources"
while read -r file; do
  [[ -n $file ]] && arguments+=(-v "$file")
done < "$libraries"

# four states, zero delay, cells start unknown
poppy sim --top "$top" --seed 1 -nospecify --threads 4 --build-threads 4 \
  "${arguments[@]}" "$@" > "$log" 2>&1
