#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
match = re.search(r"\nCOMPONENTS (\d+) ;\n", text)
if not match:
    sys.exit(f"add_flop: no COMPONENTS in {source}")
flop = "    - eco_unscanned_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 170316 2700 ) N ;\n"
text = text[:match.start()] + f"\nCOMPONENTS {int(match.group(1)) + 1} ;\n" + flop + text[match.end():]
open(target, "w").write(text)
