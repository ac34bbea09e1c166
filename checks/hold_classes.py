#!/usr/bin/env python3
"""Classify the routed block's hold buffers by the path that each one fixes.

usage: checks/hold_classes.py DEF SDC SPEF
"""
import csv
import os
import re
import subprocess
import sys
import time

# name: constraints the session reads, its timer, title
VIEWS = {
    "flow": ("flow", "layout", "routed SDC with scan_en free, in the layout flow's timer, as the timing repair saw it"),
    "func": ("func", "signoff", "sign-off mode func (scan_en = 0), in OpenROAD as sign-off times it"),
    "shift": ("shift", "signoff", "sign-off mode shift (scan_en = 1, clk at 10 ns), in OpenROAD as sign-off times it"),
    "shift_layout": ("shift", "layout", "sign-off mode shift, in the layout flow's timer"),
}
SYNCHRONIZER = re.compile(r"(^|\.)u_(reg_)?rst_sync\.|_sync\.(first|second)_stage")
CLASSES = [
    "scan hop in shift",
    "reg to reg, one leaf",
    "reg to reg, one local tree",
    "reg to reg, across trees under one tap",
    "reg to reg, across taps",
    "port in",
    "port out",
    "reset and synchronizer",
    "macro in",
    "macro out",
    "clock gate enable",
    "no hold check in this view",
]


def fail(message):
    print(f"FAIL hold_classes: {message}")
    sys.exit(1)


def instance(pin):
    return pin.rsplit("/", 1)[0]


def classify(row):
    start, end = row["start"], row["end"]
    if row["role"] == "none":
        return "no hold check in this view"
    if row["start_kind"] == "register" and row["end_kind"] == "register" and end.endswith("/SI"):
        return "scan hop in shift"
    if row["start_kind"] == "port":
        return "port in"
    if row["end_kind"] == "port":
        return "port out"
    if SYNCHRONIZER.search(instance(start)) or SYNCHRONIZER.search(instance(end)):
        return "reset and synchronizer"
    if row["end_kind"] == "macro":
        return "macro in"
    if row["start_kind"] == "macro":
        return "macro out"
    if "gating" in row["role"]:
        return "clock gate enable"
    if row["start_kind"] == "register" and row["end_kind"] == "register" and row["role"] == "hold":
        places = [row[key] for key in ("start_leaf", "start_tree", "start_tap", "end_leaf", "end_tree", "end_tap")]
        if "-" in places or "port" in places:
            fail(f"{row['buffer']}: no clock tree found above {start} or {end}")
        if row["start_leaf"] == row["end_leaf"]:
            return "reg to reg, one leaf"
        if row["start_tree"] == row["end_tree"]:
            return "reg to reg, one local tree"
        if row["start_tap"] == row["end_tap"]:
            return "reg to reg, across trees under one tap"
        return "reg to reg, across taps"
    fail(f"{row['buffer']}: unknown path {row['start_kind']} {start} to {row['end_kind']} {end}, check {row['role']}")


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values):
    if not values:
        return "      -       -       -"
    return "".join(f"{percentile(values, fraction):8.1f}" for fraction in (0.1, 0.5, 0.9))


def run_views(design, sdc, spef, work):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    limit = int(os.environ.get("CHECK_TIME_LIMIT", "1800"))
    jobs = {}
    for view, (mode, timer, _) in VIEWS.items():
        # The two timers differ on hold checks against a reference pin and on
        # clocks through gates in shift, so a view names the timer it stands for.
        tool = (os.environ.get("OPENROAD_EXE") or "openroad") if timer == "layout" else "openroad"
        environment = dict(os.environ, VIEW=mode, DESIGN=design, SDC=sdc, SPEF=spef, WORK=work,
                           OUT=os.path.join(work, f"{view}.tsv"))
        log = open(os.path.join(work, f"{view}.log"), "w")
        command = [tool, "-no_init", "-no_splash", "-threads", "1", "-exit",
                   os.path.join(root, "checks", "hold_classes.tcl")]
        jobs[view] = (subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), log)
    start = time.time()
    for view, (process, log) in jobs.items():
        try:
            status = process.wait(timeout=max(1, limit - (time.time() - start)))
        except subprocess.TimeoutExpired:
            for other, _ in jobs.values():
                other.kill()
            fail(f"time-out after {limit} s in view {view}, see {log.name}")
        log.close()
        text = open(log.name).read()
        result = re.findall(r"^(PASS|FAIL) hold_classes: .*$", text, re.M)
        lines = re.findall(r"^(?:PASS|FAIL) hold_classes: .*$", text, re.M)
        if status != 0 or not result or result[-1] != "PASS":
            for other, _ in jobs.values():
                other.kill()
            fail(f"view {view} exit {status}: {lines[-1] if lines else 'no result'}, see {log.name}")
        print(lines[-1])


