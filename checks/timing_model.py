"""Wrapper netlist, constraints and comparison for the timing model check."""
import json
import math
import re
import sys

from compare_slack import Unreadable, describe, differences, load

# Each reset is bounded by a max delay that leaves out clock latency, which a
# Liberty cell cannot carry: the model turns it into a check against the
# clock that includes the block's own latency. Both timings therefore take
# the reset as an input of its own clock at 0 ps, without the max delay.
RESETS = {"rst_n": "clk", "reg_rst_n": "reg_clk"}
CLOCKS = ("clk", "reg_clk")


def wrapper(library, cell, top, out):
    text = open(library).read()
    start = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text, re.M)
    if not start:
        raise Unreadable("no cell %s in %s" % (cell, library))
    ports = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*\n\s*direction\s*:\s*(\w+)\s*;', text[start.end():], re.M):
        name, direction = match.groups()
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = bit.group(1) if bit else name
        entry = ports.setdefault(base, [direction, set()])
        if entry[0] != direction:
            raise Unreadable("%s is both %s and %s" % (base, entry[0], direction))
        if bit:
            entry[1].add(int(bit.group(2)))
    if not ports:
        raise Unreadable("cell %s has no pins" % cell)

    lines = ["module %s (%s);" % (top, ", ".join(ports))]
    for base, (direction, bits) in ports.items():
        if bits and bits != set(range(max(bits) + 1)):
            raise Unreadable("%s has gaps in its bits" % base)
        lines.append("  %s %s%s;" % (direction, "[%d:0] " % max(bits) if bits else "", base))
    lines.append("  %s u_%s (%s);" % (cell, cell, ", ".join(".%s(%s)" % (base, base) for base in ports)))
    lines.append("endmodule")
    open(out, "w").write("\n".join(lines) + "\n")


def constraints(source, out):
    kept = []
    found = set()
    for line in open(source).read().splitlines():
        if line.startswith("set_driving_cell"):
            continue
        bound = re.fullmatch(r"set_max_delay\s+\S+\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+(\w+)\]\s*", line)
        if bound and bound.group(1) in RESETS:
            found.add(bound.group(1))
            continue
        kept.append(line)
    if found != set(RESETS):
        raise Unreadable("%s has no max delay from %s" % (source, ", ".join(sorted(set(RESETS) - found))))
    kept.append("")
    kept.append("# resets as inputs of their own clock, for the model check")
    for port, clock in RESETS.items():
        kept.append("set_input_delay 0 -clock %s [get_ports %s]" % (clock, port))
    open(out, "w").write("\n".join(kept) + "\n")


def bases(paths):
    """{(port, check): the model's constraint or clock-to-output delay on the port's worst path}, in ps."""
    found = {}
    for check, path in zip(("setup", "hold"), paths):
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            raise Unreadable("cannot read %s: %s" % (path, error))
        for end in report.get("checks", []):
            point = end["endpoint"]
            if point.startswith("u_sru/"):
                found[(point[len("u_sru/"):], check)] = abs(end["margin"]) * 1e12
            else:
                found[(point, check)] = abs(end["data_arrival_time"] - end["source_clock_path"][-1]["arrival"]) * 1e12
    if not found:
        raise Unreadable("%s and %s hold no path" % paths)
    return found


def late_derate(sdc):
    values = {}
    for line in open(sdc).read().splitlines():
        match = re.fullmatch(r"set_timing_derate\s+-late\s+(\S+)\s+-(cell|net)_delay\s*", line)
        if match:
            values[match.group(2)] = float(match.group(1))
    if len(values) != 2 or values["cell"] != values["net"]:
        raise Unreadable("%s has no single late derate for cells and nets: %s" % (sdc, values))
    return values["cell"]


def model_insertion(latency):
    text = open(latency).read()
    section = re.search(r"^Clock clk\n(.*?)(?=^Clock |\Z)", text, re.M | re.S)
    rise = section and re.search(r"rise -> rise\n(.*?)\n\s*\n", section.group(1) + "\n\n", re.S)
    total = rise and re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$", rise.group(1), re.M)
    pin = re.search(r"^pin_arrival\s+(-?[\d.]+)\s*$", text, re.M)
    if not total or not pin:
        raise Unreadable("no rise latency of clk, or no arrival at the model's clk pin, in %s" % latency)
    return float(total.group(2)) - float(pin.group(1)), float(pin.group(1))


