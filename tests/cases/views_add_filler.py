#!/usr/bin/env python3
# usage: views_add_filler.py NETLIST COPY
# Writes a copy of the timing netlist with one filler cell added, for the
# view check to reject.
import sys

source, copy = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
end = text.rfind("endmodule")
if end < 0:
    sys.exit("views_add_filler: no endmodule in " + source)
text = text[:end] + " FILLERxp5_ASAP7_75t_L FILLER_added ();\n" + text[end:]

with open(copy, "w") as handle:
    handle.write(text)
