#!/bin/sh
# The pin order check on a routed DEF with one pin moved by one M6 track
# (0.128 um along the west edge). The check must fail and name the pin.
set -u
def=${1:?usage: pin_moved.sh ROUTED.def}
out=${CHECKS_OUT:-build/checks}/pin_moved
mkdir -p "$out"

python3 - "$def" "$out/moved.def" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
pattern = r"(- lookup0_req_valid \+ NET lookup0_req_valid .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)"
match = re.search(pattern, text, re.S)
if not match:
    sys.exit("pin_moved.sh: no lookup0_req_valid pin in the DEF")
moved = text[:match.start(2)] + str(int(match.group(2)) + 128) + text[match.end(2):]
open(sys.argv[2], "w").write(moved)
PYTHON

if python3 views/pin_order.py check views/sru.pins --def "$out/moved.def" > "$out/check.log"; then
    echo "FAIL pin_moved: the pin order check passed a moved pin"
    exit 1
fi
if ! grep -q "pin lookup0_req_valid is west" "$out/check.log"; then
    echo "FAIL pin_moved: the pin order check failed without naming the moved pin"
    exit 1
fi
echo "PASS pin_moved: the pin order check caught the moved pin: $(head -1 "$out/check.log")"
