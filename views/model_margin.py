"""Raise the timing model's input constraints where the model times a port better than the routed block."""
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from compare_slack import Unreadable, load

CLOCKS = ("clk", "reg_clk")
FLOOR_PS = 1.0
LIMIT_PS = 20.0
TYPES = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling")}


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise Unreadable("unbalanced braces from offset %d" % start)


def raise_values(group, step):
    def shift_row(match):
        return ",".join("%.2f" % (float(value) + step) for value in match.group(1).split(","))

    def shift_table(match):
        return re.sub(r'"([^"]*)"', lambda row: '"%s"' % shift_row(row), match.group(0))

    shifted, count = re.subn(r"\bvalues\s*\(.*?\)\s*;", shift_table, group, flags=re.S)
    if count == 0:
        raise Unreadable("an arc without values")
    return shifted


def pad(text, port, check, step):
    head = re.search(r'^\s*pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(port), text, re.M)
    if not head:
        raise Unreadable("no pin %s in the model" % port)
    end = closing(text, head.end() - 1)
    body = text[head.end():end]
    pieces = []
    last = 0
    count = 0
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        stop = closing(body, timing.end() - 1)
        group = body[timing.start():stop + 1]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if kind and kind.group(1) in TYPES[check]:
            note = "%s\n        /* raised by %.2f ps to the routed block's own timing */" % (kind.group(0), step)
            group = raise_values(group.replace(kind.group(0), note, 1), step)
            count += 1
        pieces.append(body[last:timing.start()])
        pieces.append(group)
        last = stop + 1
    pieces.append(body[last:])
    if count == 0:
        raise Unreadable("pin %s has no %s arc" % (port, check))
    return text[:head.end()] + "".join(pieces) + text[end:]


def main():
    view, model, block_path, wrapper_path = sys.argv[1:5]
    try:
        block, wrapper = load(block_path), load(wrapper_path)
        if set(block) != set(wrapper):
            raise Unreadable("the block and the model have other ports")
        text = open(model).read()
        raised = 0
        for port in sorted(block):
            direction = block[port][0]
            if port in CLOCKS:
                continue
            for index, check in enumerate(("setup", "hold"), 1):
                first, second = block[port][index], wrapper[port][index]
                if math.isinf(first) and math.isinf(second):
                    continue
                if math.isinf(first) or math.isinf(second):
                    raise Unreadable("%s %s is timed in one view only" % (port, check))
                step = second - first
                if step <= FLOOR_PS:
                    continue
                if direction != "input" or step > LIMIT_PS:
                    raise Unreadable("%s %s is %.2f ps better in the model than in the block" % (port, check, step))
                step = math.ceil(step * 100) / 100
                text = pad(text, port, check, step)
                raised += 1
                print("raised: %s %s by %.2f ps (block %.3f ps, model %.3f ps)" % (port, check, step, first, second))
        open(model, "w").write(text)
    except (Unreadable, OSError) as error:
        print("FAIL model_margin: %s" % error)
        sys.exit(1)
    print("model_margin: %s %d arcs raised" % (view, raised))


if __name__ == "__main__":
    main()
