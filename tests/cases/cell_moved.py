#!/usr/bin/env python3
"""A copy of a DEF with its first placed logic cell moved one site east."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--step", type=int, default=54, help="distance in database units")
arguments = parser.parse_args()

# move one cell that is neither fill nor tap
moved = None
with open(arguments.def_path) as source, open(arguments.out, "w") as target:
    for line in source:
        match = re.match(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+)( -?\d+ \) \S+ ;.*)$", line)
        if moved is None and match and not re.match(r"(FILLER|TAPCELL|DECAP)", match.group(3)):
            line = f"{match.group(1)}{int(match.group(4)) + arguments.step}{match.group(5)}\n"
            moved = match.group(2)
        target.write(line)
print(f"cell_moved: {moved} moved by {arguments.step} units in {arguments.out}")
