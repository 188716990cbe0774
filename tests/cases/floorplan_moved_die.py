# Placed design with a moved die edge

# Writes a copy of a DEF whose die is one row taller, as a netlist-sized floorplan would make it, for the floorplan
# check to refuse.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("target")
parser.add_argument("--grow", type=float, default=0.27, help="growth of the die height in um")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die:
    sys.exit(f"floorplan_moved_die: {arguments.def_file} has no units or die area")
x0, y0, x1, y1 = (int(value) for value in die.groups())
y1 += round(arguments.grow * int(units.group(1)))
moved = text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} )" + text[die.end():]
with open(arguments.target, "w") as target:
    target.write(moved)
print(f"floorplan_moved_die: die top edge moved by {arguments.grow} um, written to {arguments.target}")
