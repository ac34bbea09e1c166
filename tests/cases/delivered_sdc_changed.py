"""Deliberate test bug: the first max input delay of a delivered SDC made 2 ps longer.

usage: delivered_sdc_changed.py DELIVERED.sdc OUT.sdc
"""
import os
import re
import sys

source, out = sys.argv[1:3]

# In place only in a copy: the checkout's build folder is a link, and its
# views must never be damaged.
if os.path.exists(out) and os.path.samefile(source, out) and os.path.realpath(out) != os.path.abspath(out):
    sys.exit("%s: %s lies behind a link; change a copy" % (os.path.basename(sys.argv[0]), out))
lines = open(source).read().splitlines()
for index, line in enumerate(lines):
    match = re.fullmatch(r"(set_input_delay -clock \S+ -max )(-?[\d.]+)( .*)", line)
    if match:
        lines[index] = "%s%.3f%s" % (match.group(1), float(match.group(2)) + 2.0, match.group(3))
        break
else:
    sys.exit("delivered_sdc_changed: no max input delay in %s" % source)
open(out, "w").write("\n".join(lines) + "\n")
print("delivered_sdc_changed: %s, was %s" % (lines[index], line))
