#!/usr/bin/env python3
"""Choose the LVT launch cells of each transmit data pin for the trim ECO.

Reads the logs of eco/trim_measure.tcl at SS, TT and FF, taken on final-18
with the clock swaps of eco/trim_clock.swaps made. For each pin it tries the
launch cells as built and every choice of one or two of them in LVT (port
buffer, XNOR join, rising flop, falling flop), taking each cell's change of
slack as measured alone and the changes of two cells as adding up. It keeps
the choice whose worst slack over both edges, setup and hold and the three
corners stands furthest above the figures listed for the transmit window's
miss in release 1.2, fewer swaps first where two choices come within 0.1 ps.
Writes the swap list and fails when a pin cannot reach those figures.
"""
import itertools
import re
import sys

# Figures listed for the transmit window's miss (signoff-9, release 1.2), in
# ps: no pin may end worse than these.
LISTED = {("SS", "max"): -8.0, ("SS", "min"): -14.5,
          ("TT", "max"): -3.8, ("TT", "min"): 0.0,
          ("FF", "max"): -2.5, ("FF", "min"): 0.0}
CORNERS = ("SS", "TT", "FF")
KINDS = ("buffer", "join", "rising", "falling")
LINE = re.compile(r"^trim measure: (\S+) (tx_data[01]\[\d+\]) (rise|fall) (max|min) (-?\d+\.\d+)$")
CELLS = re.compile(r"^trim measure: cells (tx_data[01]\[\d+\]) (.*)$")


def fail(message):
    print(f"trim plan: {message}", file=sys.stderr)
    sys.exit(1)


def read_log(path):
    slack = {}
    cells = {}
    done = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if not line.startswith("trim measure:"):
                continue
            if line.startswith("trim measure: done"):
                done = True
                continue
            match = CELLS.match(line)
            if match:
                entry = {}
                for field in match.group(2).split():
                    kind, name, master = field.split("=")
                    entry[kind] = (name, master)
                cells[match.group(1)] = entry
                continue
            match = LINE.match(line)
            if match:
                variant, pin, edge, delay, value = match.groups()
                key = (variant, pin, edge, delay)
                if key in slack:
                    fail(f"{path} times {' '.join(key)} twice")
                slack[key] = float(value)
                continue
            if " at " in line and "parasitics" in line:
                continue
            fail(f"{path}: unparsed line: {line}")
    if not done:
        fail(f"{path} stops before its end")
    return slack, cells


def lvt(master):
    return re.sub(r"_ASAP7_75t_(SL|L)$", "_ASAP7_75t_L", master)


def main():
    if len(sys.argv) != 5:
        fail("usage: trim_plan.py SS.log TT.log FF.log OUT.swaps")
    logs = dict(zip(CORNERS, sys.argv[1:4]))
    out = sys.argv[4]
    slack = {}
    cells = None
    for corner, path in logs.items():
        slack[corner], corner_cells = read_log(path)
        if cells is None:
            cells = corner_cells
        elif corner_cells != cells:
            fail(f"{path} names other launch cells than {logs['SS']}")
    pins = sorted(cells, key=lambda p: (p[7], int(p[9:-1])))
    if len(pins) != 160:
        fail(f"{len(pins)} data pins measured, not 160")
    for corner in CORNERS:
        for variant in ("as_built",) + KINDS:
            for pin in pins:
                for edge in ("rise", "fall"):
                    for delay in ("max", "min"):
                        if (variant, pin, edge, delay) not in slack[corner]:
                            fail(f"{logs[corner]} lacks {variant} {pin} {edge} {delay}")

    def value(corner, pin, edge, delay, choice):
        base = slack[corner][("as_built", pin, edge, delay)]
        return base + sum(slack[corner][(kind, pin, edge, delay)] - base for kind in choice)

    choices = [()] + [(k,) for k in KINDS] + list(itertools.combinations(KINDS, 2))
    plan = {}
    for pin in pins:
        best = None
        for choice in choices:
            if any(cells[pin][kind][1] == lvt(cells[pin][kind][1]) for kind in choice):
                continue
            margin = min(value(c, pin, e, d, choice) - LISTED[(c, d)]
                         for c in CORNERS for e in ("rise", "fall") for d in ("max", "min"))
            key = (round(margin, 1), -len(choice))
            if best is None or key > best[0]:
                best = (key, choice, margin)
        if best[2] < 0:
            fail(f"{pin} cannot reach the listed figures: {best[2]:.2f} ps short with {best[1] or 'no swap'}")
        plan[pin] = best

    lines = ["# Written by eco/trim_plan.py (make trim-plan) from the logs of eco/trim_measure.tcl",
             "# on final-18 with the clock swaps of eco/trim_clock.swaps. Do not edit.",
             "# Per transmit data pin, the launch cells moved from SLVT to LVT. Each line:",
             "# instance, master in final-18, new master."]
    count = 0
    for pin in pins:
        choice = plan[pin][1]
        if not choice:
            continue
        lines.append(f"# {pin}: {', '.join(choice)}; worst margin over the listed figures {plan[pin][2]:.2f} ps")
        for kind in choice:
            name, master = cells[pin][kind]
            lines.append(f"{name}  {master}  {lvt(master)}")
            count += 1
    with open(out, "w") as swaps:
        swaps.write("\n".join(lines) + "\n")

    print(f"trim plan: {count} cells on {sum(1 for p in pins if plan[p][1])} of 160 pins written to {out}")
    for corner in CORNERS:
        for delay, name in (("max", "setup"), ("min", "hold")):
            worst = min((value(corner, p, e, delay, plan[p][1]), p) for p in pins for e in ("rise", "fall"))
            print(f"trim plan: {corner} {name} worst {worst[0]:.2f} ps at {worst[1]} (listed {LISTED[(corner, delay)]:.1f})")
    tightest = min((plan[p][2], p) for p in pins)
    print(f"trim plan: least margin over the listed figures {tightest[0]:.2f} ps at {tightest[1]}")


if __name__ == "__main__":
    main()
