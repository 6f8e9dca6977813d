#!/usr/bin/env python3
# usage: views_source_helper.py SDC COPY
# Writes a copy of an SDC view that sources the sign-off helper after its
# header and takes the first core_clk reference pin from at_mean_arrival
# again, for the view check to reject.
import re
import sys

source, copy = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.read().split("\n")

first = next((number for number, line in enumerate(lines) if line and not line.startswith("#")), None)
pins = [number for number, line in enumerate(lines) if "-clock core_clk -reference_pin" in line]
if first is None or not pins:
    sys.exit("views_source_helper: no constraint with a core_clk reference pin in " + source)
lines[pins[0]] = re.sub(r"-clock core_clk -reference_pin \[get_pins \{[^}]*\}\]", "{*}[at_mean_arrival core_clk]", lines[pins[0]])
lines.insert(first, "source /opt/signoff/sdc.tcl")

with open(copy, "w") as handle:
    handle.write("\n".join(lines))
