# Threshold voltage mix

# It runs in OpenROAD's Python (openroad -python -exit). Logic cells count; fillers, decaps, taps and macros do not.

import argparse
import collections
import re
import sys

import openroad

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--limit", type=float, default=0.25, help="largest share of SLVT instances")
parser.add_argument("--report")
arguments = parser.parse_args()

# The flavor is the suffix of the kit's cell names.
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

tech = openroad.Tech()
for lef in arguments.lef:
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(arguments.def_file)
block = design.getBlock()
if block is None:
    print(f"vt_mix: ERROR: no design in {arguments.def_file}")
    sys.exit(2)

# count logic instances by flavor
counts = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() != "CORE":
        continue
    match = FLAVOR.search(master.getName())
    if match is None:
        print(f"vt_mix: ERROR: master {master.getName()} of {inst.getName()} has no flavor in its name")
        sys.exit(2)
    counts[NAMES[match.group(1)]] += 1
total = sum(counts.values())
if total == 0:
    print(f"vt_mix: ERROR: no logic instances in {arguments.def_file}")
    sys.exit(2)

# report and judge
lines = [f"logic instances: {total}"]
for name in ("LVT", "RVT", "SLVT", "SRAM"):
    lines.append(f"{name}: {counts[name]} ({100.0 * counts[name] / total:.1f}%)")
share = counts["SLVT"] / total
verdict = "PASS" if share <= arguments.limit else "FAIL"
lines.append(f"VT_MIX slvt_share={100.0 * share:.2f}% limit={100.0 * arguments.limit:.0f}% {verdict}")
print("\n".join(lines))
if arguments.report:
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
sys.exit(0 if verdict == "PASS" else 1)
