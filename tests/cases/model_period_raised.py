"""Deliberate test bug: the clk minimum period of a timing model raised above the clock period.

usage: model_period_raised.py MODEL.lib OUT.lib
"""
import os
import re
import sys

source, out = sys.argv[1:3]

# In place only in a copy: the checkout's build folder is a link, and its
# views must never be damaged.
if os.path.exists(out) and os.path.samefile(source, out) and os.path.realpath(out) != os.path.abspath(out):
    sys.exit("%s: %s lies behind a link; change a copy" % (os.path.basename(sys.argv[0]), out))
text = open(source).read()
pattern = r'(related_pin : "clk";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")[\d.]+("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[\d.]+("\);)'
changed, count = re.subn(pattern, r"\g<1>900.0\g<2>900.0\g<3>", text)
if count != 1:
    sys.exit("model_period_raised: %d clk minimum_period arcs in %s" % (count, source))
open(out, "w").write(changed)
print("model_period_raised: clk minimum_period 900.0 ps in %s" % out)
