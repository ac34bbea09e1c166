#!/usr/bin/env python3
"""Size the sru outline from the logic area and write the floorplan scripts.

The macros sit in bank blocks of two fakeram_256x128 facing each other across
a logic channel. Blocks form three rows of seven slots with a spine between
rows and a strip on the west and east edges. The slot grid fixes the width up
to the strips, so the generator meets the utilization with the spine height
first and the strip widths second, and stops if the aspect leaves its range.

A derivative (--design) gets files of its own name. Where its ways are two
macros deep, each bank's macros are placed by an explicit slot map, and its
pin order is that of sru moved with the spines and the open slot.
"""

import argparse
import json
import math
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

MACRO_WIDTH = 16.72
MACRO_HEIGHT = 84.0
MACRO_COUNT = 40
CHANNEL = 12.0

# Neighbouring blocks keep this gap, since the macros' M4 shapes reach their
# edges and break the spacing rule where the blocks abut.
SLOT_GAP = 0.4
COLUMNS = 7
ROWS = 3
EMPTY_SLOT = (3, 0)
REMAP_SLOTS = [(0, 0), (0, 1), (1, 1), (0, 2)]

# placement grids: sites and M1/M3 tracks in x, rows and M4 tracks in y
X_GRID = 0.108
Y_GRID = 2.16
M4_PITCH = 0.048

# Edge pins keep their tracks when moved by these steps: M4 and M6 (0.048
# and 0.064 um pitch) on the west and east edges, M5 on the south edge.
SIDE_PIN_STEP = 0.192
SOUTH_PIN_STEP = 0.048
PIN_MARGIN = 0.4

STRIP_NOMINAL = 22.0
STRIP_RANGE = (12.0, 40.0)
SPINE_RANGE = (30.0, 50.0)
ASPECT_RANGE = (1.0, 1.2)

SOUTH_ROW_ORIENT = ("MY", "R0")
NORTH_ROW_ORIENT = ("R180", "MX")

MOUTH_DEPTH = 6.0


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


class Outline:
    def __init__(self, cell_area, utilization):
        self.cell_area = cell_area
        self.macro_area = MACRO_COUNT * MACRO_WIDTH * MACRO_HEIGHT
        self.target_area = (cell_area + self.macro_area) / utilization

        # block: west macro, channel, east macro, on the x grid
        self.east_offset = snap_up(MACRO_WIDTH + CHANNEL, X_GRID)
        self.block_width = self.east_offset + MACRO_WIDTH
        self.slot_pitch = snap_up(self.block_width + SLOT_GAP, X_GRID)
        self.slots_width = (COLUMNS - 1) * self.slot_pitch + self.block_width

        strip, spine = self.solve()
        self.place(strip, spine)

    def solve(self):
        strip = STRIP_NOMINAL
        width = self.slots_width + 2 * strip
        spine = (self.target_area / width - ROWS * MACRO_HEIGHT) / (ROWS - 1)
        if SPINE_RANGE[0] <= spine <= SPINE_RANGE[1]:
            return strip, spine
        spine = min(max(spine, SPINE_RANGE[0]), SPINE_RANGE[1])
        height = ROWS * MACRO_HEIGHT + (ROWS - 1) * spine
        strip = (self.target_area / height - self.slots_width) / 2
        if not STRIP_RANGE[0] <= strip <= STRIP_RANGE[1]:
            sys.exit(f"floorplan.py: strips of {strip:.1f} um needed, "
                     f"outside {STRIP_RANGE[0]} to {STRIP_RANGE[1]} um")
        return strip, spine

    def place(self, strip, spine):
        self.west_strip = snap_near(strip, X_GRID)
        self.width = snap_near(self.west_strip + self.slots_width + strip, X_GRID)
        self.east_strip = self.width - self.west_strip - self.slots_width

        # The north row is flipped in y, so its pins land on M4 tracks only
        # when its origin sits half a track off the 0.048 grid. A height of
        # 1.08 um past a multiple of 2.16 gives that with the row flush to
        # the top edge.
        height = ROWS * MACRO_HEIGHT + (ROWS - 1) * spine
        self.height = snap_near(height - 1.08, Y_GRID) + 1.08
        middle = snap_near((self.height - MACRO_HEIGHT) / 2, Y_GRID)
        self.row_y = [0.0, middle, self.height - MACRO_HEIGHT]
        assert abs((self.row_y[2] / M4_PITCH) % 1 - 0.5) < 1e-6
        self.spines = [(self.row_y[r] + MACRO_HEIGHT, self.row_y[r + 1]) for r in range(ROWS - 1)]
        self.column_x = [self.west_strip + c * self.slot_pitch for c in range(COLUMNS)]

    @property
    def area(self):
        return self.width * self.height

    @property
    def utilization(self):
        return (self.cell_area + self.macro_area) / self.area

    @property
    def aspect(self):
        return max(self.width, self.height) / min(self.width, self.height)

    def report(self):
        print(f"die            {self.width:.3f} x {self.height:.3f} um")
        print(f"utilization    {100 * self.utilization:.1f} % "
              f"(cells {self.cell_area:.0f} um2, macros {self.macro_area:.0f} um2)")
        print(f"aspect         {self.aspect:.3f}")
        print(f"strips         west {self.west_strip:.3f} um, east {self.east_strip:.3f} um")
        for index, (low, high) in enumerate(self.spines):
            print(f"spine {index}        {high - low:.3f} um ({low:.3f} to {high:.3f})")
        print(f"bank block     {self.block_width:.3f} x {MACRO_HEIGHT:.3f} um, "
              f"channel {self.east_offset - MACRO_WIDTH:.3f} um")


