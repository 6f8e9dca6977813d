#!/usr/bin/env python3
# usage: views_change_delay.py SDC COPY
# Writes a copy of an SDC view in which the maximum input delay of the
# command port is 10 ps shorter, for the view check to reject.
import re
import sys

source, copy = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.read().split("\n")

changed = 0
for number, line in enumerate(lines):
    if line.startswith("set_input_delay") and "cmd_valid cmd_data" in line and " -max 400 " in line:
        lines[number] = line.replace(" -max 400 ", " -max 390 ")
        changed += 1
if changed != 1:
    sys.exit("views_change_delay: found %d maximum command delays in %s" % (changed, source))

with open(copy, "w") as handle:
    handle.write("\n".join(lines))
