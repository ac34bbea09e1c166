#!/usr/bin/env bash
# usage: tools/model_probe/run.sh WORK
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$1"
cd "$1"
cp "$here/wrapper.v" .

slack() {
  local value
  value=$("$@" | sed -n 's/^setup slack of c: //p')
  [[ -n $value ]] || { echo "model probe: no slack from $*" >&2; exit 1; }
  echo "$value"
}

# The netlists use the LVT cells; the other flavours are the same netlist
# with the suffix of the probed cell changed.
printf '%-12s %-6s %12s %12s %12s\n' netlist vt laypnr model sta
for netlist in full_adder half_adder inverter; do
  for vt in L R SL; do
    sed -E "s/^(  (FAx1|HAxp5|NAND2xp5)_ASAP7_75t_)L /\1$vt /" "$here/$netlist.v" > "${netlist}_$vt.v"
    flat=$(slack env NETLIST=${netlist}_$vt.v OUT=${netlist}_$vt.lib laypnr -no_init -exit "$here/probe.tcl")
    model=$(slack env MODEL=${netlist}_$vt.lib laypnr -no_init -exit "$here/probe.tcl")
    reference=$(slack env NETLIST=${netlist}_$vt.v sta -no_init -exit "$here/probe.tcl")
    printf '%-12s %-6s %12s %12s %12s\n' "$netlist" "$vt" "$flat" "$model" "$reference"
  done
done
