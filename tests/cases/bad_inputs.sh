#!/usr/bin/env bash
# Makes a bad input for each design check from the block's own build outputs
# and runs the check on it. Every check must fail with its own failing line.
# usage: tests/cases/bad_inputs.sh [SYNTH_NETLIST [PLACED_DEF [PLACED_SDC [CHAINS]]]]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${CHECKS_OUT:-build/checks}
bad=$out/bad
export CHECKS_OUT=$bad/out
synth=${1:-build/sru/synth.v}
placed=${2:-build/sru/place.def}
placed_sdc=${3:-build/sru/place.sdc}
chains=${4:-build/sru/flow/results/asap7/sru/base/scan_chains.txt}
platform=$FLOW_HOME/platforms/asap7

for input in "$synth" "$placed" "$placed_sdc" "$chains"; do
  if [[ ! -s $input ]]; then
    echo "bad inputs: cannot read $input"
    exit 1
  fi
done
rm -rf "$bad"
mkdir -p "$bad"

# A check counts as caught only when it fails with the expected line, so a
# check that stops on an unreadable input is not taken for a catch.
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

not_made() {
  echo "== $1: bad input not made"
  missed=$((missed + 1))
}

# x check, RTL: the lookup response valid loses its reset
mkdir -p "$bad/rtl_no_reset"
cp -r rtl "$bad/rtl_no_reset/"
if patch -s -d "$bad/rtl_no_reset" -p1 < tests/cases/xcheck_out_valid_no_reset.patch; then
  expect_failure xcheck_rtl 'unknown control output' checks/xcheck.sh rtl "$bad/rtl_no_reset/rtl"
else
  not_made xcheck_rtl
fi

# x check, netlist: the gate driving lookup0_rsp_valid gets an undriven input
if python3 - "$synth" "$bad/synth_floating_valid.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
gate = re.search(r"\.Y\(lookup0_rsp_valid\),\s*\.A\(\S+?\),\s*\.B\((\S+?)\)", text)
if not gate:
    sys.exit("no two-input gate drives lookup0_rsp_valid")
broken = gate.group(0).replace(f".B({gate.group(1)})", ".B(floating_valid_input)")
open(sys.argv[2], "w").write(text[:gate.start()] + broken + text[gate.end():])
PYTHON
then
  expect_failure xcheck_netlist 'unknown control output' checks/xcheck.sh netlist "$bad/synth_floating_valid.v"
else
  not_made xcheck_netlist
fi

# vt mix: every RVT cell of the placed design made SLVT
sed -E 's/^(\s+- \S+ \w+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' "$placed" > "$bad/place_all_slvt.def"
expect_failure vt_mix 'SLVT [0-9.]+% of [0-9]+ cells, above 25%' python3 checks/vt_mix.py "$bad/place_all_slvt.def"

# outline: the placed design with the die half as wide again
awk '/^DIEAREA/ { $7 = $7 * 3 / 2 } { print }' "$placed" > "$bad/place_wide_die.def"
expect_failure outline_aspect 'placement, aspect [0-9.]+ outside 1 to 1.2' \
  python3 checks/outline.py "$bad/place_wide_die.def"

# outline: the placed design without its top quarter of rows
awk '/^DIEAREA/ { top = $8 * 3 / 4 } /^ROW/ && $5 >= top { next } { print }' "$placed" > "$bad/place_short_core.def"
expect_failure outline_utilization 'placement, utilization [0-9.]+% outside 55 to 65%' \
  python3 checks/outline.py "$bad/place_short_core.def"

# insertion delay: the placed design, which has no clock tree yet
expect_failure insertion_delay 'SS worst insertion delay [0-9]{4,}\.[0-9] ps above 380 ps' \
  checks/insertion_delay.sh SS "$placed" "$placed_sdc"

# scan shift: the stitched netlist of the placed design and three broken chain files
cat > "$bad/write_netlist.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_\${vt}_1x_*.lef]
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $placed
write_verilog $bad/place.v
TCL
${OPENROAD_EXE:-openroad} -no_init -no_splash -exit "$bad/write_netlist.tcl" > "$bad/write_netlist.log" 2>&1
if [[ -s $bad/place.v ]]; then
  # the second and third flop of chain 3 swapped
  awk '/^chain / { chain = $2; line = 0; print; next }
       chain == 3 && ++line == 2 { held = $0; next }
       chain == 3 && line == 3 { print; print held; next }
       { print }' "$chains" > "$bad/chains_swapped.txt"
  expect_failure scan_shift_swapped 'chain 3: flop 2 is ' \
    python3 checks/scan_shift.py "$bad/place.v" "$bad/chains_swapped.txt"

  # the last flop of chain 11 dropped, its length and polarity made to agree
  awk '/^chain 11 / { $6 = $6 - 1; $8 = 1 - $8; drop = $6 + 1; line = 0; print; next }
       /^chain / { drop = 0 }
       drop && ++line == drop { next }
       { print }' "$chains" > "$bad/chains_dropped.txt"
  expect_failure scan_shift_dropped 'chain 11: flop [0-9]+ is .* the chain end in the file' \
    python3 checks/scan_shift.py "$bad/place.v" "$bad/chains_dropped.txt"

  # chain 11 said to shift without inversion, which only the simulation sees
  awk '/^chain 11 / { $8 = 1 - $8 } { print }' "$chains" > "$bad/chains_polarity.txt"
  expect_failure scan_shift_polarity '1 of 12 chains wrong' \
    python3 checks/scan_shift.py "$bad/place.v" "$bad/chains_polarity.txt"
else
  not_made scan_shift
fi

echo "bad inputs: $caught caught, $missed missed"
[[ $missed -eq 0 ]]
