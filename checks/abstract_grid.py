#!/usr/bin/env python3
"""M8 and M9 of the block abstract against the routed layout's metal there."""

import argparse
import glob
import os
import re
import sys

FREE = ("M8", "M9")
TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# technology and cell LEFs

def read_tech(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    routing = []
    spacing = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        routing.append(name)
        body = re.sub(r'PROPERTY\s+\S+\s+"[^"]*"\s*;', "", body)
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
        for table in re.findall(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body, re.S):
            for row in table.split("WIDTH")[1:]:
                values += [float(value) for value in row.split()[1:]]
        if values:
            spacing[name] = min(values)
    for layer in FREE:
        if layer not in spacing:
            raise Unreadable(f"no spacing rule for {layer} in {path}")
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        shapes = []
        for layer, rectangles in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", body):
            for numbers in re.findall(r"RECT\s+([^;]*);", rectangles):
                values = [float(value) for value in numbers.split()]
                if len(values) != 4:
                    raise Unreadable(f"via {name} in {path}: unparsed RECT {numbers}")
                shapes.append((layer, box(*values)))
        vias[name] = shapes
    return routing, spacing, vias


def masters_on_free_layers(paths):
    found = set()
    known = set()
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            known.add(name)
            if re.search(r"\bLAYER\s+(%s)\b" % "|".join(FREE), body):
                found.add(name)
    return known, found


# routed DEF

def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s\s*$" % (name, name), text, re.M | re.S)
    return match.group(1) if match else None


def def_vias(text, tech_vias, scale):
    vias = {name: [(layer, tuple(round(value * scale) for value in rectangle)) for layer, rectangle in shapes]
            for name, shapes in tech_vias.items()}
    body = section(text, "VIAS")
    for statement in (body or "").split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"unparsed via '{statement.strip()[:60]}'")
        name, fields = words[1], {}
        key = None
        for word in words[2:]:
            if word == "+":
                key = None
            elif key is None:
                key = word
                fields.setdefault(key, [])
                if key in ("RECT", "POLYGON"):
                    fields[key].append([])
            elif key in ("RECT", "POLYGON"):
                fields[key][-1].append(word)
            else:
                fields[key].append(word)
        shapes = []
        for rectangle in fields.get("RECT", []):
            if len(rectangle) != 5:
                raise Unreadable(f"via {name}: unparsed RECT")
            shapes.append((rectangle[0], box(*map(int, rectangle[1:]))))
        for polygon in fields.get("POLYGON", []):
            if polygon[0] in FREE:
                raise Unreadable(f"via {name}: polygon on {polygon[0]}")
        if "VIARULE" in fields:
            unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                                     "ORIGIN", "OFFSET"}
            if unknown:
                raise Unreadable(f"via {name}: {' '.join(sorted(unknown))} not read")
            cut_x, cut_y = map(int, fields["CUTSIZE"])
            bottom, _, top = fields["LAYERS"]
            space_x, space_y = map(int, fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"])
            rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = map(int, fields.get("ORIGIN", ["0", "0"]))
            offsets = list(map(int, fields.get("OFFSET", ["0", "0", "0", "0"])))
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for layer, (grow_x, grow_y), (shift_x, shift_y) in (
                    (bottom, (bottom_x, bottom_y), offsets[:2]), (top, (top_x, top_y), offsets[2:])):
                x0 = origin_x + shift_x - width // 2 - grow_x
                y0 = origin_y + shift_y - height // 2 - grow_y
                shapes.append((layer, (x0, y0, x0 + width + 2 * grow_x, y0 + height + 2 * grow_y)))
        vias[name] = shapes
    return vias


def special_wiring(text, vias, layers):
    shapes = {layer: [] for layer in layers}
    body = section(text, "SPECIALNETS")
    if body is None:
        raise Unreadable("no SPECIALNETS section")
    touching = {name for name, parts in vias.items() if any(layer in shapes for layer, _ in parts)}

    for statement in body.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"unparsed special net '{statement.strip()[:60]}'")
        net = words[1]
        index = words.index("+") if "+" in words else len(words)
        layer = width = point = None
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else ""
            if word == "+" and following in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 3 if following == "SHIELD" else 2
                layer, width, point = words[index], int(words[index + 1]), None
                index += 2
            elif word == "NEW":
                layer, width, point = words[index + 1], int(words[index + 2]), None
                index += 3
            elif word == "+" and following in ("SHAPE", "MASK"):
                index += 3
            elif word == "+" and following == "STYLE" and layer not in shapes:
                index += 3
            elif word == "+" and following == "RECT":
                name, x0, y0, x1, y1 = (words[index + offset] for offset in (2, 4, 5, 8, 9))
                if name in shapes:
                    shapes[name].append(box(int(x0), int(y0), int(x1), int(y1)))
                layer = point = None
                index += 11
            elif word == "+" and following in ("POLYGON", "VIA", "STYLE"):
                end = words.index("+", index + 1) if "+" in words[index + 1:] else len(words)
                if set(words[index + 2:end]) & (set(shapes) | touching):
                    raise Unreadable(f"special net {net}: {following} on M8 or M9 not read")
                layer = point = None
                index = end
            elif word == "+":
                # net attributes: USE, SOURCE, WEIGHT and the like
                layer = point = None
                index = words.index("+", index + 1) if "+" in words[index + 1:] else len(words)
            elif word == "(" and layer is not None:
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if len(values) > 2 and layer in shapes:
                    raise Unreadable(f"special net {net}: wire extension on {layer} not read")
                if point is not None and width and layer in shapes:
                    half = width // 2
                    if x == point[0]:
                        shapes[layer].append(box(x - half, point[1], x + half, y))
                    elif y == point[1]:
                        shapes[layer].append(box(point[0], y - half, x, y + half))
                    else:
                        raise Unreadable(f"special net {net}: diagonal wire on {layer}")
                point = (x, y)
                index = end + 1
            elif word == "MASK" and layer is not None:
                index += 2
            elif word == "DO" and layer is not None:
                if words[index - 1] in touching:
                    raise Unreadable(f"special net {net}: via array on M8 or M9 not read")
                index += 7
            elif layer is not None and point is not None:
                if word not in vias:
                    raise Unreadable(f"special net {net}: via {word} is defined nowhere")
                for via_layer, (x0, y0, x1, y1) in vias[word]:
                    if via_layer in shapes:
                        shapes[via_layer].append((point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
                index += 1
            else:
                raise Unreadable(f"special net {net}: unparsed '{word}'")
    return shapes


def pins(text, vias, layers):
    shapes = {layer: [] for layer in layers}
    body = section(text, "PINS")
    if body is None:
        raise Unreadable("no PINS section")
    touching = {name for name, parts in vias.items() if any(layer in shapes for layer, _ in parts)}
    for statement in body.split(";"):
        for port in re.split(r"\+\s+PORT\b", statement):
            for kind, name in re.findall(r"\+\s+(POLYGON|VIA)\s+(\S+)", port):
                if name in shapes or name in touching:
                    raise Unreadable(f"pin {kind.lower()} {name} not read")
            rectangles = re.findall(r"\+\s+LAYER\s+(\S+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                    port)
            if not rectangles:
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place or place.group(3) not in TRANSFORMS:
                raise Unreadable(f"pin shapes without a place in '{statement.strip()[:60]}'")
            x, y = int(place.group(1)), int(place.group(2))
            turn = TRANSFORMS[place.group(3)]
            for layer, x0, y0, x1, y1 in rectangles:
                if layer in shapes:
                    ax, ay = turn(int(x0), int(y0))
                    bx, by = turn(int(x1), int(y1))
                    shapes[layer].append(box(x + ax, y + ay, x + bx, y + by))
    return shapes


def read_def(path, tech_vias, cell_lefs):
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable("no UNITS")
    scale = int(units.group(1))
    vias = def_vias(text, tech_vias, scale)
    wiring = special_wiring(text, vias, FREE)
    for layer, rectangles in pins(text, vias, FREE).items():
        wiring[layer] += rectangles

    # signal wiring and cells are not modelled on the two layers
    touching = {name for name, shapes in vias.items() if any(layer in FREE for layer, _ in shapes)}
    nets = section(text, "NETS")
    if nets is None:
        raise Unreadable("no NETS section")
    for line in nets.split("\n"):
        used = (set(FREE) | touching).intersection(line.split())
        if used:
            raise Unreadable(f"signal wiring uses {', '.join(sorted(used))}, which the check does not model")
    components = section(text, "COMPONENTS")
    if components is None:
        raise Unreadable("no COMPONENTS section")
    known, drawn = cell_lefs
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
    if masters - known:
        raise Unreadable(f"no LEF for {', '.join(sorted(masters - known)[:3])}")
    if masters & drawn:
        raise Unreadable(f"cell {sorted(masters & drawn)[0]} draws on M8 or M9, which the check does not model")
    return scale, wiring


# abstract

def read_abstract(path):
    text = open(path).read()
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not units or len(macros) != 1:
        raise Unreadable("no UNITS or not exactly one MACRO")
    scale = int(units.group(1))
    body = macros[0][1]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size or re.search(r"^\s*ORIGIN\s+(?!0\s+0\s*;)", body, re.M):
        raise Unreadable("no SIZE, or an origin other than 0 0")
    outline = (0, 0, round(float(size.group(1)) * scale), round(float(size.group(2)) * scale))

    shapes = {}
    obstructed = {}
    layer = None
    target = None
    for line in body.split("\n"):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ("PORT", "OBS"):
            target = shapes if keyword == "PORT" else obstructed
            layer = None
        elif keyword == "END" and len(words) == 1:
            target = None
        elif keyword == "LAYER" and target is not None:
            layer = words[1]
        elif keyword == "RECT" and target is not None and layer:
            values = [word for word in words[1:] if word != ";"]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4:
                raise Unreadable(f"unparsed line '{line.strip()}'")
            rectangle = box(*(round(float(value) * scale) for value in values))
            target.setdefault(layer, []).append(rectangle)
            if target is obstructed:
                shapes.setdefault(layer, [])
            if target is shapes:
                obstructed.setdefault(layer, [])
        elif keyword in ("POLYGON", "VIA", "PATH") and target is not None:
            raise Unreadable(f"{keyword} in the abstract is not read")
    return scale, outline, shapes, obstructed


# rectilinear area on a grid of the rectangles' own edges

def coverage(rectangles, xs, ys):
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    cells = [bytearray(len(ys) - 1) for _ in range(len(xs) - 1)]
    for x0, y0, x1, y1 in rectangles:
        if x1 <= x0 or y1 <= y0:
            continue
        low, high = row[y0], row[y1]
        fill = b"\x01" * (high - low)
        for index in range(column[x0], column[x1]):
            cells[index][low:high] = fill
    return cells


def difference(first, second):
    """Area of the first union outside the second, and the first cell of it."""
    xs = sorted({x for rectangle in first + second for x in (rectangle[0], rectangle[2])})
    ys = sorted({y for rectangle in first + second for y in (rectangle[1], rectangle[3])})
    if len(xs) < 2 or len(ys) < 2:
        return 0, None
    inside = coverage(first, xs, ys)
    outside = coverage(second, xs, ys)
    area = 0
    where = None
    for i, (a, b) in enumerate(zip(inside, outside)):
        if a == b or not any(a):
            continue
        for j in range(len(ys) - 1):
            if a[j] and not b[j]:
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
                if where is None:
                    where = (xs[i], ys[j], xs[i + 1], ys[j + 1])
    return area, where


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("abstract", help="block abstract LEF")
    parser.add_argument("def_file", help="routed DEF of the same block")
    parser.add_argument("--tech", help="technology LEF (the platform's by default)")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, again for each (the platform's by default)")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    tech = arguments.tech or os.path.join(platform, "asap7_tech_1x_201209.lef")
    lefs = arguments.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))) + [
        os.path.join(platform, "fakeram_256x128.lef")]
    try:
        routing, spacing, tech_vias = read_tech(tech)
        scale, outline, pin_shapes, obstructed = read_abstract(arguments.abstract)
        def_scale, layout = read_def(arguments.def_file, tech_vias, masters_on_free_layers(lefs))
    except (OSError, UnicodeDecodeError, Unreadable, ValueError, IndexError) as error:
        print(f"FAIL abstract_grid: cannot read the inputs: {error}")
        return 1
    if scale != def_scale:
        print(f"FAIL abstract_grid: the abstract has {scale} units a micron, the DEF {def_scale}")
        return 1

    faults = []
    reports = []
    for layer in FREE:
        margin = round(spacing[layer] * scale)
        if not layout[layer]:
            faults.append(f"no layout metal on {layer}")
            continue
        grown = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in layout[layer]]
        drawn = pin_shapes.get(layer, []) + obstructed.get(layer, [])
        missing, missing_at = difference(grown, drawn)
        extra, extra_at = difference(drawn, grown)
        reports.append(f"{layer} {len(layout[layer])} layout shapes grown by {spacing[layer]:.3f} um")
        print(f"{layer}: {len(layout[layer])} layout shapes, {len(pin_shapes.get(layer, []))} pin and "
              f"{len(obstructed.get(layer, []))} obstruction rectangles, spacing {spacing[layer]:.3f} um, "
              f"uncovered {missing / scale ** 2:.4f} um2, beyond {extra / scale ** 2:.4f} um2")
        if missing:
            at = ", ".join(f"{value / scale:g}" for value in missing_at)
            faults.append(f"{layer} {missing / scale ** 2:.3f} um2 of grown layout metal not covered, first at ({at})")
        if extra:
            at = ", ".join(f"{value / scale:g}" for value in extra_at)
            faults.append(f"{layer} {extra / scale ** 2:.3f} um2 obstructed beyond the grown metal, first at ({at})")

    below = routing[:routing.index(FREE[0])]
    for layer in below:
        open_area, open_at = difference([outline], obstructed.get(layer, []))
        if open_area:
            at = ", ".join(f"{value / scale:g}" for value in open_at)
            faults.append(f"{layer} {open_area / scale ** 2:.3f} um2 of the outline not obstructed, first at ({at})")

    if faults:
        print(f"FAIL abstract_grid: {'; '.join(faults)}")
        return 1
    print(f"PASS abstract_grid: {', '.join(reports)}, covered exactly; {below[0]} to {below[-1]} obstructed "
          f"over the outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
