#!/usr/bin/env python3
# usage: views_change_forwarded_clock.py LIBERTY COPY
# Writes a copy of a timing model in which the rising-edge arc from core_clk
# to tx_clk0 is 20 ps later at every load, for the view check to reject.
import re
import sys

from liberty_arcs import arcs, read, write

source, copy = sys.argv[1], sys.argv[2]
lines = read(source)

changed = 0
for number, line, arc in arcs(lines):
    if arc == ("tx_clk0", "core_clk", "rising_edge") and re.match(r"\s*values\(", line) \
            and re.match(r"\s*cell_rise", lines[number - 2]):
        match = re.search(r'values\("([^"]+)"\)', line)
        values = ",".join("%.5f" % (float(value) + 20.0) for value in match.group(1).split(","))
        lines[number] = line.replace(match.group(1), values)
        changed += 1
if changed != 1:
    sys.exit("views_change_forwarded_clock: found %d rising-edge arcs of tx_clk0 from core_clk in %s" % (changed, source))

write(copy, lines)
