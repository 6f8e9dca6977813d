#!/usr/bin/env python3
# usage: views_change_forwarded_clock.py LIBERTY COPY
# Writes a copy of a timing model in which the rising-edge arc from core_clk
# to tx_clk0 is 20 ps later at every load, for the view check to reject.
import re
import sys

source, copy = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.read().split("\n")

pin = None
related = None
kind = None
changed = 0
for number, line in enumerate(lines):
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    match = re.search(r'related_pin : "([^"]+)"', line)
    if match:
        related = match.group(1)
    match = re.search(r"timing_type : (\w+)", line)
    if match:
        kind = match.group(1)
    if (pin, related, kind) == ("tx_clk0", "core_clk", "rising_edge") and re.match(r"\s*values\(", line) \
            and re.match(r"\s*cell_rise", lines[number - 2]):
        match = re.search(r'values\("([^"]+)"\)', line)
        values = ",".join("%.5f" % (float(value) + 20.0) for value in match.group(1).split(","))
        lines[number] = line.replace(match.group(1), values)
        changed += 1
if changed != 1:
    sys.exit("views_change_forwarded_clock: found %d rising-edge arcs of tx_clk0 from core_clk in %s" % (changed, source))

with open(copy, "w") as handle:
    handle.write("\n".join(lines))