def slot_lines(outline):
    lines = []
    for row in range(ROWS):
        west_orient, east_orient = NORTH_ROW_ORIENT if row == ROWS - 1 else SOUTH_ROW_ORIENT
        for column in range(COLUMNS):
            if (column, row) == EMPTY_SLOT:
                continue
            kind = "remap" if (column, row) in REMAP_SLOTS else "reverse"
            west_x = outline.column_x[column]
            east_x = west_x + outline.east_offset
            y = outline.row_y[row]
            lines.append(f"  {{{column} {row} {kind:7} {west_x:8.3f} {east_x:8.3f} {y:8.3f} "
                         f"{west_orient:4} {east_orient}}}")
    return lines


def mouth_lines(outline):
    # channel ends that open onto a spine, as {x1 y1 x2 y2}
    lines = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            if (column, row) == EMPTY_SLOT:
                continue
            x1 = outline.column_x[column] + MACRO_WIDTH
            x2 = outline.column_x[column] + outline.east_offset
            low = outline.row_y[row]
            high = low + MACRO_HEIGHT
            if row > 0:
                lines.append(f"  {{{x1:8.3f} {low:8.3f} {x2:8.3f} {low + MOUTH_DEPTH:8.3f}}}")
            if row < ROWS - 1:
                lines.append(f"  {{{x1:8.3f} {high - MOUTH_DEPTH:8.3f} {x2:8.3f} {high:8.3f}}}")
    return lines


def rm_banks_of(design):
    path = ROOT / ("design.json" if design == "sru" else f"designs/{design}.json")
    for define in json.loads(path.read_text()).get("defines", []):
        name, _, value = define.partition("=")
        if name == "SRU_RM_BANKS":
            return int(value)
    return 16


