#!/usr/bin/env python3
"""Registers of a reverse-map bank whose halves lie in two rows, against the spine between them.

usage: checks/spine_bank.py DEF
"""

import re
import sys

MACRO_WIDTH = 16.72
MACRO_HEIGHT = 84.0
MACRO = re.compile(r"u_rm_xbar\.gen_rm_bank\[(\d+)\]\.u_rm_bank\.u_way\d\.gen_macro\[\d+\]\.u_macro$")
REGISTER = re.compile(r"u_rm_xbar\.gen_rm_bank\[(\d+)\]\.u_rm_bank\.")


def fail(message):
    print(f"FAIL spine_bank: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not components:
        fail(f"{sys.argv[1]}: no UNITS or COMPONENTS")
    scale = float(units.group(1))

    macros = {}
    registers = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components.group(1), re.S | re.M):
        name, master, rest = match.group(1).replace("\\", ""), match.group(2), match.group(3)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        if not place:
            continue
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        found = MACRO.match(name)
        if found:
            macros.setdefault(int(found.group(1)), []).append((x, y))
            continue
        found = REGISTER.match(name)
        if found and master.startswith(("SDFH", "DFF")):
            registers.setdefault(int(found.group(1)), []).append((x, y))
    if not macros:
        fail("no reverse-map macros in the DEF")

    checked = 0
    for bank in sorted(macros):
        rows = sorted({y for _, y in macros[bank]})
        if len(rows) == 1:
            continue
        if len(rows) != 2 or not registers.get(bank):
            fail(f"bank {bank}: macros in rows {rows}, {len(registers.get(bank, []))} registers")
        low = rows[0] + MACRO_HEIGHT
        high = rows[1]
        west = min(x for x, _ in macros[bank])
        east = max(x for x, _ in macros[bank]) + MACRO_WIDTH
        points = registers[bank]
        inside = sum(1 for x, y in points if west <= x <= east and low <= y <= high)
        centre_x = sum(x for x, _ in points) / len(points)
        centre_y = sum(y for _, y in points) / len(points)
        message = (f"bank {bank}: {inside} of {len(points)} registers in the spine between its halves "
                   f"({west:.1f} to {east:.1f}, {low:.1f} to {high:.1f} um), centre ({centre_x:.1f}, {centre_y:.1f}) um")
        if not (west <= centre_x <= east and low <= centre_y <= high) or 2 * inside < len(points):
            fail(message)
        print(f"PASS spine_bank: {message}")
        checked += 1
    if checked == 0:
        print("PASS spine_bank: no reverse-map bank spans two rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
