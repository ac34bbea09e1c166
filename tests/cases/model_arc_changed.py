"""Deliberate test bug: one setup arc of a timing model made 20 ps longer.

usage: model_arc_changed.py MODEL.lib OUT.lib [PIN]
"""
import os
import re
import sys

source, out = sys.argv[1:3]

# In place only in a copy: the checkout's build folder is a link, and its
# views must never be damaged.
if os.path.exists(out) and os.path.samefile(source, out) and os.path.realpath(out) != os.path.abspath(out):
    sys.exit("%s: %s lies behind a link; change a copy" % (os.path.basename(sys.argv[0]), out))
pin = sys.argv[3] if len(sys.argv) > 3 else "lookup0_req_valid"
text = open(source).read()

block = re.search(r'^(\s*)pin\("%s"\) \{\n.*?^\1\}\n' % re.escape(pin), text, re.M | re.S)
if not block:
    sys.exit("model_arc_changed: no pin %s in %s" % (pin, source))
arc = re.search(r"timing_type : setup_rising;\n(.*?)\n\s*\}\n\s*\}", block.group(0), re.S)
if not arc:
    sys.exit("model_arc_changed: pin %s has no setup arc" % pin)


def longer(values):
    return re.sub(r"-?\d+(\.\d+)?", lambda number: "%g" % (float(number.group(0)) + 20.0), values.group(0))


changed = arc.group(1)
changed = re.sub(r'values\("[^;]*?"\);', longer, changed, flags=re.S)
if changed == arc.group(1):
    sys.exit("model_arc_changed: no table in the setup arc of %s" % pin)
start = block.start() + arc.start(1)
end = block.start() + arc.end(1)
open(out, "w").write(text[:start] + changed + text[end:])
print("model_arc_changed: setup arc of %s 20 ps longer in %s" % (pin, out))
