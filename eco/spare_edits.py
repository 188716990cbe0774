#!/usr/bin/env python3
"""Metal-only edits on spare cells from the layout netlist and the reference netlist."""

import argparse
import gzip
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cones  # noqa: E402

# spare types, the pins of each and its function in the names of those pins
SPARE_TYPES = {
    "nand2": (["A", "B"], "!(A & B)"),
    "nor2": (["A", "B"], "!(A | B)"),
    "inv": (["A"], "!A"),
    "buf": (["A"], "A"),
    "and2": (["A", "B"], "A & B"),
    "or2": (["A", "B"], "A | B"),
    "aoi21": (["A1", "A2", "B"], "!((A1 & A2) | B)"),
    "oai21": (["A1", "A2", "B"], "!((A1 | A2) & B)"),
    "aoi22": (["A1", "A2", "B1", "B2"], "!((A1 & A2) | (B1 & B2))"),
    "xor2": (["A", "B"], "A ^ B"),
    "xnor2": (["A", "B"], "!(A ^ B)"),
}

# Masters of the spare types where the layout holds no spares yet: the kit's RVT x1 cells.
DEFAULT_MASTERS = {
    "nand2": "NAND2xp33_ASAP7_75t_R", "nor2": "NOR2xp33_ASAP7_75t_R", "inv": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R", "and2": "AND2x2_ASAP7_75t_R", "or2": "OR2x2_ASAP7_75t_R",
    "aoi21": "AOI21xp33_ASAP7_75t_R", "oai21": "OAI21xp33_ASAP7_75t_R", "aoi22": "AOI22xp33_ASAP7_75t_R",
    "xor2": "XOR2xp5_ASAP7_75t_R", "xnor2": "XNOR2xp5_ASAP7_75t_R",
}

# A type that is short may be served by another with some inputs tied: (type, its pin for each pin, tied pins).
SUBSTITUTES = {
    "nand2": [("aoi21", {"A": "A1", "B": "A2"}, {"B": 0}), ("aoi22", {"A": "A1", "B": "A2"}, {"B1": 0, "B2": 0})],
    "nor2": [("oai21", {"A": "A1", "B": "A2"}, {"B": 1})],
    "inv": [("nand2", {"A": "A"}, {"B": 1}), ("nor2", {"A": "A"}, {"B": 0}), ("xor2", {"A": "A"}, {"B": 1}),
            ("xnor2", {"A": "A"}, {"B": 0}), ("aoi21", {"A": "B"}, {"A1": 0, "A2": 0}),
            ("oai21", {"A": "B"}, {"A1": 1, "A2": 1})],
    "buf": [("and2", {"A": "A"}, {"B": 1}), ("or2", {"A": "A"}, {"B": 0}), ("xor2", {"A": "A"}, {"B": 0}),
            ("xnor2", {"A": "A"}, {"B": 1})],
    "and2": [],
    "or2": [],
    "aoi21": [("aoi22", {"A1": "A1", "A2": "A2", "B": "B1"}, {"B2": 1})],
    "oai21": [],
    "aoi22": [],
    "xor2": [],
    "xnor2": [],
}

KINDS = sorted(list(SPARE_TYPES) + ["flop", "tiehi", "tielo"], key=len, reverse=True)
SPARE_NAME = re.compile(r"^spare_(c\d+)_(" + "|".join(KINDS) + r")_?(\d+)$")


def fail(message):
    print(f"spare_edits: FAILED: {message}")
    sys.exit(1)


def say(message):
    print(f"spare_edits: {message}", flush=True)


