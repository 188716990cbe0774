# Netlist with one gate's inputs swapped

# Writes a copy of a netlist in which one gate has the nets on two of its inputs swapped, A1 with B1 (or with B). The
# gate lies in the logic before the flop that drives an output port and has the smallest cone of logic, so that the
# difference shows at that port one clock later.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("target")
parser.add_argument("--ignore-port", action="append", default=[], help="output port that the check takes off")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
output_pins = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def is_output(pin):
    return pin in output_pins or pin.startswith("rd_out")


def is_sequential(connections):
    return "CLK" in connections or "clk" in connections


# instances with their pins
instances = []
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    master, name, pins = match.groups()
    if master in keywords:
        continue
    connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
    instances.append((master, name, connections, match.start(3), match.end(3)))

# driver of each net
drivers = {}
for index, (master, name, connections, start, end) in enumerate(instances):
    for pin, net in connections.items():
        if is_output(pin):
            drivers[net] = index

# bits of the output ports, in the order of the declarations
ports = []
for width, name in re.findall(r"^\s*output\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M):
    if name in arguments.ignore_port:
        continue
    if width:
        high, low = map(int, re.findall(r"\d+", width))
        ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    else:
        ports.append(name)


# Gates before a flop's data pin, nearest first, up to other flops, macros and ports.
def data_cone(flop):
    cone = []
    seen = {flop}
    frontier = [instances[flop][2].get("D")]
    while frontier:
        following = []
        for net in frontier:
            index = drivers.get(net)
            if index is None or index in seen:
                continue
            seen.add(index)
            master, name, connections, start, end = instances[index]
            if is_sequential(connections):
                continue
            cone.append(index)
            following += [net for pin, net in connections.items() if not is_output(pin)]
        frontier = following
    return cone


# flop behind each port, through buffers and inverters
best = None
for port in ports:
    index = drivers.get(port)
    while index is not None and not is_sequential(instances[index][2]):
        inputs = [net for pin, net in instances[index][2].items() if not is_output(pin)]
        if len(inputs) != 1:
            index = None
            break
        index = drivers.get(inputs[0])
    if index is None or "D" not in instances[index][2]:
        continue

    # first gate of the cone with distinct nets on A1 and B1, or A1 and B
    cone = data_cone(index)
    for gate in cone:
        connections = instances[gate][2]
        partner = "B1" if "B1" in connections else "B"
        if "A1" in connections and partner in connections and connections["A1"] != connections[partner]:
            if best is None or len(cone) < best[0]:
                best = (len(cone), port, gate, partner)
            break
if best is None:
    sys.exit(f"swap_gate_inputs: no gate with distinct nets on A1 and B1 or B before an output of {arguments.netlist}")

# swap the two nets
size, port, gate, partner = best
master, name, connections, start, end = instances[gate]
pins = text[start:end]
pins = re.sub(r"\.A1\([^()]*\)", ".A1(@PARTNER@)", pins, count=1)
pins = re.sub(r"\." + partner + r"\([^()]*\)", "." + partner + "(@A1@)", pins, count=1)
pins = pins.replace("@PARTNER@", connections[partner]).replace("@A1@", connections["A1"])
text = text[:start] + pins + text[end:]
with open(arguments.target, "w") as target:
    target.write(text)
print(f"swap_gate_inputs: gate {name} ({master}) before the flop of {port} now has A1 on {connections[partner]} "
      f"and {partner} on {connections['A1']}, written to {arguments.target}")
