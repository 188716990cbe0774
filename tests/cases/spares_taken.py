#!/usr/bin/env python3
"""A copy of a netlist and its DEF in which every spare of the given types is renamed as taken."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--types", required=True, help="comma-separated spare types, such as nand2,aoi21")
parser.add_argument("--out", required=True, help="path without extension of the two copies")
arguments = parser.parse_args()

# rename the spares of those types in both files
pattern = re.compile(r"\bspare_(c\d+_(?:" + "|".join(arguments.types.split(",")) + r")_?\d+)\b")
for source_path, suffix in ((arguments.netlist, ".v"), (arguments.def_path, ".def")):
    count = 0
    with open(source_path) as source, open(arguments.out + suffix, "w") as target:
        for line in source:
            line, found = pattern.subn(r"taken_\1", line)
            count += found
            target.write(line)
    print(f"spares_taken: {count} names of {arguments.types} spares taken in {arguments.out + suffix}")
