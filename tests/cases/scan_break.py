# Netlist with a broken scan chain

# Writes a copy of a netlist in which the scan input of the tenth flop of the first chain is tied low, for the
# scan shift simulation to refuse.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("target")
arguments = parser.parse_args()

# tenth flop of the first chain in the list
flops = []
for line in open(arguments.chains):
    words = line.split()
    if not words or line.startswith("#"):
        continue
    if words[0] == "chain":
        if flops:
            break
        continue
    flops.append(words[0])
if len(flops) < 10:
    sys.exit(f"scan_break: the first chain of {arguments.chains} has fewer than ten flops")
flop = flops[9]

# The netlist escapes names with special characters and ends them with a space.
text = open(arguments.netlist).read()
escaped = re.escape("\\" + flop + " ") if re.search(r"[^\w]", flop) else re.escape(flop) + r"\s"
instance = re.search(r"^\s*\w+\s+" + escaped + r"\s*\((.*?)\);", text, re.S | re.M)
if instance is None:
    sys.exit(f"scan_break: instance {flop} not found in {arguments.netlist}")
pins = instance.group(1)
broken, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", pins)
if count != 1:
    sys.exit(f"scan_break: instance {flop} has {count} SI pins")
open(arguments.target, "w").write(text[:instance.start(1)] + broken + text[instance.end(1):])
print(f"scan_break: scan input of {flop} tied low in {arguments.target}")