def stacked_slot_map():
    """Macro keys of each slot when every way is two macros deep.

    A remap bank fills one slot, its two stacked macros facing each other. A
    reverse-map bank takes two neighbouring slots of one row, one stack half
    each with way 0 west and way 1 east. Slots left over at the east end of
    the south and middle rows pair up across the south spine.
    """
    slots = {}
    remap_slots = sorted(REMAP_SLOTS, key=lambda slot: (slot[1], slot[0]))
    for bank, slot in enumerate(remap_slots):
        slots[slot] = (f"remap.{bank}.0", f"remap.{bank}.1")

    pairs = []
    left = []
    for row in range(ROWS):
        free = [column for column in range(COLUMNS)
                if (column, row) != EMPTY_SLOT and (column, row) not in REMAP_SLOTS]
        index = 0
        while index < len(free):
            if index + 1 < len(free) and free[index + 1] - free[index] == 1:
                pairs.append(((free[index], row), (free[index + 1], row)))
                index += 2
            else:
                left.append((free[index], row))
                index += 1
    if len(left) != 2 or left[0][0] != left[1][0] or left[1][1] - left[0][1] != 1:
        sys.exit(f"floorplan.py: slots {left} do not pair across a spine")
    pairs.append(tuple(left))

    for bank, pair in enumerate(pairs):
        for half, slot in enumerate(pair):
            slots[slot] = (f"reverse.{bank}.{half}.0", f"reverse.{bank}.{half}.1")
    return slots, len(pairs) - 1


def stacked_slot_lines(outline, slot_map):
    lines = []
    for row in range(ROWS):
        west_orient, east_orient = NORTH_ROW_ORIENT if row == ROWS - 1 else SOUTH_ROW_ORIENT
        for column in range(COLUMNS):
            if (column, row) == EMPTY_SLOT:
                continue
            west_key, east_key = slot_map[(column, row)]
            west_x = outline.column_x[column]
            east_x = west_x + outline.east_offset
            y = outline.row_y[row]
            lines.append(f"  {{{column} {row} {west_key:15} {east_key:15} {west_x:8.3f} {east_x:8.3f} "
                         f"{y:8.3f} {west_orient:4} {east_orient}}}")
    return lines


PLACE_FIXED_TCL = """# place, pins toward the channel
proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
"""

MOUTHS_TCL = """# Global placement fills the channel ends where the spine buses turn into
# the banks. Soft blockages there keep the mouths for wires and repair
# buffers while the detailed placer may still use them.
set mouths {
%s
}
foreach mouth $mouths {
  lassign $mouth x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \\
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \\
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
"""


def stacked_floorplan_tcl(outline, command):
    slot_map, spine_bank = stacked_slot_map()
    slots = "\n".join(stacked_slot_lines(outline, slot_map))
    mouths = "\n".join(mouth_lines(outline))

    return f"""# generated by flow/floorplan.py ({command}); edit the generator, not this file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slots: column, row, west and east macro (kind.bank.half, then .way for the
# reverse map), west macro x, east macro x, y, orientations
set slots {{
{slots}
}}

# macros by bank, stack half and way
set macros {{}}
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] getName] ne "fakeram_256x128"}} {{
    continue
  }}
  set name [string map {{\\\\ ""}} [$inst getName]]
  if {{[regexp {{gen_rm_bank\\[(\\d+)\\].*u_way(\\d).*gen_macro\\[(\\d+)\\]}} $name -> bank way half]}} {{
    dict set macros reverse.$bank.$half.$way $inst
  }} elseif {{[regexp {{gen_remap_bank\\[(\\d+)\\].*gen_macro\\[(\\d+)\\]}} $name -> bank half]}} {{
    dict set macros remap.$bank.$half $inst
  }} else {{
    utl::error FLW 901 "macro $name matches no bank"
  }}
}}
if {{[dict size $macros] != 2 * [llength $slots]}} {{
  utl::error FLW 902 "[dict size $macros] macros for [llength $slots] slots of two"
}}

{PLACE_FIXED_TCL}
foreach slot $slots {{
  lassign $slot column row west_key east_key west_x east_x y west_orient east_orient
  foreach key [list $west_key $east_key] {{
    if {{![dict exists $macros $key]}} {{
      utl::error FLW 903 "no macro $key for slot $column $row"
    }}
  }}
  set west [dict get $macros $west_key]
  set east [dict get $macros $east_key]
  place_fixed $west $west_x $y $west_orient
  place_fixed $east $east_x $y $east_orient
  puts "slot $column $row: [$west getName] $west_orient, [$east getName] $east_orient"
}}

{MOUTHS_TCL % mouths}
# Reverse-map bank {spine_bank} has one half in the south row and one in the middle
# row. The placer keeps its registers in the south spine between the halves,
# which checks/spine_bank.py holds it to. A fence there kept the bank's
# unnamed logic and the L2 port logic out of the spine mouth and cost 43 ps
# of slack after placement, so none is set.
"""


