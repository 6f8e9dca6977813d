#!/usr/bin/env python3
# usage: scan_break.py NETLIST COPY se|si|fanout|head [CHAIN]
# Writes a copy of a netlist in which the middle scan flop, by name, has its
# scan enable (se) or its scan input (si) tied low or its data input taken from
# scan_in[CHAIN] (fanout), or in which the head flop of chain CHAIN has its
# scan enable tied high (head), so that it takes scan_in in operation.
import re
import sys

source, copy, mode = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    text = handle.read()

cells = list(re.finditer(r"\n\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S))
flops = [cell for cell in cells if re.match(r"SDF[HL]x", cell.group(1))]
if not flops:
    sys.exit("scan_break: no scan flops in " + source)

if mode == "head":
    chain = int(sys.argv[4])
    loads = {}
    for cell in cells:
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", cell.group(3)))
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, pin, pins))

    # buffers behind scan_in up to the first scan input
    net = "scan_in[%d]" % chain
    flop = None
    while flop is None:
        stages = loads.get(net, [])
        heads = [cell for cell, pin, _ in stages if pin == "SI" and cell in flops]
        buffers = [pins["Y"] for cell, pin, pins in stages if pin == "A" and re.match(r"(BUF|HB)", cell.group(1))]
        if len(heads) == 1:
            flop = heads[0]
        elif not heads and len(buffers) == 1:
            net = buffers[0]
        else:
            sys.exit("scan_break: cannot follow scan_in[%d] past %s" % (chain, net))
    pin, level, change = "SE", "1'b1", "tied high"
else:
    flops.sort(key=lambda cell: cell.group(2))
    flop = flops[len(flops) // 2]
    if mode == "fanout":
        pin, level = "D", "scan_in[%s]" % sys.argv[4]
        change = "taken from " + level
    else:
        pin, level, change = mode.upper(), "1'b0", "tied low"

statement, count = re.subn(r"\.%s\(([^()]*)\)" % pin, ".%s(%s)" % (pin, level), flop.group(0))
if count != 1:
    sys.exit("scan_break: %s has no %s pin" % (flop.group(2), pin))
with open(copy, "w") as handle:
    handle.write(text[:flop.start()] + statement + text[flop.end():])
print("scan_break: %s of %s %s" % (pin, flop.group(2), change))
