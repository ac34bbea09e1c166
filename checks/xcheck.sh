#!/usr/bin/env bash
# usage: checks/xcheck.sh rtl [RTL_DIR] | checks/xcheck.sh netlist NETLIST
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${CHECKS_OUT:-$root/build/checks}
limit=${CHECK_TIME_LIMIT:-900}
mode=${1:-}

fail() {
  echo "FAIL xcheck $mode: $*"
  exit 1
}

mkdir -p "$out" || fail "cannot write $out"
sources=$out/xcheck_$mode.sources
libraries=$out/xcheck_$mode.libraries
log=$out/xcheck_$mode.log

# Macro defines of the design (CHECK_DEFINES, name=value each) go in a file
# read ahead of the package, since every source is one compilation unit.
defines=$out/xcheck_$mode.defines.sv
: > "$defines"
for define in ${CHECK_DEFINES:-}; do
  echo "\`define ${define%%=*} ${define#*=}" >> "$defines"
done

# file lists
case $mode in
  rtl)
    rtl=${2:-${CHECK_RTL_DIR:-$root/rtl}}
    [[ -f $rtl/sru_pkg.sv ]] || fail "no RTL in $rtl"
    {
      [[ -s $defines ]] && echo "$defines"
      echo "$rtl/sru_pkg.sv"
      ls "$rtl"/*.sv | grep -v '/sru_pkg\.sv$'
      echo "$root/tb/models/asap7_cells.sv"
      echo "$root/tb/models/fakeram_256x128.sv"
      echo "$root/checks/xcheck_tb.sv"
    } > "$sources"
    : > "$libraries"
    ;;
  netlist)
    netlist=${2:-}
    [[ -f $netlist ]] || fail "no netlist '$netlist'"
    "$root/checks/cell_models.sh" "$out/cells" > "$libraries" || fail "no cell models"
    {
      [[ -s $defines ]] && echo "$defines"
      printf '%s\n' "${CHECK_RTL_DIR:-$root/rtl}/sru_pkg.sv" "$netlist" "$root/tb/models/fakeram_256x128.sv" \
        "$root/checks/xcheck_tb.sv"
    } > "$sources"
    ;;
  *)
    echo "usage: $0 rtl [RTL_DIR] | netlist NETLIST" >&2
    exit 2
    ;;
esac

# run
timeout "$limit" "$root/tools/check_sim.sh" "$log" sru_xcheck_tb "$sources" "$libraries"
status=$?
[[ $status -eq 124 ]] && fail "time-out after $limit s, see $log"

result=$(grep -E '^XCHECK (PASS|FAIL)' "$log" | tail -n 1)
grep -E '^XCHECK unknown' "$log" | head -n 5
if [[ $status -ne 0 ]]; then
  fail "simulator exit $status${result:+, $result}, see $log"
fi
case $result in
  "XCHECK PASS"*) echo "PASS xcheck $mode: ${result#XCHECK PASS: }" ;;
  "XCHECK FAIL"*) fail "${result#XCHECK FAIL: }" ;;
  *) fail "no result line, see $log" ;;
esac
