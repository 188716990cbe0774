# Layout with too many SLVT cells

# Writes a copy of a DEF in which every second logic cell of the LVT or RVT flavor becomes SLVT, for the
# threshold voltage mix check to refuse.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

text = open(arguments.source).read()
match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
if match is None:
    sys.exit(f"slvt_swap: no COMPONENTS section in {arguments.source}")

# Fillers, decaps and taps keep their flavor.
swapped = 0
seen = 0


def swap(component):
    global swapped, seen
    master = component.group(2)
    if re.match(r"(FILLER|DECAP|TAPCELL)", master) or not re.search(r"_ASAP7_75t_[LR]$", master):
        return component.group(0)
    seen += 1
    if seen % 2:
        return component.group(0)
    swapped += 1
    return component.group(1) + re.sub(r"_ASAP7_75t_[LR]$", "_ASAP7_75t_SL", master)


body = re.sub(r"^(\s*- \S+ )(\S+)", swap, match.group(1), flags=re.M)
open(arguments.target, "w").write(text[:match.start(1)] + body + text[match.end(1):])
print(f"slvt_swap: {swapped} of {seen} logic cells are SLVT in {arguments.target}")