def floorplan_tcl(outline, command):
    slots = "\n".join(slot_lines(outline))
    mouths = "\n".join(mouth_lines(outline))
    return f"""# generated by flow/floorplan.py ({command}); edit the generator, not this file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slots: column, row, kind, west macro x, east macro x, y, orientations
set slots {{
{slots}
}}

# macros by bank, way and stack position
set reverse_pairs {{}}
set remap_macros {{}}
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] getName] ne "fakeram_256x128"}} {{
    continue
  }}
  set name [string map {{\\\\ ""}} [$inst getName]]
  if {{[regexp {{gen_rm_bank\\[(\\d+)\\].*u_way(\\d).*gen_macro\\[(\\d+)\\]}} $name -> bank way stack]}} {{
    dict set reverse_pairs [format "%02d.%02d" $bank $stack] $way $inst
  }} elseif {{[regexp {{gen_remap_bank\\[(\\d+)\\].*gen_macro\\[(\\d+)\\]}} $name -> bank stack]}} {{
    lappend remap_macros [list [format "%02d.%02d" $bank $stack] $inst]
  }} else {{
    utl::error FLW 901 "macro $name matches no bank"
  }}
}}

# Remap macros pair up in bank order, so at eight banks a slot holds two
# banks side by side and at four it holds both stacked macros of one bank.
set remap_pairs {{}}
foreach {{first second}} [lsort -index 0 $remap_macros] {{
  lappend remap_pairs [list [lindex $first 1] [lindex $second 1]]
}}
set pairs(remap) $remap_pairs
set pairs(reverse) {{}}
foreach key [lsort [dict keys $reverse_pairs]] {{
  lappend pairs(reverse) [list [dict get $reverse_pairs $key 0] [dict get $reverse_pairs $key 1]]
}}

set wanted(remap) 0
set wanted(reverse) 0
foreach slot $slots {{
  incr wanted([lindex $slot 2])
}}
foreach kind {{remap reverse}} {{
  if {{[llength $pairs($kind)] != $wanted($kind)}} {{
    utl::error FLW 902 "[llength $pairs($kind)] $kind macro pairs for $wanted($kind) slots"
  }}
}}

# place, pins toward the channel
proc place_fixed {{inst x y orient}} {{
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {{round($x * $dbu)}}] [expr {{round($y * $dbu)}}]
  $inst setPlacementStatus FIRM
}}

set next(remap) 0
set next(reverse) 0
foreach slot $slots {{
  lassign $slot column row kind west_x east_x y west_orient east_orient
  lassign [lindex $pairs($kind) $next($kind)] west east
  incr next($kind)
  place_fixed $west $west_x $y $west_orient
  place_fixed $east $east_x $y $east_orient
  puts "slot $column $row: [$west getName] $west_orient, [$east getName] $east_orient"
}}

# Global placement fills the channel ends where the spine buses turn into
# the banks. Soft blockages there keep the mouths for wires and repair
# buffers while the detailed placer may still use them.
set mouths {{
{mouths}
}}
foreach mouth $mouths {{
  lassign $mouth x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \\
    [expr {{round($x1 * $dbu)}}] [expr {{round($y1 * $dbu)}}] \\
    [expr {{round($x2 * $dbu)}}] [expr {{round($y2 * $dbu)}}]]
  $blockage setSoft
}}
"""


