"""Deliberate test bug: one grid strap dropped from the obstructions of an abstract.

usage: abstract_strap_dropped.py ABSTRACT.lef OUT.lef [LAYER]
"""
import os
import sys

source, out = sys.argv[1:3]

# In place only in a copy: the checkout's build folder is a link, and its
# views must never be damaged.
if os.path.exists(out) and os.path.samefile(source, out) and os.path.realpath(out) != os.path.abspath(out):
    sys.exit("%s: %s lies behind a link; change a copy" % (os.path.basename(sys.argv[0]), out))
layer = sys.argv[3] if len(sys.argv) > 3 else "M8"
lines = open(source).read().split("\n")

# the largest rectangle of the layer's obstruction, which is a whole strap
in_obstruction = False
current = None
largest = None
for index, line in enumerate(lines):
    words = line.split()
    if words == ["OBS"]:
        in_obstruction = True
    elif in_obstruction and words == ["END"]:
        break
    elif in_obstruction and words[:1] == ["LAYER"]:
        current = words[1]
    elif in_obstruction and current == layer and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        area = (x1 - x0) * (y1 - y0)
        if largest is None or area > largest[0]:
            largest = (area, index)
if largest is None:
    sys.exit("abstract_strap_dropped: no %s obstruction in %s" % (layer, source))
dropped = lines.pop(largest[1]).strip()
open(out, "w").write("\n".join(lines))
print("abstract_strap_dropped: %s %s taken out of %s" % (layer, dropped, out))
