#!/usr/bin/env python3
"""Open M8 and M9 of a block abstract outside the block's own metal there.

    abstract_grid.py FULL_LEF SHAPES TECH_LEF OUT

SHAPES is written by views/handoff.tcl: a line 'units N', then one rectangle
a line in database units (LAYER XMIN YMIN XMAX YMAX NET).
"""
import os
import re
import sys

LAYERS = ("M8", "M9")


class Unreadable(Exception):
    pass


def min_spacing(tech_path, layer):
    text = open(tech_path).read()
    body = re.search(r"^LAYER\s+%s\s*$(.*?)^END\s+%s\s*$" % (layer, layer), text, re.M | re.S)
    if not body:
        raise Unreadable("no layer %s in %s" % (layer, tech_path))
    body = re.sub(r'PROPERTY\s+\S+\s+"[^"]*"\s*;', "", body.group(1))
    values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body, re.S)
    if table:
        rows = table.group(1).split("WIDTH")[1:]
        if not rows:
            raise Unreadable("spacing table of %s has no rows" % layer)
        for row in rows:
            values += [float(value) for value in row.split()[1:]]
    if not values:
        raise Unreadable("no spacing for %s in %s" % (layer, tech_path))
    return min(values)


def read_shapes(path):
    lines = open(path).read().split("\n")
    header = lines[0].split()
    if len(header) != 2 or header[0] != "units":
        raise Unreadable("%s: no units line" % path)
    units = int(header[1])
    shapes = {layer: set() for layer in LAYERS}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        if len(words) != 6 or words[0] not in LAYERS:
            raise Unreadable("%s:%d: unparsed '%s'" % (path, number, line))
        shapes[words[0]].add(tuple(int(value) for value in words[1:5]))
    for layer in LAYERS:
        if not shapes[layer]:
            raise Unreadable("%s: no shape on %s" % (path, layer))
    return units, shapes


def grown(rectangles, margin):
    boxes = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in rectangles]

    # via enclosures inside a strap add nothing
    boxes.sort(key=lambda box: (box[2] - box[0]) * (box[3] - box[1]), reverse=True)
    kept = []
    for box in boxes:
        if not any(other[0] <= box[0] and other[1] <= box[1] and other[2] >= box[2] and other[3] >= box[3]
                   for other in kept):
            kept.append(box)
    return sorted(kept)


def microns(value, units):
    text = "%.4f" % (value / units)
    return text.rstrip("0").rstrip(".") if "." in text else text


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: " + __doc__.split("\n")[2].strip())
    full, shapes_path, tech, out = sys.argv[1:]
    try:
        units, shapes = read_shapes(shapes_path)
        spacing = {layer: min_spacing(tech, layer) for layer in LAYERS}
        lines = open(full).read().split("\n")
    except (OSError, Unreadable) as error:
        sys.exit("abstract_grid: %s" % error)

    lef_units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", "\n".join(lines[:20]))
    if not lef_units or int(lef_units.group(1)) != units:
        sys.exit("abstract_grid: %s is not in %d units a micron" % (full, units))

    # obstruction groups of the macro, one for each layer
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit("abstract_grid: no OBS in %s" % full)
    end = next((index for index in range(start + 1, len(lines)) if lines[index].strip() == "END"), None)
    if end is None:
        sys.exit("abstract_grid: OBS without END in %s" % full)

    replaced = set()
    body = []
    layer = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            body.append(line)
            if layer in LAYERS:
                margin = round(spacing[layer] * units)
                for box in grown(shapes[layer], margin):
                    body.append("     RECT  %s ;" % " ".join(microns(value, units) for value in box))
                replaced.add(layer)
        elif words[:1] == ["RECT"]:
            if layer not in LAYERS:
                body.append(line)
        else:
            sys.exit("abstract_grid: unparsed obstruction line '%s' in %s" % (line.strip(), full))
    if replaced != set(LAYERS):
        sys.exit("abstract_grid: %s obstructs no %s" % (full, " or ".join(sorted(set(LAYERS) - replaced))))

    text = "\n".join(lines[:start + 1] + body + lines[end:])
    with open(out + ".part", "w") as handle:
        handle.write(text)
    os.replace(out + ".part", out)
    counts = ", ".join("%s %d shapes grown by %g um" % (layer, len(shapes[layer]), spacing[layer]) for layer in LAYERS)
    print("abstract_grid: %s, %s" % (counts, out))


if __name__ == "__main__":
    main()
