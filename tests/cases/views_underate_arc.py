#!/usr/bin/env python3
# usage: views_underate_arc.py LIBERTY FIGURES COPY
# Writes a copy of a timing model in which the rising-input setup of
# rec_ready against core_clk takes its flat figure without derates, as
# write_timing_model alone gives it, for the view check to reject.
import re
import sys

from liberty_arcs import arcs, read, write

source, figures, copy = sys.argv[1], sys.argv[2], sys.argv[3]
underated = None
with open(figures) as handle:
    for line in handle:
        words = line.split()
        if words[:4] == ["rec_ready", "core_clk", "setup_rising", "rise"]:
            underated = float(words[4])
if underated is None:
    sys.exit("views_underate_arc: no setup figure of rec_ready in " + figures)
lines = read(source)

changed = 0
for number, line, (pin, related, kind) in arcs(lines):
    if (pin, kind) == ("rec_ready", "setup_rising") and re.match(r"\s*rise_constraint", line):
        match = re.search(r'values\("([-0-9.]+)"\)', lines[number + 1])
        if match:
            lines[number + 1] = lines[number + 1].replace(match.group(1), "%.5f" % underated)
            changed += 1
if changed != 1:
    sys.exit("views_underate_arc: found %d setup arcs of rec_ready in %s" % (changed, source))

write(copy, lines)