def reported_insertion(report):
    match = re.search(r"^all\s+\d+\s+worst\s+(-?[\d.]+)", open(report).read(), re.M)
    if not match:
        raise Unreadable("no worst insertion delay in %s" % report)
    return float(match.group(1))


def minimum_periods(library):
    text = open(library).read()
    if not re.search(r'^\s*time_unit\s*:\s*"1ps"\s*;', text, re.M):
        raise Unreadable("%s is not in ps" % library)
    periods = {}
    pattern = (r'related_pin\s*:\s*"(\w+)"\s*;\s*timing_type\s*:\s*minimum_period\s*;\s*'
               r'rise_constraint\(scalar\)\s*\{\s*values\("([\d.]+)"\);\s*\}\s*'
               r'fall_constraint\(scalar\)\s*\{\s*values\("([\d.]+)"\);')
    for clock, rise, fall in re.findall(pattern, text):
        periods[clock] = max(periods.get(clock, 0.0), float(rise), float(fall))
    if text.count("minimum_period") != len(re.findall(pattern, text)):
        raise Unreadable("a minimum_period arc of %s is not a pair of scalars" % library)
    return periods


def clock_periods(sdc):
    periods = {}
    for line in open(sdc).read().splitlines():
        match = re.match(r"create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)\s", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
    return periods


def period_misses(library, sdc):
    """Each clock whose model minimum period exceeds the delivered period."""
    model = minimum_periods(library)
    delivered = clock_periods(sdc)
    if set(delivered) != set(CLOCKS) or not set(CLOCKS) <= set(model):
        raise Unreadable("clocks %s in %s, minimum periods for %s in %s" % (
            sorted(delivered), sdc, sorted(model), library))
    for clock in CLOCKS:
        print("minimum_period %s %.1f ps, clock period %.1f ps" % (clock, model[clock], delivered[clock]))
    return ["%s minimum_period %.1f ps above its %.1f ps period" % (clock, model[clock], delivered[clock])
            for clock in CLOCKS if model[clock] > delivered[clock]]


def compare(corner, library, block, model, path_max, path_min, latency, sdc, insertion):
    periods = period_misses(library, sdc)
    allowed = bases((path_max, path_min))
    rows, ports = differences(load(block), load(model),
                              lambda port, check: max(1.0, 0.01 * allowed.get((port, check), 0.0)), skip=CLOCKS)
    over = [row for row in rows if row[0] > 0]
    for row in over[:10]:
        print("differs: " + describe(row, "in the block", "in the model"))

    # The model's clock tree delay leaves out the derates, which the
    # insertion delay report holds, as it holds the clk driver's delay.
    inside, driver = model_insertion(latency)
    carried = inside * late_derate(sdc) + driver
    reported = reported_insertion(insertion)
    insertion_ok = abs(carried - reported) <= max(1.0, 0.01 * reported)
    gaps = [(abs(row[4] - row[3]), row) for row in rows if not math.isinf(row[3])]
    largest = max(gaps, default=(0.0, None), key=lambda gap: gap[0])
    where = " at %s %s" % largest[1][1:3] if largest[1] else ""
    summary = "%s %d ports, %d values outside 1%% or 1 ps, largest difference %.2f ps%s; clk insertion %.1f ps in the model, %.1f ps reported" % (
        corner, len(ports), len(over), largest[0], where, carried, reported)
    if periods:
        summary += "; " + ", ".join(periods)
    if over or not insertion_ok or periods:
        print("FAIL timing_model: " + summary)
        return 1
    print("PASS timing_model: " + summary)
    return 0


def main():
    command, arguments = sys.argv[1], sys.argv[2:]
    try:
        if command == "wrapper":
            wrapper(*arguments)
        elif command == "constraints":
            constraints(*arguments)
        elif command == "compare":
            sys.exit(compare(*arguments))
        else:
            raise Unreadable("unknown step %s" % command)
    except (Unreadable, OSError, KeyError, IndexError, TypeError) as error:
        print("FAIL timing_model: %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
