#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = ("SS", "FF")
HEADER = re.compile(r"^lane table: (\S+) at (\w+), parasitics (.+)$")
END = "lane table: end"
NUMBER = r"(-?\d+\.\d)"
RX_ROW = re.compile(
    rf"^rx lane ([01]) (device \d|all)\s+setup\s+{NUMBER} ps\s+hold\s+{NUMBER} ps"
    rf"\s+clock\s+{NUMBER} to\s+{NUMBER} ps\s+skew\s+{NUMBER} ps$")
TX_ROW = re.compile(
    rf"^tx lane ([01]) (device \d|all)\s+setup\s+{NUMBER} ps\s+hold\s+{NUMBER} ps"
    rf"\s+data against clock\s+{NUMBER} to\s+{NUMBER} ps$")


class TableError(Exception):
    pass


def expected_rows():
    rows = []
    for kind in ("rx", "tx"):
        for lane in (0, 1):
            for device in range(5 * lane, 5 * lane + 5):
                rows.append((kind, lane, f"device {device}"))
            rows.append((kind, lane, "all"))
    return rows


def read_corner(path):
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    with open(path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]

    headers = [number for number, line in enumerate(lines) if line.startswith("lane table: ") and line != END]
    if not headers:
        errors = [line for line in lines if line.startswith("ERROR") or line.startswith("Error")]
        reason = f", the script stopped with: {errors[-1]}" if errors else ""
        raise TableError(f"{path} holds no lane table{reason}")
    if len(headers) > 1:
        raise TableError(f"{path} holds {len(headers)} lane tables")
    start = headers[0]
    header = HEADER.match(lines[start])
    if not header:
        raise TableError(f"{path}:{start + 1}: unparsed line '{lines[start]}'")
    database, corner, parasitics = header.groups()
    if corner not in CORNERS:
        raise TableError(f"{path}:{start + 1}: unknown corner '{corner}'")

    rows = {}
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if line == END:
            break
        match = RX_ROW.match(line) or TX_ROW.match(line)
        if not match:
            raise TableError(f"{path}:{number + 1}: unparsed line '{line}'")
        kind = line[:2]
        lane = int(match.group(1))
        label = match.group(2)
        if label != "all" and int(label.split()[1]) // 5 != lane:
            raise TableError(f"{path}:{number + 1}: {label} is not in lane {lane}")
        key = (kind, lane, label)
        if key in rows:
            raise TableError(f"{path}:{number + 1}: {kind} lane {lane} {label} appears twice")
        rows[key] = [float(value) for value in match.groups()[2:]]
    else:
        raise TableError(f"{path} ends before the lane table does")

    missing = [f"{kind} lane {lane} {label}" for kind, lane, label in expected_rows() if (kind, lane, label) not in rows]
    if missing:
        raise TableError(f"{path} ({corner}) misses {', '.join(missing)}")
    return corner, database, parasitics, rows


def simple_table(caption, header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return [f".. table:: {caption}", "", rule, line(header), rule] + [line(row) for row in body] + [rule, ""]


def pins(kind, lane, label):
    port = "rx_data" if kind == "rx" else "tx_data"
    if label == "all":
        return f"{port}{lane}[79:0]"
    first = 16 * (int(label.split()[1]) - 5 * lane)
    return f"{port}{lane}[{first + 15}:{first}]"


def build(corners):
    databases = {corners[corner][0] for corner in CORNERS}
    if len(databases) != 1:
        raise TableError(f"the corners come from different databases: {', '.join(sorted(databases))}")
    database = databases.pop()
    sources = {corners[corner][1] for corner in CORNERS}
    if len(sources) == 1:
        parasitics = f"parasitics {sources.pop()}"
    else:
        parasitics = ", ".join(f"{corner} parasitics {corners[corner][1]}" for corner in CORNERS)

    lines = [
        "Lane pin timing",
        "===============",
        "",
        f"Written by scripts/lane_table.py from the output of scripts/lane_table.tcl, measured on {database}, {parasitics}, one corner a session.",
        "",
    ]

    body = []
    for lane in (0, 1):
        for kind, row_lane, label in expected_rows():
            if kind != "rx" or row_lane != lane:
                continue
            cells = [str(lane), label.replace("device ", ""), pins(kind, lane, label)]
            for corner in CORNERS:
                setup, hold, _, _, skew = corners[corner][2][(kind, lane, label)]
                cells += [f"{setup:.1f}", f"{hold:.1f}", f"{skew:.1f}"]
            body.append(cells)
    header = ["Lane", "Device", "Pins"] + [f"{corner} {figure}" for corner in CORNERS for figure in ("setup", "hold", "skew")]
    lines += simple_table("Read lanes (ps)", header, body)

    body = []
    for lane in (0, 1):
        for kind, row_lane, label in expected_rows():
            if kind != "tx" or row_lane != lane:
                continue
            cells = [str(lane), label.replace("device ", ""), pins(kind, lane, label)]
            for corner in CORNERS:
                setup, hold, earliest, latest = corners[corner][2][(kind, lane, label)]
                cells += [f"{setup:.1f}", f"{hold:.1f}", f"{earliest:.1f} to {latest:.1f}"]
            body.append(cells)
    header = ["Lane", "Device", "Pins"] + [f"{corner} {figure}" for corner in CORNERS for figure in ("setup", "hold", "data - clock")]
    lines += simple_table("Transmit lanes (ps)", header, body)

    lines += [
        "Setup and hold are the worst slacks of the device's pins, with the derate and",
        "uncertainty of the constraints. Skew is the spread of rx_clk arrival at the",
        "device's 32 capture flops (160 in a lane row), each on its own edge and without",
        "derate. Data - clock is the arrival of each transmit pin less that of its tx_clk",
        "pin on the same edge, earliest to latest over both edges, without derate or",
        "uncertainty and with the shared clock tree credited. The specification allows",
        "30 ps of capture flop skew in a lane and 40 ps either way of data against clock.",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Merge the lane table of each corner into one RST table.")
    parser.add_argument("output")
    parser.add_argument("logs", nargs="+", help="lane_table.tcl output, one log a corner")
    arguments = parser.parse_args()
    try:
        corners = {}
        for path in arguments.logs:
            corner, database, parasitics, rows = read_corner(path)
            if corner in corners:
                raise TableError(f"{path} repeats corner {corner}")
            corners[corner] = (database, parasitics, rows)
        absent = [corner for corner in CORNERS if corner not in corners]
        if absent:
            raise TableError(f"no lane table for corner {', '.join(absent)}")
        text = build(corners)
    except TableError as error:
        print(f"lane table FAIL: {error}", file=sys.stderr)
        return 1
    temporary = arguments.output + ".new"
    with open(temporary, "w") as output:
        output.write(text)
    os.replace(temporary, arguments.output)
    print(f"lane table: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
