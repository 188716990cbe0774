# Netlist too large for the frozen core

# Writes a copy of a netlist with unconnected flops added to its top module, so that cells, scan twins and macros
# need more of the frozen core than the floorplan allows.

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("target")
parser.add_argument("--flops", type=int, default=6000)
parser.add_argument("--master", default="DFFHQNx1_ASAP7_75t_L")
arguments = parser.parse_args()

# Add the flops before the last endmodule, which closes the top module.
text = open(arguments.netlist).read()
end = text.rfind("endmodule")
if end < 0:
    sys.exit(f"floorplan_overfull: {arguments.netlist} has no module")
added = "".join(f"  {arguments.master} overfull_{index} ();\n" for index in range(arguments.flops))
with open(arguments.target, "w") as target:
    target.write(text[:end] + added + text[end:])
print(f"floorplan_overfull: {arguments.flops} unconnected {arguments.master} added, written to {arguments.target}")