def read_view(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"no rows in {path}")
    for row in rows:
        for key in ("slack", "skew", "data", "launch", "capture", "crpr", "chain_delay"):
            row[key] = float(row[key]) if row[key] != "-" else None
        row["class"] = classify(row)
    return rows


def is_needed(row):
    return row["slack"] is not None and row["chain_delay"] is not None and row["slack"] - row["chain_delay"] < 0


def table(rows, title):
    lines = [title, "",
             f"{'class':40s} {'count':>6s} {'needed':>6s}   {'skew p10':>8s}{'median':>8s}{'p90':>8s}"
             f"   {'data p10':>8s}{'median':>8s}{'p90':>8s}   {'slack':>7s}"]
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        if not members:
            continue
        skews = [row["skew"] for row in members if row["skew"] is not None]
        data = [row["data"] for row in members if row["data"] is not None]
        slacks = [row["slack"] for row in members if row["slack"] is not None]
        slack = f"{percentile(slacks, 0.5):7.1f}" if slacks else "      -"
        needed = sum(1 for row in members if is_needed(row))
        lines.append(f"{name:40s} {len(members):6d} {needed:6d}   {spread(skews)}   {spread(data)}   {slack}")
    needed = sum(1 for row in rows if is_needed(row))
    lines.append(f"{'total':40s} {len(rows):6d} {needed:6d}")
    return lines


def examples(rows, count=3):
    lines = ["Examples (least slack first): buffer, launch, capture, skew, data delay, slack, hold buffers on the path", ""]
    for name in CLASSES:
        members = sorted((row for row in rows if row["class"] == name and row["slack"] is not None),
                         key=lambda row: row["slack"])
        if not members:
            continue
        lines.append(name)
        picks = members[:count] + ([members[len(members) // 2]] if len(members) > count else [])
        for row in picks:
            lines.append(f"  {row['buffer']}  {row['start']} -> {row['end']}  skew {row['skew']:.1f}  "
                         f"data {row['data']:.1f}  slack {row['slack']:.1f}  holds {row['holds']}")
    return lines


def main():
    if len(sys.argv) != 4:
        fail("usage: hold_classes.py DEF SDC SPEF")
    design, sdc, spef = (os.path.abspath(path) for path in sys.argv[1:])
    for label, path in (("DEF", design), ("SDC", sdc), ("SPEF", spef)):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            fail(f"cannot read {label} {path}")
    out = os.environ.get("CHECKS_OUT", "build/checks")
    work = os.path.join(out, "hold_classes")
    os.makedirs(work, exist_ok=True)

    run_views(design, sdc, spef, work)
    views = {view: read_view(os.path.join(work, f"{view}.tsv")) for view in VIEWS}
    buffers = {view: sorted(row["buffer"] for row in rows) for view, rows in views.items()}
    if len({tuple(names) for names in buffers.values()}) != 1:
        fail("the views found different hold buffers")

    report = [f"Generated by checks/hold_classes.py from {design}, {sdc} and {spef}, FF corner.",
              "Skew is capture less launch clock arrival after the common path credit, data delay is from the",
              "launch clock pin (or the input delay) to the endpoint, in ps. Each buffer takes the path of",
              "least hold slack through it, to the endpoints below it (through buffers and inverters, and",
              "through logic where the buffer feeds logic). Slack is the median hold slack. Needed counts the",
              "buffers whose path would miss hold without the delay of their chain (slack less chain delay",
              "below zero, the chain delay taken from the earliest arrivals at its ends).", ""]
    classes = {row["buffer"]: row["class"] for row in views["flow"]}
    for view, (_, _, title) in VIEWS.items():
        report += table(views[view], f"{view}: {title}")
        if view != "flow":
            moved = sum(1 for row in views[view] if row["class"] != classes[row["buffer"]])
            report.append(f"{moved} buffers have a path of another class here than in the flow view")
        report.append("")
    report += examples(views["flow"])
    text = "\n".join(report) + "\n"
    with open(os.path.join(out, "hold_classes.txt"), "w") as handle:
        handle.write(text)
    print(text.split("Examples")[0].rstrip())
    print(f"PASS hold_classes: {len(views['flow'])} hold buffers classified, see {os.path.join(out, 'hold_classes.txt')}")


if __name__ == "__main__":
    main()