def main_outline():
    """The main design's outline, rebuilt from the arguments in its outline.mk."""
    header = (pathlib.Path(__file__).resolve().parent / "outline.mk").read_text().splitlines()[0]
    area = re.search(r"--cell-area ([\d.]+)", header)
    utilization = re.search(r"--utilization ([\d.]+)", header)
    if not area:
        sys.exit("floorplan.py: flow/outline.mk names no --cell-area")
    return Outline(float(area.group(1)), float(utilization.group(1)) if utilization else 0.60)


def moved_pins(main, outline, source):
    """The main design's pins, moved with the spines and the open slot."""
    def steps(value, step):
        return round(value / step) * step

    spine_shift = [steps((new[0] + new[1] - old[0] - old[1]) / 2, SIDE_PIN_STEP)
                   for old, new in zip(main.spines, outline.spines)]
    column = EMPTY_SLOT[0]
    south_shift = steps(outline.column_x[column] - main.column_x[column], SOUTH_PIN_STEP)

    lines = []
    for line in source.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, edge, layer, position, width, depth = line.split()
        position = float(position)
        if edge == "south":
            position += south_shift
            low = outline.column_x[column - 1] + outline.block_width
            high = outline.column_x[column + 1]
        elif edge in ("west", "east"):
            spine = min(range(ROWS - 1), key=lambda index: abs(sum(main.spines[index]) / 2 - position))
            position += spine_shift[spine]
            low, high = outline.spines[spine]
        else:
            sys.exit(f"floorplan.py: pin {name} on the {edge} edge")
        if not low + PIN_MARGIN <= position <= high - PIN_MARGIN:
            sys.exit(f"floorplan.py: pin {name} at {position:.3f} um leaves {low:.3f} to {high:.3f} um")
        lines.append(f"{name} {edge} {layer} {position:.3f} {width} {depth}")
    print(f"pins           {len(lines)} moved: spines {spine_shift[0]:+.3f} and {spine_shift[1]:+.3f} um, "
          f"south {south_shift:+.3f} um")
    return lines


def pins_text(design, lines):
    sys.path.insert(0, str(ROOT / "views"))
    import pin_order
    return pin_order.header(design) + "\n" + "\n".join(lines) + "\n"


def outline_mk(outline, command):
    box = f"0 0 {outline.width:.3f} {outline.height:.3f}"
    return (f"# generated by flow/floorplan.py ({command}); edit the generator, not this file\n"
            f"export DIE_AREA = {box}\n"
            f"export CORE_AREA = {box}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="sru",
                        help="design name; files of another design than sru carry its name")
    parser.add_argument("--cell-area", type=float, required=True,
                        help="standard-cell area after the scan swap, um2")
    parser.add_argument("--utilization", type=float, default=0.60,
                        help="cells and macros over the core")
    parser.add_argument("--out-dir", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent)
    parser.add_argument("--pins-dir", type=pathlib.Path, default=ROOT / "views",
                        help="folder of the pin order files")
    args = parser.parse_args()

    outline = Outline(args.cell_area, args.utilization)
    outline.report()
    if not ASPECT_RANGE[0] <= outline.aspect <= ASPECT_RANGE[1]:
        sys.exit(f"floorplan.py: aspect {outline.aspect:.3f} outside "
                 f"{ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")

    command = f"--cell-area {args.cell_area:g}"
    if args.utilization != 0.60:
        command += f" --utilization {args.utilization:g}"
    suffix = ""
    if args.design != "sru":
        command = f"--design {args.design} " + command
        suffix = f"_{args.design}"

    # at eight reverse-map banks every way is two macros deep
    if rm_banks_of(args.design) == 16:
        script = floorplan_tcl(outline, command)
    else:
        script = stacked_floorplan_tcl(outline, command)
    (args.out_dir / f"floorplan{suffix}.tcl").write_text(script)
    (args.out_dir / f"outline{suffix}.mk").write_text(outline_mk(outline, command))

    # a derivative takes the main design's pin order onto its own outline
    if args.design != "sru":
        lines = moved_pins(main_outline(), outline, args.pins_dir / "sru.pins")
        (args.pins_dir / f"{args.design}.pins").write_text(pins_text(args.design, lines))


if __name__ == "__main__":
    main()
