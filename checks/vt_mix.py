#!/usr/bin/env python3
"""Threshold mix of a placed DEF or a flat gate-level netlist.

Every standard cell counts, fill, tap and decap cells excepted. Macros carry
no threshold flavour and are left out too.
"""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R|SRAM)$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "assign", "supply0", "supply1",
                "parameter", "localparam"}


class Unreadable(Exception):
    pass


def def_masters(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise Unreadable("no COMPONENTS section")
    declared = int(match.group(1))
    masters = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unparsed component '{statement[:60]}'")
        masters.append(words[2])
    if len(masters) != declared:
        raise Unreadable(f"COMPONENTS declares {declared}, found {len(masters)}")
    return masters


def netlist_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M)
    if len(modules) != 1:
        raise Unreadable(f"expected one flat module, found {len(modules)}")
    body = re.search(r"\bmodule\b.*?\);(.*)\bendmodule\b", text, re.S)
    if not body:
        raise Unreadable("no module body")
    masters = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in DECLARATIONS:
            continue
        instance = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)\s*\(", statement)
        if not instance:
            raise Unreadable(f"unparsed statement '{statement[:60]}'")
        masters.append(instance.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed DEF or flat netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            text = handle.read()
        if re.search(r"^DESIGN\s+\S+\s*;", text, re.M):
            masters = def_masters(text)
        else:
            masters = netlist_masters(text)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"FAIL vt_mix: cannot read {arguments.design}: {error}")
        return 1

    counts = Counter()
    for master in masters:
        if PHYSICAL.match(master):
            counts["physical"] += 1
            continue
        match = CELL.match(master)
        if match:
            counts[FLAVOURS.get(match.group(1), "other")] += 1
        else:
            counts["macro"] += 1

    counted = sum(counts[name] for name in ("SLVT", "LVT", "RVT", "other"))
    if counted == 0:
        print(f"FAIL vt_mix: no standard cells in {arguments.design}")
        return 1
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for name in ("SLVT", "LVT", "RVT", "other"):
        print(f"{name:8} {counts[name]:8d} {100.0 * counts[name] / counted:6.1f}%")
    print(f"counted {counted}, not counted: {counts['physical']} fill, tap and decap, {counts['macro']} macros")

    share = 100.0 * counts["SLVT"] / counted
    if share > arguments.limit:
        print(f"FAIL vt_mix: SLVT {share:.1f}% of {counted} cells, above {arguments.limit:g}%")
        return 1
    print(f"PASS vt_mix: SLVT {share:.1f}% of {counted} cells, limit {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