def python_function(function):
    """A Liberty function as a Python expression over a dictionary of pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_(!01]", token)
        if previous is not None and operand_start and (re.match(r"[A-Za-z0-9_)']", previous)):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "'":
            fail(f"a postfix complement in the Liberty function {function} is not handled")
        elif token in ("(", ")"):
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("M")
        else:
            out.append(f"v[{token!r}]")
        previous = token
    return "(" + " ".join(out) + ") & M"


class Values:
    """Bit-parallel values of every net of one netlist on patterns shared by leaf name."""

    def __init__(self, netlist, functions, width, constants):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.constants = constants
        self.draw = cones.Signatures(netlist, functions, cones.base_register, width)
        self.compiled = {}
        for master, pins in functions.items():
            for pin, function in pins.items():
                self.compiled[(master, pin)] = eval(f"lambda v, M: {python_function(function)}")
        self.memo = {}

    def leaf(self, net):
        netlist = self.netlist
        if net in ("1'b0", "1'b1"):
            return self.mask if net == "1'b1" else 0
        if net in self.constants:
            return self.mask if self.constants[net] else 0
        if net in netlist.inputs:
            return self.draw.random(("port", net))
        if net not in netlist.driver:
            return self.draw.random(("undriven", net))
        name, pin = netlist.driver[net]
        kind = netlist.kind(name)
        if kind == "register":
            return self.draw.random(("register", cones.base_register(name), pin))
        if kind == "tie":
            return self.mask if "HI" in netlist.masters[name] else 0
        if kind in ("gate", "macro"):
            return self.draw.random((kind, name, pin))
        return None

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                self.memo[current] = value
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master = self.netlist.masters[name]
            pins = self.netlist.lef_pins[master]
            inputs = {p: n for p, n in self.netlist.connections[name].items() if pins.get(p) != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.compiled.get((master, pin))
            if function is None:
                fail(f"{self.netlist.path}: no function for {master} pin {pin}")
            self.memo[current] = function({p: self.memo[n] for p, n in inputs.items()}, self.mask)
            stack.pop()
        return self.memo[net]


def endpoints(netlist, skip_ports):
    """Every endpoint by a key shared between netlists, with the net that reaches it."""
    found = {}
    for name, connections in netlist.connections.items():
        kind = netlist.kind(name)
        pins = netlist.lef_pins[netlist.masters[name]]
        if kind == "register":
            found[("register", cones.base_register(name), "D")] = connections.get("D")
        elif kind in ("macro", "gate"):
            for pin, net in connections.items():
                if pins.get(pin) == "INPUT" and pin not in ("CLK", "clk"):
                    found[(kind, name, pin)] = net
    for port in netlist.outputs:
        if not any(port.startswith(skip) for skip in skip_ports):
            found[("port", port)] = port
    return found


def read_places(path):
    """Placement of every component of a DEF, in micrometres, and the spare tie nets."""
    places = {}
    units = 1000.0
    in_components = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and not match.group(2).startswith(("FILLER", "TAPCELL", "DECAP")):
                    places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def liberty_cells(paths, wanted, out, areas):
    """A run-time Liberty holding only the wanted cells, with the first file's header."""
    header = None
    bodies = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        if header is None and re.search(r"\bcell\s*\(", text):
            header = text[:re.search(r"\n\s*cell\s*\(", text).start()]
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            if match.group(1) not in wanted or match.group(1) in bodies:
                continue
            depth = 0
            index = match.end() - 1
            while True:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            # A spare's area is the share of a cluster that it takes, so that the mapping spends scarce types last.
            area = f"{areas.get(match.group(1), 1.0):g}"
            bodies[match.group(1)] = re.sub(r"(\n\s*area\s*:\s*)[0-9.eE+-]+", r"\g<1>" + area,
                                            text[match.start():index + 1], count=1)
    missing = sorted(set(wanted) - set(bodies))
    if missing:
        fail(f"no Liberty view for {', '.join(missing)}")
    with open(out, "w") as target:
        target.write(header + "\n".join(bodies[name] for name in sorted(bodies)) + "\n}\n")


