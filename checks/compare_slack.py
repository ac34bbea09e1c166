"""Port slack tables written by port_slack.tcl, and their comparison."""
import math
import sys

CHECKS = ("setup", "hold")


class Unreadable(Exception):
    pass


def number(text):
    if text == "INF":
        return math.inf
    if text == "-INF":
        return -math.inf
    return float(text)


def load(path):
    """{port: (direction, setup, hold)} in ps."""
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))
    for number_, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if len(fields) != 4 or fields[1] not in ("input", "output"):
                raise ValueError
            table[fields[0]] = (fields[1], number(fields[2]), number(fields[3]))
        except ValueError:
            raise Unreadable("%s line %d unparsed: %r" % (path, number_, line))
    if not table:
        raise Unreadable("%s holds no port" % path)
    return table


def differences(reference, other, tolerance, skip=()):
    """Rows (excess, port, check, reference, other, allowed) of every compared value, and the ports that were compared.

    tolerance(port, check) gives the allowed difference in ps. Slack that is infinite on one side only never passes.
    """
    missing = sorted(set(reference) ^ set(other))
    if missing:
        raise Unreadable("%d ports are in one table only, first %s" % (len(missing), missing[0]))
    rows = []
    ports = [port for port in sorted(reference) if port not in skip]
    for port in ports:
        if reference[port][0] != other[port][0]:
            raise Unreadable("%s is an %s in one table and an %s in the other" % (port, reference[port][0], other[port][0]))
        for index, check in enumerate(CHECKS, 1):
            first, second = reference[port][index], other[port][index]
            allowed = tolerance(port, check)
            if first == second:
                gap = 0.0
            elif math.isinf(first) or math.isinf(second):
                gap = math.inf
            else:
                gap = abs(second - first)
            rows.append((gap - allowed, port, check, first, second, allowed))
    rows.sort(key=lambda row: (-row[0], row[1], row[2]))
    return rows, ports


def describe(row, first_label, second_label):
    _, port, check, first, second, allowed = row
    return "%s %s %.3f ps %s, %.3f ps %s, %.3f ps allowed" % (port, check, first, first_label, second, second_label, allowed)


def main():
    """compare_slack.py REFERENCE.tsv OTHER.tsv TOLERANCE_PS [REFERENCE_LABEL OTHER_LABEL]: exit 0 when every port agrees."""
    reference_path, other_path, limit = sys.argv[1:4]
    labels = (sys.argv[4:6] + ["reference", "other"][len(sys.argv[4:6]):])
    try:
        rows, ports = differences(load(reference_path), load(other_path), lambda port, check: float(limit))
    except Unreadable as error:
        print("unreadable: %s" % error)
        sys.exit(2)
    over = [row for row in rows if row[0] > 0]
    largest = max((abs(row[4] - row[3]) for row in rows if not math.isinf(row[3])), default=0.0)
    for row in over[:10]:
        print("differs: " + describe(row, *labels))
    print("compared %d ports, largest difference %.4f ps, %d values over %s ps" % (len(ports), largest, len(over), limit))
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
