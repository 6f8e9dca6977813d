#!/usr/bin/env python3
# usage: scan_break.py NETLIST COPY se|si
# Writes a copy of a netlist in which the middle scan flop, by name, has its
# scan enable (se) or its scan input (si) tied low.
import re
import sys

source, copy, pin = sys.argv[1], sys.argv[2], sys.argv[3].upper()
with open(source) as handle:
    text = handle.read()

flops = list(re.finditer(r"\n\s*SDF[HL]x\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S))
if not flops:
    sys.exit("scan_break: no scan flops in " + source)
flops.sort(key=lambda match: match.group(1))
flop = flops[len(flops) // 2]
statement, count = re.subn(r"\.%s\(([^()]*)\)" % pin, ".%s(1'b0)" % pin, flop.group(0))
if count != 1:
    sys.exit("scan_break: %s has no %s pin" % (flop.group(1), pin))
with open(copy, "w") as handle:
    handle.write(text[:flop.start()] + statement + text[flop.end():])
print("scan_break: %s of %s tied low" % (pin, flop.group(1)))
