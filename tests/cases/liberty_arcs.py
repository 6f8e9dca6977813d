# Walks a Liberty model line by line for the broken-model cases, keeping the
# pin, related pin and timing type in force at each line.
import re


def arcs(lines):
    pin = related = kind = None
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
        yield number, line, (pin, related, kind)


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
