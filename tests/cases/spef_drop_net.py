#!/usr/bin/env python3
# usage: spef_drop_net.py SPEF COPY
# Writes a copy of the SPEF without the first leaf net of the clock tree, for
# the clock report to reject.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
sections = re.split(r"(?m)^(?=\*D_NET )", text)
kept = []
dropped = None
for section in sections:
    match = re.match(r"\*D_NET \*(\d+) ", section)
    if dropped is None and match and names.get(match.group(1), "").startswith("clknet"):
        dropped = names[match.group(1)]
        continue
    kept.append(section)
if dropped is None:
    sys.exit("spef_drop_net: no clock net in " + source)
open(target, "w").write("".join(kept))
print("spef_drop_net: dropped", dropped)
