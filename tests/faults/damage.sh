#!/usr/bin/env bash
# usage: tests/faults/damage.sh FAULT FILE [CHAINS]
# Deliberate test bugs for the design checks, planted in a built file.
set -euo pipefail

fault=${1:-}
file=${2:-}
[[ -s $file ]] || { echo "damage: cannot read '$file'"; exit 1; }

# The file is edited in place. A path that leads through a link (the build
# folder of a checkout) is refused, because only the copy that sign-off
# makes for a fault may be damaged.
folder=$(dirname "$file")
if [[ $file == /* || $(cd "$folder" && pwd -P) != "$(pwd -P)/$folder" ]]; then
  echo "damage: $file is not a plain relative path in this copy"
  exit 1
fi
before=$(sha256sum < "$file")
damaged=$file.damaged

case $fault in
  # core short by a quarter
  short_core)
    awk '/^DIEAREA/ { top = $8 * 3 / 4 } /^ROW/ && $5 >= top { next } { print }' "$file" > "$damaged"
    ;;

  # every RVT cell made SLVT
  all_slvt)
    sed -E 's/^(\s+- \S+ \w+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' "$file" > "$damaged"
    ;;

  # smallest RVT buffers in the clock tree
  weak_clock_tree)
    sed -E 's/^(\s+- clkbuf_\S+ )BUF\w+_ASAP7_75t_\w+ /\1BUFx2_ASAP7_75t_R /' "$file" > "$damaged"
    ;;

  # The first flop of chain 4 loses its scan enable. The chain order stays
  # intact, so only the shift shows the fault.
  scan_enable_low)
    chains=${3:-}
    [[ -s $chains ]] || { echo "damage: cannot read chain file '$chains'"; exit 1; }
    flop=$(awk '/^chain 4 / { getline; print; exit }' "$chains")
    [[ -n $flop ]] || { echo "damage: no chain 4 in $chains"; exit 1; }
    FLOP=$flop perl -0pe 's/(\\\Q$ENV{FLOP}\E\s*\([^;]*?\.SE\()[^()]+(\))/${1}1\x27b0$2/' "$file" > "$damaged"
    ;;

  # CTRL enables crossed
  crossed_enables)
    python3 - "$file" "$damaged" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
cells = [re.search(rf"\\u_regs\.{name}\$\S*\s*\([^;]*?\.D\((\S+?)\)", text) for name in ("ctrl_counter_enable", "ctrl_synonym_enable")]
if not all(cells):
    sys.exit("damage: no CTRL enable flops in the netlist")
first, second = sorted(cells, key=lambda cell: cell.start())
pieces = [text[:first.start(1)], second.group(1), text[first.end(1):second.start(1)], first.group(1), text[second.end(1):]]
open(sys.argv[2], "w").write("".join(pieces))
PYTHON
    ;;

  *)
    echo "damage: unknown fault '$fault'"
    exit 1
    ;;
esac

if [[ $(sha256sum < "$damaged") == "$before" ]]; then
  echo "damage: $fault changed nothing in $file"
  exit 1
fi
mv "$damaged" "$file"
echo "damage: $fault planted in $file"
