#!/usr/bin/env python3
# usage: views_change_arc.py LIBERTY COPY
# Writes a copy of a timing model in which the rising-input setup of
# rx_data0[5] against rx_clk0 is 25 ps larger, for the view check to reject.
import re
import sys

from liberty_arcs import arcs, read, write

source, copy = sys.argv[1], sys.argv[2]
lines = read(source)

changed = 0
for number, line, arc in arcs(lines):
    if arc == ("rx_data0[5]", "rx_clk0", "setup_rising") and re.match(r"\s*rise_constraint", line):
        values = lines[number + 1]
        match = re.search(r'values\("([-0-9.]+)"\)', values)
        if match:
            lines[number + 1] = values.replace(match.group(1), "%.5f" % (float(match.group(1)) + 25.0))
            changed += 1
if changed != 1:
    sys.exit("views_change_arc: found %d setup arcs of rx_data0[5] in %s" % (changed, source))

write(copy, lines)