def verilog_expression(function, values):
    """A Liberty function as a Verilog expression over the nets on its pins."""
    expression = python_function(function).replace(") & M", ")")
    expression = re.sub(r"v\['([A-Za-z0-9_]+)'\]", lambda match: values[match.group(1)], expression)
    return expression.replace("M", "1'b1")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed database, for places")
    parser.add_argument("--reference", required=True, help="netlist of the new RTL, synthesized")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--work", required=True, help="folder for the mapping's run-time files")
    parser.add_argument("--prefix", default="eco3_")
    parser.add_argument("--reach", type=float, default=60.0, help="largest distance of a spare from its gate's place")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--late-margin", type=int, default=2,
                        help="levels by which an endpoint's deepest tap must lead the next to join at the last gate")
    parser.add_argument("--substitute-penalty", type=float, default=10.0,
                        help="distance in um that a spare of another type with tied inputs must save")
    parser.add_argument("--constant", action="append", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--skip-port", action="append", default=["scan_out"])
    parser.add_argument("--avoid-from", default=r"u_frame_alloc\.bank_count")
    parser.add_argument("--avoid-to", default=r"u_frame_alloc\.held_count")
    parser.add_argument("--needs", help="write the patch's needs here")
    parser.add_argument("--out", help="write the edits here (needs spares in the layout)")
    parser.add_argument("--yosys", default="yosys")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # read both netlists
    lef_pins = cones.read_lef_pins(arguments.lef)
    functions = cones.read_functions(arguments.liberty)
    layout = cones.Netlist(arguments.layout, lef_pins)
    reference = cones.Netlist(arguments.reference, lef_pins)
    say(f"layout {len(layout.masters)} cells, reference {len(reference.masters)} cells")
    constants = {}
    for item in arguments.constant:
        port, value = item.split("=")
        constants[port] = int(value)

    # registers keep their names; the layout's scan flops hold the complement on QN as the reference's flops do
    layout_registers = {cones.base_register(n): n for n in layout.masters if layout.kind(n) == "register"}
    reference_registers = {cones.base_register(n): n for n in reference.masters if reference.kind(n) == "register"}
    if set(layout_registers) != set(reference_registers):
        only = sorted(set(layout_registers) ^ set(reference_registers))
        fail(f"{len(only)} registers are in one netlist only, such as {only[:5]}")
    for base, name in reference_registers.items():
        outputs = {p for p, d in lef_pins[reference.masters[name]].items() if d == "OUTPUT"}
        layout_outputs = {p for p, d in lef_pins[layout.masters[layout_registers[base]]].items() if d == "OUTPUT"}
        if outputs != layout_outputs:
            fail(f"register {base} has outputs {sorted(outputs)} in the reference, {sorted(layout_outputs)} in the layout")
    say(f"{len(layout_registers)} registers in both, with the same output pins")

    # simulate both netlists on the same patterns
    layout_values = Values(layout, functions, arguments.width, constants)
    reference_values = Values(reference, functions, arguments.width, constants)
    layout_ends = endpoints(layout, arguments.skip_port)
    reference_ends = endpoints(reference, arguments.skip_port)
    shared = sorted(set(layout_ends) & set(reference_ends), key=repr)
    missing_ends = [key for key in reference_ends if key not in layout_ends]
    if missing_ends:
        fail(f"{len(missing_ends)} endpoints of the reference are not in the layout, such as {missing_ends[:5]}")
    differ = [key for key in shared if layout_values.of(layout_ends[key]) != reference_values.of(reference_ends[key])]
    say(f"{len(shared)} endpoints compared on {arguments.width} patterns, {len(differ)} differ")
    for key in differ:
        say(f"  differs: {key}")
    if not differ:
        fail("no endpoint differs, so there is nothing to patch")

    # prove candidate nets equal with the solver
    prover = cones.Prover(functions, cones.base_register, 20000)
    mask = layout_values.mask

    def proved(reference_net, layout_net, inverted):
        symbols = {}
        lines = ["(reset)", f"(set-option :timeout {prover.timeout_ms})"]
        for port, value in constants.items():
            for netlist in (reference, layout):
                if port in netlist.inputs:
                    symbols[("net", id(netlist), port)] = "true" if value else "false"
        a = prover.term(reference, reference_net, symbols, lines)
        b = prover.term(layout, layout_net, symbols, lines)
        if inverted:
            b = f"(not {b})"
        lines.append(f"(assert (not (= {a} {b})))")
        lines.append("(check-sat)")
        prover.process.stdin.write("\n".join(lines) + "\n")
        prover.process.stdin.flush()
        return prover.process.stdout.readline().strip() == "unsat"

    # mark the layout nets on the count adder path, which taps avoid where an equal net exists
    forward = set()
    front = [layout.connections[n][p] for n in layout.masters if layout.kind(n) == "register"
             and re.match(arguments.avoid_from, n) for p in layout.connections[n]
             if lef_pins[layout.masters[n]].get(p) == "OUTPUT"]
    while front:
        net = front.pop()
        if net in forward:
            continue
        forward.add(net)
        for name, _ in layout.loads.get(net, []):
            if layout.kind(name) == "logic":
                front.extend(layout.connections[name][p] for p in layout.connections[name]
                             if lef_pins[layout.masters[name]].get(p) == "OUTPUT")
    backward = set()
    front = [layout.connections[n]["D"] for n in layout.masters if layout.kind(n) == "register"
             and re.match(arguments.avoid_to, n)]
    while front:
        net = front.pop()
        if net in backward or net not in layout.driver:
            continue
        backward.add(net)
        name, _ = layout.driver[net]
        if layout.kind(name) == "logic":
            front.extend(n for p, n in layout.connections[name].items()
                         if lef_pins[layout.masters[name]].get(p) != "OUTPUT")
    adder_path = forward & backward
    say(f"{len(adder_path)} layout nets lie on the count adder path from {arguments.avoid_from} to {arguments.avoid_to}")

    # index the layout's nets by value, registers' outputs first and buffers' outputs last
    def rank(net):
        name, pin = layout.driver[net]
        kind = layout.kind(name)
        return (kind != "register", net in adder_path, cones.family(layout.masters[name]) in ("BUF", "HB1", "HB2"),
                len(layout.loads.get(net, [])), net)

    by_value = defaultdict(list)
    for net, (name, pin) in layout.driver.items():
        if layout.kind(name) in ("register", "logic"):
            by_value[layout_values.of(net)].append(net)
    for value in by_value:
        by_value[value].sort(key=rank)

    # the layout net that stands for a reference net: a leaf by name, or an equal net (or its complement)
    tap_memo = {}
    refused = 0

    def tap_for(net):
        nonlocal refused
        if net in tap_memo:
            return tap_memo[net]
        found = None
        if net in ("1'b0", "1'b1"):
            found = (net, False)
        elif net in constants:
            found = (f"1'b{constants[net]}", False)
        elif net in reference.inputs:
            found = (net, False)
        else:
            name, pin = reference.driver[net]
            kind = reference.kind(name)
            if kind == "register":
                found = (layout.connections[layout_registers[cones.base_register(name)]][pin], False)
            elif kind == "tie":
                found = ("1'b1" if "HI" in reference.masters[name] else "1'b0", False)
            elif kind in ("gate", "macro"):
                if name not in layout.masters:
                    fail(f"{kind} {name} of the reference is not in the layout")
                found = (layout.connections[name][pin], False)
            else:
                value = reference_values.of(net)
                for inverted, wanted in ((False, value), (True, ~value & mask)):
                    for candidate in by_value.get(wanted, [])[:6]:
                        if proved(net, candidate, inverted):
                            found = (candidate, inverted)
                            break
                        refused += 1
                    if found:
                        break
        tap_memo[net] = found
        return found

    # the reference cells that a net needs beyond the layout's nets, and the taps where its cone stops
    def cone(net, cells, taps):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in taps or (current in reference.driver and reference.driver[current][0] in cells):
                continue
            tap = tap_for(current)
            if tap is not None:
                taps[current] = tap
                continue
            name, _ = reference.driver[current]
            cells.add(name)
            stack.extend(n for p, n in sorted(reference.connections[name].items())
                         if lef_pins[reference.masters[name]].get(p) != "OUTPUT")
        return cells, taps

    def cost(net):
        cells, _ = cone(net, set(), {})
        return len(cells)

    # Layout nets as candidates of a resubstitution: every driven logic or register net, in the order of rank.
    candidates = sorted((net for net, (name, _) in layout.driver.items() if layout.kind(name) in ("register", "logic")),
                        key=rank)

    def within(value, low, high):
        return low & ~value == 0 and value & ~high == 0

    # A net g whose value lies between low and high, as a layout net or complement (cost 0), a reference net of the
    # endpoint's cone (the cells of its cone), or two layout nets through one gate (cost 1).
    def between(low, high, region):
        for net in candidates:
            value = layout_values.of(net)
            if within(value, low, high):
                return 0, ("layout", net, False)
            if within(~value & mask, low, high):
                return 0, ("layout", net, True)
        best = None
        for net in region:
            if within(reference_values.of(net), low, high):
                size = cost(net)
                if best is None or size < best[0]:
                    best = (size, ("reference", net))
        if best and best[0] <= 1:
            return best
        # two layout nets: an AND needs both to cover low, an OR both to lie under high
        covering = []
        under = []
        for net in candidates:
            value = layout_values.of(net)
            for inverted, term in ((False, value), (True, ~value & mask)):
                if low & ~term == 0 and term != mask:
                    covering.append((term, net, inverted))
                if term & ~high == 0 and term != 0:
                    under.append((term, net, inverted))
        say(f"  pairs: {len(covering)} nets cover the lower bound, {len(under)} lie under the upper one")
        for pool, join in ((covering, "and"), (under, "or")):
            pool = pool[:3000]
            for index, (first, first_net, first_inverted) in enumerate(pool):
                for second, second_net, second_inverted in pool[index + 1:]:
                    value = first & second if join == "and" else first | second
                    if within(value, low, high):
                        pair = (1, ("pair", join, (first_net, first_inverted), (second_net, second_inverted)))
                        return pair if best is None or best[0] > 1 else best
        return best

    # Each differing endpoint becomes its old net joined with one net g by one gate, where such g exists cheaply,
    # or else the reference's whole cone down to the layout's nets.
    plans = {}
    for key in differ:
        old = layout_ends[key]
        old_value = layout_values.of(old)
        new_value = reference_values.of(reference_ends[key])
        region, _ = cone(reference_ends[key], set(), {})
        region_nets = [n for name in region for p, n in reference.connections[name].items()
                       if lef_pins[reference.masters[name]].get(p) == "OUTPUT"]
        options = [(len(region), ("cone",))]
        bounds = []
        if old_value & ~new_value == 0:
            bounds.append(("or", new_value & ~old_value, new_value))
        if new_value & ~old_value == 0:
            bounds.append(("and", new_value, new_value | (~old_value & mask)))
        bounds.append(("xor", new_value ^ old_value, new_value ^ old_value))
        for join, low, high in bounds:
            found = between(low, high, region_nets)
            if found:
                options.append((found[0] + 1, ("join", join, found[1])))
        options.sort(key=lambda option: option[0])
        plans[key] = options[0][1]
        say(f"  {key[1]} {key[2]}: " + "; ".join(f"cost {c} {o[0]} {o[1] if len(o) > 1 else ''}" for c, o in options[:4]))

    # collect the patch: reference cells, taps, and the joins at the endpoints
    patch_cell_set = set()
    taps = {}
    extra_taps = set()
    for key, plan in plans.items():
        if plan[0] == "cone":
            cone(reference_ends[key], patch_cell_set, taps)
            continue
        extra_taps.add(layout_ends[key])
        g = plan[2]
        if g[0] == "reference":
            cone(g[1], patch_cell_set, taps)
        elif g[0] == "layout":
            extra_taps.add(g[1])
        else:
            extra_taps.add(g[2][0])
            extra_taps.add(g[3][0])
    patch_cells = [name for name in reference.masters if name in patch_cell_set]
    say(f"patch: {len(patch_cells)} reference cells, {len(taps) + len(extra_taps)} taps, "
        f"{refused} candidate taps not proved equal")

    places = read_places(arguments.def_path)

    def place_of_net(net):
        if net.startswith("1'b"):
            return None
        if net in layout.driver:
            return places.get(layout.driver[net][0])
        return None

    # write the patch as a module of the taps, for mapping onto the spare types
    tap_names = {}
    for net, (layout_net, inverted) in sorted(taps.items()):
        if not layout_net.startswith("1'b"):
            tap_names.setdefault(layout_net, f"t{len(tap_names)}")
    for layout_net in sorted(extra_taps):
        tap_names.setdefault(layout_net, f"t{len(tap_names)}")
    end_names = {key: f"e{index}" for index, key in enumerate(differ)}
    internal = {}

    def verilog_net(net):
        if net in taps:
            layout_net, inverted = taps[net]
            term = layout_net if layout_net.startswith("1'b") else tap_names[layout_net]
            return f"(~{term})" if inverted else term
        return internal.setdefault(net, f"w{len(internal)}")

    def layout_term(net, inverted):
        return f"(~{tap_names[net]})" if inverted else tap_names[net]

    body = []
    for name in patch_cells:
        master = reference.masters[name]
        pins = lef_pins[master]
        values = {p: verilog_net(n) for p, n in reference.connections[name].items() if pins.get(p) != "OUTPUT"}
        for pin, net in reference.connections[name].items():
            if pins.get(pin) == "OUTPUT":
                body.append(f"  assign {verilog_net(net)} = {verilog_expression(functions[master][pin], values)};")
    operators = {"or": "|", "and": "&", "xor": "^"}
    for key, name in end_names.items():
        plan = plans[key]
        if plan[0] == "cone":
            body.append(f"  assign {name} = {verilog_net(reference_ends[key])};")
            continue
        g = plan[2]
        if g[0] == "reference":
            term = verilog_net(g[1])
        elif g[0] == "layout":
            term = layout_term(g[1], g[2])
        else:
            term = f"({layout_term(*g[2])} {operators[g[1]]} {layout_term(*g[3])})"
        body.append(f"  assign {name} = {tap_names[layout_ends[key]]} {operators[plan[1]]} {term};")
    lines = [f"module core({', '.join(list(tap_names.values()) + list(end_names.values()))});"]
    lines += [f"  input {name};" for name in tap_names.values()]
    lines += [f"  output {name};" for name in end_names.values()]
    lines += [f"  wire {name};" for name in internal.values()] + body + ["endmodule"]
    core_text = "\n".join(lines) + "\n"

    # logic depth of the layout's nets from registers and ports, as a measure of arrival
    depth_memo = {}

    def depth(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth_memo:
                stack.pop()
                continue
            if current not in layout.driver or layout.kind(layout.driver[current][0]) != "logic":
                depth_memo[current] = 0
                stack.pop()
                continue
            name, _ = layout.driver[current]
            inputs = [n for p, n in layout.connections[name].items() if lef_pins[layout.masters[name]].get(p) != "OUTPUT"]
            missing = [n for n in inputs if n not in depth_memo]
            if missing:
                stack.extend(missing)
                continue
            depth_memo[current] = 1 + max([depth_memo[n] for n in inputs] + [0])
            stack.pop()
        return depth_memo[net]

    # An endpoint of more than one gate takes its latest tap at its last gate: the patch is split into the two
    # cofactors of that tap, and a last AOI21 and inverter (positive unate) or OAI21 (negative unate) joins them.
    late = {}
    for key, name in end_names.items():
        plan = plans[key]
        if plan[0] == "join" and plan[2][0] != "reference":
            continue
        support = set()
        if plan[0] == "join":
            support.add(layout_ends[key])
            support.update(n for n, _ in cone(plan[2][1], set(), {})[1].values())
        else:
            support.update(n for n, _ in cone(reference_ends[key], set(), {})[1].values())
        support = sorted((depth(n), n) for n in support if not n.startswith("1'b"))
        if len(support) >= 2 and support[-1][0] >= support[-2][0] + arguments.late_margin:
            late[name] = [tap_names[support[-1][1]], "positive", support[-1]]
            say(f"  {key[1]} {key[2]}: tap {support[-1][1]} is {support[-1][0]} levels deep, "
                f"the next {support[-2][0]}; it joins at the last gate")

    def top_text():
        ports = list(tap_names.values())
        lines = []
        plain = [name for name in end_names.values() if name not in late]
        ports += plain
        for name, (tap, form, _) in late.items():
            ports += [f"lo_{name}", f"hi_{name}"]
        lines.append(f"module patch({', '.join(ports)});")
        lines += [f"  input {name};" for name in tap_names.values()]
        lines += [f"  output {name};" for name in ports if name not in tap_names.values()]
        connections = ", ".join(f".{t}({t})" for t in tap_names.values())
        outputs = ", ".join(f".{name}({name if name in plain else ''})" for name in end_names.values())
        lines.append(f"  core u_plain({connections}, {outputs});")
        for name, (tap, form, _) in late.items():
            for level, side in ((0, "lo"), (1, "hi")):
                connections = ", ".join(f".{t}({t if t != tap else f'1' + chr(39) + f'b{level}'})" for t in tap_names.values())
                outputs = ", ".join(f".{other}({f'{side}_raw_{name}' if other == name else ''})" for other in end_names.values())
                lines.append(f"  wire {side}_raw_{name};")
                lines.append(f"  core u_{side}_{name}({connections}, {outputs});")
                invert = "~" if form == "negative" else ""
                lines.append(f"  assign {side}_{name} = {invert}{side}_raw_{name};")
        lines.append("endmodule")
        return core_text + "\n".join(lines) + "\n"

    # spares of the layout by type and cluster, and the masters of each type
    spares = defaultdict(list)
    masters = dict(DEFAULT_MASTERS)
    tie_nets = {}
    for name, master in layout.masters.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        cluster, kind = match.group(1), match.group(2)
        if kind in ("tiehi", "tielo"):
            output = [n for p, n in layout.connections[name].items() if lef_pins[master].get(p) == "OUTPUT"]
            if output:
                tie_nets[(cluster, 1 if kind == "tiehi" else 0)] = output[0]
            continue
        if kind in SPARE_TYPES:
            spares[kind].append(name)
            masters[kind] = master
    have_spares = any(spares.values())
    say(f"spares in the layout: " + (", ".join(f"{k} {len(v)}" for k, v in sorted(spares.items())) or "none"))

    # map the patch onto the spare types alone
    spare_liberty = os.path.join(arguments.work, "spares.lib")
    per_cluster = defaultdict(int)
    for kind, names in spares.items():
        per_cluster[masters[kind]] = len(names)
    if not per_cluster:
        per_cluster = {masters[kind]: 2 if kind in ("nand2", "nor2", "inv") else 1 for kind in SPARE_TYPES}
    most = max(per_cluster.values())
    areas = {master: most / max(count, 1) for master, count in per_cluster.items()}
    liberty_cells([p for p in arguments.liberty], set(masters.values()), spare_liberty, areas)
    mapped = os.path.join(arguments.work, "mapped.v")
    master_type = {m: k for k, m in masters.items()}
    type_function = {kind: eval(f"lambda v, M: {python_function(function)}") for kind, (_, function) in SPARE_TYPES.items()}

    def evaluate_gates(gates, assigns):
        values = {name: layout_values.of(net) for net, name in tap_names.items()}
        values.update({"1'b0": 0, "1'b1": mask})
        pending = list(gates)
        while pending:
            waiting = []
            for gate_name, kind, connections in pending:
                inputs = {p: n for p, n in connections.items() if p != "Y"}
                if all(n in values for n in inputs.values()):
                    values[connections["Y"]] = type_function[kind]({p: values[n] for p, n in inputs.items()}, mask)
                else:
                    waiting.append((gate_name, kind, connections))
            if len(waiting) == len(pending):
                fail("the mapped patch has a loop or an undriven net")
            pending = waiting
            for target, source in assigns:
                if source in values:
                    values[target] = values[source]
        return values

    for attempt in range(4):
        with open(os.path.join(arguments.work, "patch.v"), "w") as target:
            target.write(top_text())
        script = (f"read_verilog {os.path.join(arguments.work, 'patch.v')}; hierarchy -top patch; proc; flatten; opt; "
                  f"techmap; opt -full; abc -liberty {spare_liberty}; opt_clean -purge; "
                  f"stat -liberty {spare_liberty}; write_verilog -noattr -noexpr {mapped}")
        with open(os.path.join(arguments.work, "map.log"), "w") as log:
            status = subprocess.run([arguments.yosys, "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, TMPDIR="/tmp")).returncode
        if status != 0:
            fail(f"mapping onto the spare types failed, see {os.path.join(arguments.work, 'map.log')}")
        gates = []
        assigns = []
        text = open(mapped).read()
        for match in re.finditer(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", text, flags=re.S | re.M):
            master = match.group(1)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in master_type:
                fail(f"mapping used {master}, which is no spare type")
            connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
            gates.append((match.group(2), master_type[master], {p: n.strip() for p, n in connections.items()}))
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+?);", text, flags=re.M):
            assigns.append((match.group(1), match.group(2)))

        # the last gates of the late taps, where the cofactors are unate in them
        values = evaluate_gates(gates, assigns)
        retry = False
        for name, entry in list(late.items()):
            tap, form, _ = entry
            low, high = values[f"lo_{name}"], values[f"hi_{name}"]
            if form == "negative":
                low, high = ~low & mask, ~high & mask
            if low & ~high == 0:
                wanted = "positive"
            elif high & ~low == 0:
                wanted = "negative"
            else:
                say(f"  {name} is binate in its late tap, which therefore stays inside the patch")
                del late[name]
                retry = True
                continue
            if wanted != form:
                entry[1] = wanted
                retry = True
        if retry:
            continue
        alias = dict(assigns)
        for name, (tap, form, _) in late.items():
            low, high = alias.get(f"lo_{name}", f"lo_{name}"), alias.get(f"hi_{name}", f"hi_{name}")
            if form == "positive":
                gates.append((f"_last_{name}_", "aoi21", {"A1": tap, "A2": high, "B": low, "Y": f"n_{name}"}))
                gates.append((f"_last_inverter_{name}_", "inv", {"A": f"n_{name}", "Y": name}))
            else:
                gates.append((f"_last_{name}_", "oai21", {"A1": tap, "A2": low, "B": high, "Y": name}))
        assigns = [(t, s) for t, s in assigns if not t.startswith(("lo_", "hi_"))]
        break
    else:
        fail("the split at the late taps did not settle")
    count = defaultdict(int)
    for _, kind, _ in gates:
        count[kind] += 1
    say("mapped patch: " + ", ".join(f"{kind} {count[kind]}" for kind in sorted(count)) + f", {len(assigns)} plain connections")

    # check the mapped patch on the layout's values of its taps against the reference at every endpoint
    mapped_values = evaluate_gates(gates, assigns)
    for key, name in end_names.items():
        if mapped_values.get(name) != reference_values.of(reference_ends[key]):
            fail(f"the mapped patch differs from the reference at {key}")
    say(f"mapped patch equals the reference at all {len(end_names)} endpoints on {arguments.width} patterns")

    # the layout net for each name of the mapped module
    tap_of_name = {name: net for net, name in tap_names.items()}
    end_of_name = {name: key for key, name in end_names.items()}
    driver_gate = {}
    for gate_name, kind, connections in gates:
        for pin, net in connections.items():
            if pin == "Y":
                driver_gate[net] = gate_name
    for target, source in assigns:
        if target not in end_of_name:
            fail(f"the mapped patch assigns {source} to {target}, which is no endpoint")
        if source not in tap_of_name and source not in driver_gate and not source.startswith("1'b"):
            fail(f"the mapped patch drives {target} from {source}, which is neither a tap nor a gate")

    # each endpoint's layout instance and pin, and its place
    def end_pin(key):
        if key[0] == "register":
            return layout_registers[key[1]], key[2]
        if key[0] in ("macro", "gate"):
            return key[1], key[2]
        fail(f"endpoint {key} is an output port; a port is rewired by its buffer, which is not handled")

    # the place of every gate: its fixed pins, then the mean of its neighbours, a few rounds
    fixed = {}
    neighbours = defaultdict(list)
    for gate_name, kind, connections in gates:
        for pin, net in connections.items():
            if net in tap_of_name:
                place = place_of_net(tap_of_name[net])
                if place:
                    neighbours[gate_name].append(("fixed", place))
            elif net in driver_gate and net != connections.get("Y"):
                neighbours[gate_name].append(("gate", driver_gate[net]))
                neighbours[driver_gate[net]].append(("gate", gate_name))
        output = connections.get("Y")
        if output in end_of_name:
            instance, _ = end_pin(end_of_name[output])
            neighbours[gate_name].append(("fixed", places[instance]))
        for target, source in assigns:
            if source == output:
                instance, _ = end_pin(end_of_name[target])
                neighbours[gate_name].append(("fixed", places[instance]))
    position = {}
    for gate_name, _, _ in gates:
        points = [p for k, p in neighbours[gate_name] if k == "fixed"]
        position[gate_name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) \
            if points else None
    for _ in range(20):
        for gate_name, _, _ in gates:
            points = [p if k == "fixed" else position[p] for k, p in neighbours[gate_name]]
            points = [p for p in points if p]
            if points:
                position[gate_name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # what the patch needs, for the choice of the spare mix
    report = [f"# Patch needs written by eco/spare_edits.py from {arguments.layout} and {arguments.reference}", ""]
    report.append(f"Endpoints whose functions differ ({len(differ)}):")
    for key in differ:
        instance = end_pin(key)[0] if key[0] != "port" else key[1]
        place = places.get(instance)
        report.append(f"  {key[1]} {key[-1]}" + (f" at ({place[0]:.1f}, {place[1]:.1f}) um" if place else ""))
    report.append("")
    stands = defaultdict(list)
    for net, (layout_net, inverted) in taps.items():
        stands[layout_net].append(f"{'the complement of ' if inverted else ''}reference net {net}")
    for key, plan in plans.items():
        if plan[0] == "join":
            stands[layout_ends[key]].append(f"the old function of {key[1]} {key[2]}")
            g = plan[2]
            if g[0] == "layout":
                stands[g[1]].append(f"{'the complement of ' if g[2] else ''}the term joined to {key[1]} {key[2]}")
            elif g[0] == "pair":
                for net, inverted in g[2:]:
                    stands[net].append(f"{'the complement of ' if inverted else ''}a factor of the term joined to {key[1]} {key[2]}")
    report.append(f"Existing nets tapped ({len(tap_names)}):")
    for layout_net, name in sorted(tap_names.items(), key=lambda item: int(item[1][1:])):
        driver = layout.driver.get(layout_net)
        where = ""
        if driver:
            place = places.get(driver[0])
            where = f", driven by {driver[0]} ({layout.masters[driver[0]]}) pin {driver[1]}" + \
                (f" at ({place[0]:.1f}, {place[1]:.1f}) um" if place else "")
            if layout_net in adder_path:
                where += ", ON THE COUNT ADDER PATH"
        report.append(f"  {name} = {layout_net}{where}; stands for {', '.join(stands[layout_net])}")
    report.append("")
    report.append(f"Reference cells of the patch before mapping ({len(patch_cells)}):")
    for name in patch_cells:
        report.append(f"  {name} {reference.masters[name]}")
    report.append("")
    report.append("Gates on the spare types after mapping: " + ", ".join(f"{kind} {count[kind]}" for kind in sorted(count)))
    for gate_name, kind, connections in gates:
        place = position.get(gate_name)
        pins = " ".join(f"{p}={n}" for p, n in sorted(connections.items()))
        report.append(f"  {kind} {gate_name} {pins}" + (f" near ({place[0]:.1f}, {place[1]:.1f}) um" if place else ""))
    for target, source in assigns:
        report.append(f"  plain connection {target} = {source}")
    report.append("")
    report.append("Names: t<n> are the tapped nets, e<n> the endpoints in the order above, others are new nets.")
    if arguments.needs:
        with open(arguments.needs, "w") as target:
            target.write("\n".join(report) + "\n")
        say(f"needs in {arguments.needs}")

    if not arguments.out:
        return
    if not have_spares:
        fail("the layout holds no spare cells, so no edits can be written")

    # choose the nearest free spare of each gate's type, or of a type that serves it with tied inputs
    free = {kind: set(names) for kind, names in spares.items()}
    chosen = {}
    missing = []

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    order = sorted(gates, key=lambda gate: (len(SUBSTITUTES[gate[1]]), gate[0]))
    for gate_name, kind, connections in order:
        target = position[gate_name]
        best = None
        for rank_of_option, option in enumerate([(kind, {p: p for p in SPARE_TYPES[kind][0]}, {})] + SUBSTITUTES[kind]):
            spare_kind, pin_map, tied = option
            for name in sorted(free.get(spare_kind, ())):
                if name not in places:
                    continue
                gap = distance(places[name], target)
                score = gap + (arguments.substitute_penalty if rank_of_option else 0)
                if gap <= arguments.reach and (best is None or score < best[3]):
                    best = (gap, name, option, score)
        if best is None:
            missing.append(f"{kind} for {gate_name} near ({target[0]:.1f}, {target[1]:.1f}) um")
            continue
        free[best[2][0]].discard(best[1])
        chosen[gate_name] = best[:3]
    if missing:
        for line in missing:
            say(f"short within {arguments.reach:.0f} um: {line}")
        fail(f"{len(missing)} gates have no free spare of their type within reach")

    # net names of the edits
    def layout_net(name):
        if name in tap_of_name:
            return tap_of_name[name]
        if name in end_of_name:
            key = end_of_name[name]
            return f"{arguments.prefix}{cones.plain(key[1]).strip('_')}_{key[2]}"
        return f"{arguments.prefix}n{name.strip('_')}"

    edits = []
    for gate_name, kind, connections in gates:
        gap, spare, (spare_kind, pin_map, tied) = chosen[gate_name]
        cluster = SPARE_NAME.match(spare).group(1)
        for pin, net in sorted(connections.items()):
            if pin == "Y":
                edits.append(f"connect {spare} Y {layout_net(net)}")
                continue
            if net.startswith("1'b"):
                net_name = tie_nets.get((cluster, int(net[-1])))
                if net_name is None:
                    fail(f"cluster {cluster} has no tie cell of level {net[-1]}")
            else:
                net_name = layout_net(net)
            edits.append(f"connect {spare} {pin_map[pin]} {net_name}")
        for pin, level in sorted(tied.items()):
            net_name = tie_nets.get((cluster, level))
            if net_name is None:
                fail(f"cluster {cluster} has no tie cell of level {level}")
            edits.append(f"connect {spare} {pin} {net_name}")
        say(f"{kind} {gate_name} on {spare} ({spare_kind}), {gap:.1f} um from its place")
    for key, output_name in end_names.items():
        instance, pin = end_pin(key)
        source = output_name
        for target, assigned in assigns:
            if target == output_name:
                source = assigned
        if source.startswith("1'b"):
            fail(f"endpoint {key} becomes a constant, which is not handled")
        edits.append(f"connect {instance} {pin} {layout_net(source)}")

    # every pin that changes net is first taken off its old one
    lines = [f"# generated by eco/spare_edits.py from {arguments.layout}, {arguments.def_path} and {arguments.reference}"]
    for edit in edits:
        _, instance, pin, net = edit.split()
        old = layout.connections.get(instance, {}).get(pin)
        if old == net:
            continue
        if old is not None:
            lines.append(f"disconnect {instance} {pin}")
        lines.append(edit)

    # apply the edits to the layout netlist and check every endpoint against the reference, on new patterns and by
    # proof
    for line in lines[1:]:
        words = line.split()
        if words[0] == "disconnect":
            layout.connections[words[1]].pop(words[2], None)
        else:
            layout.connections[words[1]][words[2]] = words[3]
    layout.driver = {}
    layout.loads = defaultdict(list)
    layout.index()
    patched_values = Values(layout, functions, arguments.width, constants)
    patched_values.draw.random = lambda key, draw=patched_values.draw.random: draw(("again", key))
    reference_again = Values(reference, functions, arguments.width, constants)
    reference_again.draw.random = patched_values.draw.random
    patched_ends = endpoints(layout, arguments.skip_port)
    still = [key for key in shared if patched_values.of(patched_ends[key]) != reference_again.of(reference_ends[key])]
    if still:
        fail(f"after the edits {len(still)} endpoints still differ on new patterns, such as {still[:3]}")
    for key in differ:
        if not proved(reference_ends[key], patched_ends[key], False):
            fail(f"after the edits the solver does not prove {key} equal to the reference")
    say(f"after the edits all {len(shared)} endpoints agree on new patterns, and the {len(differ)} patched ones are proved")
    with open(arguments.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    say(f"{len(lines) - 1} edits on {len(chosen)} spares in {arguments.out}")


if __name__ == "__main__":
    main()
