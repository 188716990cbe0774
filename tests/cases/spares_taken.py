#!/usr/bin/env python3
"""A copy of a netlist and its DEF in which the logic spares near a point are renamed as taken."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--near", required=True, help="x,y in um")
parser.add_argument("--radius", type=float, required=True, help="Manhattan distance in um")
parser.add_argument("--out", required=True, help="path without extension of the two copies")
arguments = parser.parse_args()
x0, y0 = (float(value) for value in arguments.near.split(","))

# find the logic spares within the radius; flops and tie cells stay
taken = set()
units = 1000.0
with open(arguments.def_path) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"^\s*- (spare_c\d+_(?!flop|tiehi|tielo)\S+) \S+ .*\( (-?\d+) (-?\d+) \)", line)
        if match and abs(int(match.group(2)) / units - x0) + abs(int(match.group(3)) / units - y0) <= arguments.radius:
            taken.add(match.group(1))

# rename them in both files
pattern = re.compile(r"\bspare_(c\d+_[a-z0-9]+_?\d+)\b")
for source_path, suffix in ((arguments.netlist, ".v"), (arguments.def_path, ".def")):
    with open(source_path) as source, open(arguments.out + suffix, "w") as target:
        for line in source:
            target.write(pattern.sub(lambda match: "taken_" + match.group(1) if match.group(0) in taken else match.group(0), line))
print(f"spares_taken: {len(taken)} spares within {arguments.radius:g} um of ({arguments.near}) taken in {arguments.out}.v and .def")
