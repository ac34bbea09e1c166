#!/usr/bin/env bash
# usage: tools/model_probe/run.sh WORK
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$1"
cd "$1"
cp "$here/wrapper.v" .
for netlist in full_adder inverter; do
  flat=$(NETLIST=$here/$netlist.v OUT=$netlist.lib laypnr -no_init -exit "$here/probe.tcl" | grep '^setup slack')
  model=$(MODEL=$netlist.lib laypnr -no_init -exit "$here/probe.tcl" | grep '^setup slack')
  echo "$netlist: flat ${flat#setup slack of c: }, model ${model#setup slack of c: }"
done
