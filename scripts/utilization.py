# Core utilization

# It runs in OpenROAD's Python (openroad -python -exit). Cells, taps and macros count over the core area; fillers and
# decaps do not.

import argparse
import sys

import openroad

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--target", type=float, default=0.52, help="utilization at the first placement")
parser.add_argument("--tolerance", type=float, default=0.03, help="allowed distance from the target")
parser.add_argument("--report")
arguments = parser.parse_args()

tech = openroad.Tech()
for lef in arguments.lef:
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(arguments.def_file)
block = design.getBlock()
if block is None or not block.getRows():
    print(f"utilization: ERROR: no placed design with rows in {arguments.def_file}")
    sys.exit(2)
dbu = block.getDbUnitsPerMicron()

# core area from the rows
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu

# areas by kind
areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if not inst.isPlaced():
        unplaced += 1
    if master.isBlock():
        areas["macros"] += area
    elif master.getType() == "CORE_WELLTAP":
        areas["taps"] += area
    elif master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.isFiller():
        areas["fill"] += area
    else:
        areas["cells"] += area
if unplaced:
    print(f"utilization: ERROR: {unplaced} instances are not placed")
    sys.exit(2)

# report and judge
used = areas["cells"] + areas["taps"] + areas["macros"]
utilization = used / core_area
lines = [f"core: {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {core_area:.1f} um2"]
for kind, area in areas.items():
    lines.append(f"{kind}: {area:.1f} um2 ({100.0 * area / core_area:.1f}%)")
low = arguments.target - arguments.tolerance
high = arguments.target + arguments.tolerance
verdict = "PASS" if low <= utilization <= high else "FAIL"
lines.append(f"UTILIZATION {100.0 * utilization:.2f}% target {100.0 * arguments.target:.0f}% "
             f"within {100.0 * arguments.tolerance:.0f} points {verdict}")
print("\n".join(lines))
if arguments.report:
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
sys.exit(0 if verdict == "PASS" else 1)
