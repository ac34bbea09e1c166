#!/usr/bin/env python3
"""Die outline and utilization of a placed or later DEF.

Utilization is the area of standard cells, taps and macros over the core,
which is the bounding box of the placement rows. Fill and decap cells are
left out.
"""

import argparse
import glob
import os
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
TAP = re.compile(r"^TAPCELL")


class Unreadable(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "MACRO":
                sizes[name] = width * height
            else:
                sites[name] = (width, height)
    return sizes, sites


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise Unreadable("no UNITS or no rectangular DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise Unreadable("no ROW statements")

    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise Unreadable("no COMPONENTS section")
    masters = []
    placed_cells = 0
    tree_buffers = 0
    for statement in components.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unparsed component '{statement.strip()[:60]}'")
        masters.append(words[2])
        if words[1].startswith("clkbuf_"):
            tree_buffers += 1
        if ("PLACED" in words or "FIXED" in words) and not (MACRO.match(words[2]) or TAP.match(words[2])):
            placed_cells += 1
    if len(masters) != int(components.group(1)):
        raise Unreadable(f"COMPONENTS declares {components.group(1)}, found {len(masters)}")

    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if nets and re.search(r"\+\s+ROUTED\b", nets.group(1)):
        stage = "routed"
    elif tree_buffers:
        stage = "clock tree"
    elif placed_cells:
        stage = "placement"
    else:
        stage = "floorplan"
    return scale, die, rows, masters, stage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed, clock tree, routed or final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell sizes, again for each")
    parser.add_argument("--utilization", type=float, default=60.0, help="target in percent")
    parser.add_argument("--tolerance", type=float, default=5.0, help="points either side of the target")
    parser.add_argument("--aspect", type=float, nargs=2, default=[1.0, 1.2], metavar=("LOW", "HIGH"))
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
        lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
        lefs.append(os.path.join(platform, "fakeram_256x128.lef"))

    try:
        sizes, sites = lef_sizes(lefs)
        scale, die, rows, masters, stage = read_def(arguments.def_file)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"FAIL outline: cannot read {arguments.def_file}: {error}")
        return 1

    # core: bounding box of the rows
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x) / scale, int(y) / scale
        if site not in sites:
            print(f"FAIL outline: no size for site {site} in the LEFs")
            return 1
        width = (int(count_x) - 1) * int(step_x) / scale + sites[site][0] if int(count_x) > 1 else sites[site][0]
        height = (int(count_y) - 1) * int(step_y) / scale + sites[site][1] if int(count_y) > 1 else sites[site][1]
        left, bottom = min(left, x), min(bottom, y)
        right, top = max(right, x + width), max(top, y + height)
    core_area = (right - left) * (top - bottom)

    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for master in masters:
        if FILL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        if MACRO.match(master):
            macro_area += sizes[master]
        else:
            cell_area += sizes[master]
    if missing:
        print(f"FAIL outline: no LEF size for {', '.join(sorted(missing)[:5])}")
        return 1

    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    aspect = max(die_width, die_height) / min(die_width, die_height)
    utilization = 100.0 * (cell_area + macro_area) / core_area

    low = arguments.utilization - arguments.tolerance
    high = arguments.utilization + arguments.tolerance
    print(f"stage    {stage}")
    print(f"die      {die_width:9.2f} x {die_height:.2f} um, {die_width * die_height:.0f} um2")
    print(f"core     {right - left:9.2f} x {top - bottom:.2f} um, {core_area:.0f} um2")
    print(f"cells    {cell_area:9.0f} um2 (with taps)")
    print(f"macros   {macro_area:9.0f} um2")
    print(f"utilization {utilization:.1f}%, range {low:g} to {high:g}%")
    print(f"aspect   {aspect:.3f} (long side over short side), range {arguments.aspect[0]:g} to {arguments.aspect[1]:g}")

    faults = []
    if not low <= utilization <= high:
        faults.append(f"utilization {utilization:.1f}% outside {low:g} to {high:g}%")
    if not arguments.aspect[0] <= aspect <= arguments.aspect[1]:
        faults.append(f"aspect {aspect:.3f} outside {arguments.aspect[0]:g} to {arguments.aspect[1]:g}")
    if faults:
        print(f"FAIL outline: {stage}, {', '.join(faults)}")
        return 1
    print(f"PASS outline: {stage}, {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f}, "
          f"utilization {utilization:.1f}%")
    return 0

if __name__ == "__main__":
    sys.exit(main())
