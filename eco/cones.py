#!/usr/bin/env python3
"""Functional patch list from two synthesized netlists and the routed netlist."""

import argparse
import functools
import gzip
import hashlib
import random
import re
import subprocess
import sys

sys.setrecursionlimit(20000)
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f"cones.py: {message}")
    sys.exit(1)


def db_name(token):
    """Name of an object as the database keeps it: escaped identifiers lose the backslash, brackets are escaped."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def plain(name):
    """A name for a new object, without the escapes of brackets."""
    return re.sub(r"[\\\[\]]", "_", name)


def base_register(name):
    """A register's name without the suffix that synthesis gives its kind of flop."""
    return name.split("$")[0]


def family(master):
    """A cell's function, without drive strength and threshold flavor."""
    match = re.match(r"^([A-Z0-9]+?)x(p?\d+)(p\d+)?[A-Za-z]*_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def read_lef_pins(paths):
    """Pin directions and bus widths of every master in the LEF files."""
    pins = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                pins[master][pin] = words[1]
            elif words[0] == "USE" and master and pin and words[1] in ("POWER", "GROUND"):
                pins[master].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return pins


class Netlist:
    """A flat gate-level module: ports, instances and the net on every pin."""

    def __init__(self, path, lef_pins):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.ranges = {}
        self.masters = {}
        self.connections = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.lef_pins = lef_pins
        self.parse(open(path).read())
        self.index()

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        statement = []
        statements = []
        for token in tokens:
            if token == ";":
                statements.append(statement)
                statement = []
            else:
                statement.append(token)
        for words in statements:
            if not words or words[0] in ("module", "endmodule"):
                if words and words[0] == "endmodule" and len(words) > 1:
                    statements_after = words[1:]
                    if statements_after and statements_after[0] == "module":
                        fail(f"{self.path} holds more than one module")
                continue
            if words[0] in ("input", "output", "wire", "inout"):
                kind = words[0]
                rest = words[1:]
                bus = None
                if rest and rest[0] == "[":
                    bus = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for word in rest:
                    if word == ",":
                        continue
                    name = db_name(word)
                    if bus:
                        self.ranges[name] = bus
                    if kind == "input":
                        self.inputs.update(self.bits(name))
                    elif kind == "output":
                        self.outputs.update(self.bits(name))
                    elif kind == "inout":
                        fail(f"{self.path}: inout port {name} is not handled")
                continue
            if words[0] == "assign":
                fail(f"{self.path}: assign statements are not handled")
            self.instance(words)

    def expression(self, words):
        """Bits of a connection, most significant first."""
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d+'[bB]", word):
                for value in word.split("'")[1][1:].replace("_", ""):
                    bits.append(f"1'b{value}")
                index += 1
                continue
            name = db_name(word)
            if index + 1 < len(words) and words[index + 1] == "[":
                if words[index + 3] == ":":
                    msb, lsb = int(words[index + 2]), int(words[index + 4])
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                    index += 6
                else:
                    bits.append(f"{name}[{words[index + 2]}]")
                    index += 4
                continue
            bits.extend(self.bits(name))
            index += 1
        return bits

    def instance(self, words):
        master, name = words[0], db_name(words[1])
        if master not in self.lef_pins:
            fail(f"{self.path}: master {master} of {name} is in no LEF")
        pins = self.lef_pins[master]
        self.masters[name] = master
        connections = {}
        index = 3
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            depth = 0
            start = index + 3
            end = start
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            bits = self.expression(words[start:end])
            index = end + 1
            if not bits:
                continue
            if pin in pins:
                connections[pin] = bits[0]
                continue
            members = sorted((int(re.search(r"\[(\d+)\]$", member).group(1)), member)
                             for member in pins if member.startswith(pin + "["))
            if len(members) != len(bits):
                fail(f"{self.path}: {name}.{pin} has {len(bits)} bits, the LEF {len(members)}")
            for (_, member), bit in zip(reversed(members), bits):
                connections[member] = bit
        self.connections[name] = connections

    def index(self):
        for name, connections in self.connections.items():
            pins = self.lef_pins[self.masters[name]]
            for pin, net in connections.items():
                if pins.get(pin) == "OUTPUT":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.masters[name]
        if re.match(r"^(DFF|SDF|DHL|DLL)", master):
            return "register"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("TIE"):
            return "tie"
        if master.startswith("fakeram"):
            return "macro"
        return "logic"


def read_functions(paths):
    """Boolean function of each output pin of every cell in the Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            cell = None
            pin = None
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def python_function(function):
    """A Liberty function as a Python expression over a dictionary v of bit-parallel pin values, masked by M."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_(!01]", token)
        if previous is not None and operand_start and re.match(r"[A-Za-z0-9_)']", previous):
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
            # A postfix complement binds tighter than a prefix one, so its ~ goes right before its operand: the
            # last name or constant, or the last group in parentheses.
            start = len(out) - 1
            depth = 0
            while True:
                depth += (out[start] == ")") - (out[start] == "(")
                if depth == 0:
                    break
                start -= 1
            out.insert(start, "~")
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


@functools.lru_cache(maxsize=None)
def compile_function(function):
    """A Liberty function as a Python function of its pin values and the mask of all patterns."""
    return eval(f"lambda v, M: {python_function(function)}")


class Signatures:
    """Values of every net on the same random patterns of the leaves, for a functional comparison. Nets of constants
    hold their level on every pattern, and a tag draws another set of patterns."""

    def __init__(self, netlist, functions, register_names, width, constants=None, tag=None):
        self.netlist = netlist
        self.functions = functions
        self.register_names = register_names
        self.width = width
        self.mask = (1 << width) - 1
        self.constants = constants or {}
        self.tag = tag
        self.memo = {}

    def random(self, key):
        """Patterns of a leaf: half of them even, the rest in eighths of rising and falling density (1/8, 7/8,
        1/32, 31/32), so that wide conditions and counts near their ends also show."""
        if self.tag is not None:
            key = (self.tag, key)
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
        draw = random.Random(seed)
        part = self.width // 8
        value = draw.getrandbits(self.width - 4 * part)
        for count, rising in ((3, False), (3, True), (5, False), (5, True)):
            word = (1 << part) - 1 if not rising else 0
            for _ in range(count):
                word = word & draw.getrandbits(part) if not rising else word | draw.getrandbits(part)
            value = (value << part) | word
        return value

    def leaf(self, net):
        netlist = self.netlist
        if net in ("1'b0", "1'b1"):
            return self.mask if net == "1'b1" else 0
        if net in self.constants:
            return self.mask if self.constants[net] else 0
        if net in netlist.inputs:
            return self.random(("port", net))
        if net not in netlist.driver:
            return self.random(("undriven", net))
        name, pin = netlist.driver[net]
        kind = netlist.kind(name)
        if kind == "register":
            return self.random(("register", self.register_names(name), pin))
        if kind == "tie":
            return self.mask if "HI" in netlist.masters[name] else 0
        if kind in ("gate", "macro"):
            return self.random((kind, name, pin))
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
            inputs = {input_pin: input_net for input_pin, input_net in self.netlist.connections[name].items()
                      if pins.get(input_pin) != "OUTPUT"}
            missing = [input_net for input_net in inputs.values() if input_net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                fail(f"{self.netlist.path}: no function for {master} pin {pin}")
            values = {input_pin: self.memo[input_net] for input_pin, input_net in inputs.items()}
            self.memo[current] = compile_function(function)(values, self.mask)
            stack.pop()
        return self.memo[net]

    def balanced(self, value):
        """Whether a value shows both levels often enough for its equality to mean something."""
        ones = bin(value).count("1")
        return min(ones, self.width - ones) >= self.width // 64


def smt_function(function, values):
    """A Liberty function as an SMT-LIB term over the terms of its inputs."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = either()
            take()
        elif token in ("0", "1"):
            term = "true" if token == "1" else "false"
        else:
            term = values[token]
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        term = product()
        while peek() == "^":
            take()
            term = f"(xor {term} {product()})"
        return term

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return either()


class Prover:
    """Proofs that two nets, of the same or of different netlists, compute the same function of the shared leaves,
    by the SMT solver z3 on the two cones alone. A proof that runs out of time counts as a difference."""

    def __init__(self, functions, register_names, timeout_ms):
        self.functions = functions
        self.register_names = register_names
        self.timeout_ms = timeout_ms
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True)
        self.memo = {}
        self.proved = 0
        self.refused = 0

    def leaf(self, netlist, net, symbols, lines):
        if net in ("1'b0", "1'b1"):
            return "true" if net == "1'b1" else "false"
        if net in netlist.inputs:
            key = ("port", net)
        elif net not in netlist.driver:
            key = ("undriven", net)
        else:
            name, pin = netlist.driver[net]
            kind = netlist.kind(name)
            if kind == "register":
                key = ("register", self.register_names(name), pin)
            elif kind == "tie":
                return "true" if "HI" in netlist.masters[name] else "false"
            elif kind in ("gate", "macro"):
                key = (kind, name, pin)
            else:
                return None
        if key not in symbols:
            symbols[key] = f"s{len(symbols)}"
            lines.append(f"(declare-const {symbols[key]} Bool)")
        return symbols[key]

    def term(self, netlist, net, symbols, lines):
        stack = [net]
        while stack:
            current = stack[-1]
            key = ("net", id(netlist), current)
            if key in symbols:
                stack.pop()
                continue
            leaf = self.leaf(netlist, current, symbols, lines)
            if leaf is not None:
                symbols[key] = leaf
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master = netlist.masters[name]
            pins = netlist.lef_pins[master]
            inputs = {input_pin: input_net for input_pin, input_net in netlist.connections[name].items()
                      if pins.get(input_pin) != "OUTPUT"}
            missing = [input_net for input_net in inputs.values() if ("net", id(netlist), input_net) not in symbols]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: symbols[("net", id(netlist), input_net)] for input_pin, input_net in inputs.items()}
            symbol = f"s{len(symbols)}"
            symbols[key] = symbol
            lines.append(f"(define-fun {symbol} () Bool {smt_function(self.functions[master][pin], values)})")
            stack.pop()
        return symbols[("net", id(netlist), net)]

    def equal(self, first, first_net, second, second_net):
        memo_key = (id(first), first_net, id(second), second_net)
        if memo_key not in self.memo:
            symbols = {}
            lines = ["(reset)", f"(set-option :timeout {self.timeout_ms})"]
            a = self.term(first, first_net, symbols, lines)
            b = self.term(second, second_net, symbols, lines)
            if a == b:
                self.memo[memo_key] = True
            else:
                lines.append(f"(assert (not (= {a} {b})))")
                lines.append("(check-sat)")
                self.process.stdin.write("\n".join(lines) + "\n")
                self.process.stdin.flush()
                self.memo[memo_key] = self.process.stdout.readline().strip() == "unsat"
            if self.memo[memo_key]:
                self.proved += 1
            else:
                self.refused += 1
        return self.memo[memo_key]


class Shapes:
    """Structural identity of every net: equal numbers mean the same logic from the same leaves."""

    def __init__(self, netlist, register_names):
        self.netlist = netlist
        self.register_names = register_names
        self.table = {}
        self.memo = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def leaf(self, net):
        netlist = self.netlist
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.driver:
            return ("undriven", net)
        name, pin = netlist.driver[net]
        kind = netlist.kind(name)
        if kind == "register":
            return ("register", self.register_names(name), pin)
        if kind == "tie":
            return ("const", "1" if "HI" in netlist.masters[name] else "0")
        if kind in ("gate", "macro"):
            return (kind, name, pin)
        return None

    def of(self, net):
        stack = [net]
        waiting = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = self.intern(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            inputs = [(input_pin, input_net) for input_pin, input_net in sorted(self.netlist.connections[name].items())
                      if self.netlist.lef_pins[self.netlist.masters[name]].get(input_pin) != "OUTPUT"]
            missing = [input_net for _, input_net in inputs if input_net not in self.memo]
            if missing:
                if current in waiting:
                    fail(f"{self.netlist.path}: a combinational loop through net {current}")
                waiting.add(current)
                stack.extend(missing)
                continue
            key = ("logic", family(self.netlist.masters[name]), pin,
                   tuple((input_pin, self.memo[input_net]) for input_pin, input_net in inputs))
            self.memo[current] = self.intern(key)
            stack.pop()
        return self.memo[net]


def endpoints(netlist, register_names):
    """Every endpoint as (register or instance, pin) or ("port", name), with the net that reaches it."""
    found = {}
    for name, connections in netlist.connections.items():
        kind = netlist.kind(name)
        pins = netlist.lef_pins[netlist.masters[name]]
        if kind == "register":
            for pin, net in connections.items():
                if pins.get(pin) == "INPUT" and pin != "CLK":
                    found[(register_names(name), pin)] = net
        elif kind in ("gate", "macro"):
            for pin, net in connections.items():
                if pins.get(pin) == "INPUT" and pin not in ("CLK", "clk"):
                    found[(name, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def clock_source(netlist, name, pin):
    """The clock gate or port that clocks a register or macro pin."""
    net = netlist.connections[name].get(pin)
    if net in netlist.inputs:
        return net
    driver = netlist.driver.get(net)
    if driver is None:
        fail(f"{netlist.path}: clock pin {name}/{pin} is undriven")
    if netlist.kind(driver[0]) != "gate":
        fail(f"{netlist.path}: clock pin {name}/{pin} is driven by {driver[0]}, not by a clock gate or port")
    return driver[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files for the cells' functions")
    parser.add_argument("--patterns", type=int, default=131072, help="random patterns of the functional comparison")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--changed", help="endpoints that a proof found different: register, gate, pin or port lines")
    parser.add_argument("--proof-ms", type=int, default=1000, help="time for a proof that two nets are equal")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lef_pins = read_lef_pins(arguments.lef)
    old = Netlist(arguments.old, lef_pins)
    new = Netlist(arguments.new, lef_pins)
    layout = Netlist(arguments.layout, lef_pins)
    print(f"cones.py: release {len(old.masters)} cells, patched {len(new.masters)}, layout {len(layout.masters)}")

    # Registers pair by name without the flop kind's suffix, which a new enable or reset changes.
    def registers_of(netlist):
        found = {}
        for name in netlist.masters:
            if netlist.kind(name) == "register":
                base = base_register(name)
                if base in found:
                    fail(f"{netlist.path}: registers {found[base]} and {name} share a name")
                found[base] = name
        return found

    old_registers = registers_of(old)
    new_registers = registers_of(new)
    layout_registers = registers_of(layout)
    for base, name in old_registers.items():
        if base not in layout_registers:
            fail(f"register {name} of the release netlist is missing from the layout")
    added_registers = sorted(set(new_registers) - set(old_registers))
    removed_registers = sorted(set(old_registers) - set(new_registers))
    renamed = sorted(base for base in set(new_registers) & set(old_registers)
                     if new_registers[base] != layout_registers[base])

    # Clock gates and macros are instantiated, so their names stay; new ones would need a clock tree.
    for name in new.masters:
        if new.kind(name) in ("gate", "macro") and name not in layout.masters:
            fail(f"{new.kind(name)} {name} is new, which an ECO on the routed clock tree cannot take")

    old_shapes = Shapes(old, base_register)
    new_shapes = Shapes(new, base_register)
    new_shapes.table = old_shapes.table

    # Compare every endpoint's logic, by structure, else by its values on random patterns and then a proof.
    # Synthesis restructures much logic that the patch does not change; an equal structure, or equal values that
    # the solver proves equal, keep the endpoint. Equal values alone missed differences that only rare inputs show.
    functions = read_functions(arguments.liberty)
    old_values = Signatures(old, functions, base_register, arguments.patterns)
    new_values = Signatures(new, functions, base_register, arguments.patterns)
    layout_values = Signatures(layout, functions, base_register, arguments.patterns)
    prover = Prover(functions, base_register, arguments.proof_ms)
    unproved = 0
    old_ends = endpoints(old, base_register)
    new_ends = endpoints(new, base_register)
    changed = []
    by_values = 0
    for key, net in sorted(new_ends.items()):
        if key[0] in added_registers:
            changed.append(key)
            continue
        if key not in old_ends:
            fail(f"endpoint {key} is new but its instance is not")
        if new_shapes.of(net) == old_shapes.of(old_ends[key]):
            continue
        value = new_values.of(net)
        if value == old_values.of(old_ends[key]):
            if prover.equal(old, old_ends[key], new, net):
                by_values += 1
                continue
            unproved += 1
        changed.append(key)
    # Endpoints that a proof found different are changed whatever the patterns show. One found twice has its cone
    # copied whole, without nets of equal values on the patterns or cells rewired in place.
    found = defaultdict(int)
    if arguments.changed:
        def escaped(name):
            return name.replace("[", "\\[").replace("]", "\\]")
        for line in open(arguments.changed):
            words = line.split()
            if not words:
                continue
            if words[0] == "register" and new.masters.get(escaped(words[1]), "").startswith("ICG"):
                key = (escaped(words[1]), "ENA")
            elif words[0] == "register":
                key = (base_register(escaped(words[1])), "D")
            elif words[0] == "gate":
                key = (escaped(words[1]), "ENA")
            elif words[0] == "pin":
                key = (escaped(words[1]), words[2])
            elif words[0] == "port":
                key = ("port", words[1])
            else:
                fail(f"{arguments.changed}: line {line.strip()} is not understood")
            if key not in new_ends:
                fail(f"{arguments.changed}: endpoint {key} is not in the patched netlist")
            found[key] += 1
            if key not in changed:
                changed.append(key)
    whole = {key for key, count in found.items() if count > 1}
    print(f"cones.py: {len(found)} endpoints found different by a proof, {len(whole)} of them copied whole")
    print(f"cones.py: {len(new_ends)} endpoints, {len(changed)} changed, {by_values} proved unchanged, "
          f"{unproved} of equal values not proved; "
          f"{len(added_registers)} registers added, {len(removed_registers)} removed, {len(renamed)} renamed")

    # Registers keep their clock; an added one takes the clock of a register on the same clock gate or port.
    for base in set(new_registers) & set(old_registers):
        before = clock_source(old, old_registers[base], "CLK")
        after = clock_source(new, new_registers[base], "CLK")
        if before != after:
            fail(f"register {base} moves from clock {before} to {after}")
    siblings = defaultdict(list)
    for base, name in old_registers.items():
        siblings[clock_source(old, name, "CLK")].append(base)

    # Source of a net of the layout, back through the buffers and inverters that layout added, with the count of
    # inversions on the way.
    def layout_source(net):
        inverted = 0
        while True:
            if net in layout.inputs:
                return ("port", net), inverted
            if net not in layout.driver:
                return ("undriven", net), inverted
            name, pin = layout.driver[net]
            kind = family(layout.masters[name])
            if name in old.masters or not re.match(r"^(BUF|HB\d|INV|CKINVDC)$", kind):
                return (name, pin), inverted
            inverted ^= kind in ("INV", "CKINVDC")
            net = layout.connections[name]["A"]

    def old_source(net):
        if net in old.inputs:
            return ("port", net)
        return old.driver.get(net, ("undriven", net))

    # The layout's pin of a release cell that reads what the release netlist's pin reads; layout may have swapped
    # like pins.
    def layout_pins(name):
        if name not in layout.masters or family(layout.masters[name]) != family(old.masters[name]):
            return None
        output = outputs(old, name)[0]
        if layout_values.of(layout.connections[name].get(output)) != old_values.of(old.connections[name][output]):
            return None
        if not prover.equal(layout, layout.connections[name][output], old, old.connections[name][output]):
            return None
        pins = lef_pins[layout.masters[name]]
        sources = {}
        for pin, net in layout.connections[name].items():
            if pins.get(pin) == "INPUT":
                sources.setdefault(layout_source(net), []).append(pin)
        mapping = {}
        for pin, net in old.connections[name].items():
            if lef_pins[old.masters[name]].get(pin) != "INPUT":
                continue
            candidates = [other for other in sources.get((old_source(net), 0), []) if other not in mapping.values()]
            if not candidates:
                return None
            mapping[pin] = pin if pin in candidates else candidates[0]
        return mapping

    def outputs(netlist, name):
        return [pin for pin in netlist.connections[name] if lef_pins[netlist.masters[name]].get(pin) == "OUTPUT"]

    # Walk each changed endpoint's cone in both netlists at once. Where a release cell and a patched cell of the
    # same function drive the two nets, the release cell is paired with the patched one and may be rewired in
    # place; its inputs are walked in turn. Where they differ, the reader's pin takes a copy of the patched cone.
    edges = {}
    wants = defaultdict(set)
    paired = {}
    unpairable = set()
    pin_maps = {}

    def visit(owner, before, after):
        if owner in edges:
            return
        edges[owner] = (before, after)
        if before is not None and old_values.of(before) == new_values.of(after):
            return
        if before is None:
            return
        wants[before].add((owner, after))
        if before not in old.driver or after not in new.driver:
            return
        old_cell, old_pin = old.driver[before]
        new_cell, new_pin = new.driver[after]
        if old.kind(old_cell) != "logic" or new.kind(new_cell) != "logic" or old_pin != new_pin:
            return
        if family(old.masters[old_cell]) != family(new.masters[new_cell]) or len(outputs(old, old_cell)) != 1:
            return
        if old_cell in paired:
            if paired[old_cell] != new_cell:
                unpairable.add(old_cell)
            return
        if old_cell not in pin_maps:
            pin_maps[old_cell] = layout_pins(old_cell)
        if pin_maps[old_cell] is None:
            return
        paired[old_cell] = new_cell
        for pin, net in sorted(new.connections[new_cell].items()):
            if lef_pins[new.masters[new_cell]].get(pin) == "INPUT":
                visit(("pin", old_cell, pin), old.connections[old_cell].get(pin), net)

    for key in changed:
        if key not in whole:
            visit(("end", key), old_ends.get(key), new_ends[key])

    # A paired cell stays in place only if every reader of its output in the release wants the patched net, as an
    # endpoint or as a cell that stays in place itself.
    def readers(net):
        found = []
        for name, pin in old.loads.get(net, []):
            if old.kind(name) == "logic":
                found.append(("pin", name, pin))
            elif old.kind(name) == "register":
                found.append(("end", (base_register(name), pin)))
            else:
                found.append(("end", (name, pin)))
        if net in old.outputs:
            found.append(("end", ("port", net)))
        return found

    # Readers of a layout net, through the buffers and inverters that layout added, with the inversions on the way.
    def layout_readers(net):
        found = []
        front = [(net, 0)]
        while front:
            current, inverted = front.pop()
            for name, pin in layout.loads.get(current, []):
                kind = family(layout.masters[name])
                if name not in old.masters and re.match(r"^(BUF|HB\d|INV|CKINVDC)$", kind):
                    output = outputs(layout, name)[0]
                    front.append((layout.connections[name][output], inverted ^ (kind in ("INV", "CKINVDC"))))
                else:
                    found.append((name, pin, inverted))
            if current in layout.outputs:
                found.append(("port", current, inverted))
        return found

    # The owner of an edge that a layout reader stands for, or None where it reads through an inversion or a cell
    # that is not paired.
    def owner_of(name, pin, inverted):
        if inverted:
            return None
        if name == "port":
            return ("end", ("port", pin))
        if name not in old.masters:
            return None
        kind = old.kind(name)
        if kind == "register":
            return ("end", (base_register(name), pin))
        if kind != "logic":
            return ("end", (name, pin))
        mapping = pin_maps.get(name)
        if not mapping:
            return None
        for old_pin, layout_pin in mapping.items():
            if layout_pin == pin:
                return ("pin", name, old_pin)
        return None

    # A paired cell stays in place only if every reader of its output in the layout wants the patched net, as an
    # endpoint or as a cell that stays in place itself.
    in_place = set(paired) - unpairable
    settled = False
    while not settled:
        settled = True
        for old_cell in sorted(in_place):
            before = old.connections[old_cell][outputs(old, old_cell)[0]]
            after = new.connections[paired[old_cell]][outputs(new, paired[old_cell])[0]]
            output = layout.connections[old_cell][outputs(old, old_cell)[0]]
            for name, pin, inverted in layout_readers(output):
                owner = owner_of(name, pin, inverted)
                if owner is None or edges.get(owner) != (before, after) \
                        or (owner[0] == "pin" and owner[1] not in in_place):
                    in_place.discard(old_cell)
                    settled = False
                    break

    # Layout nets whose function changes with the cells in place, which nothing else may read.
    tainted = set()
    front = [layout.connections[name][outputs(old, name)[0]] for name in in_place]
    while front:
        net = front.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for name, _ in layout.loads.get(net, []):
            if layout.kind(name) == "logic":
                front.extend(layout.connections[name][pin] for pin in outputs(layout, name))

    # Layout nets by their values, where the patch leaves their function. A buffer's or delay cell's output has its
    # input's value, and only the input is offered, so that new logic does not wait behind hold delays.
    reusable_values = {}
    for net, (name, pin) in layout.driver.items():
        if layout.kind(name) != "logic" or net in tainted:
            continue
        if re.match(r"^(BUF|HB\d)$", family(layout.masters[name])) and layout.connections[name].get("A") in layout.driver:
            continue
        value = layout_values.of(net)
        if layout_values.balanced(value) and len(reusable_values.setdefault(value, [])) < 4:
            reusable_values[value].append((net, name, pin))

    lines = []
    cells = {}
    nets = {}
    reused = set()

    def layout_register(base):
        return new_registers[base] if base in added_registers else layout_registers[base]

    # The net of the patched netlist, as a reference into the database: an existing driver pin, a port, a
    # constant or a net of the patch.
    def build(net, exact=False):
        if (net, exact) in nets:
            return nets[(net, exact)]
        if net in ("1'b0", "1'b1"):
            return f"tie {net[-1]}"
        if net in new.inputs:
            return f"port {net}"
        if net not in new.driver:
            fail(f"net {net} of the patched netlist is undriven")
        name, pin = new.driver[net]
        kind = new.kind(name)
        if kind == "register":
            reference = f"pin {layout_register(base_register(name))} {pin}"
        elif kind == "tie":
            reference = f"tie {'1' if 'HI' in new.masters[name] else '0'}"
        elif kind in ("gate", "macro"):
            reference = f"pin {name} {pin}"
        else:
            # A layout net of equal values stands in for the patched one where the proof agrees.
            value = new_values.of(net)
            match = None
            if not exact:
                for candidate, candidate_cell, candidate_pin in reusable_values.get(value, []):
                    if prover.equal(new, net, layout, candidate):
                        match = (candidate_cell, candidate_pin)
                        break
            if match:
                reused.add(match)
                reference = "pin {} {}".format(*match)
            else:
                reference = f"new {arguments.prefix}{'x' if exact else ''}{plain(net)}"
                nets[(net, exact)] = reference
                lines.append(f"output {cell_of(name, exact)} {pin} {reference.split()[1]}")
                return reference
        nets[(net, exact)] = reference
        return reference

    # A cell of the patched netlist, copied once with every input.
    def cell_of(name, exact):
        if (name, exact) in cells:
            return cells[(name, exact)]
        cell = f"{arguments.prefix}{'x' if exact else ''}{plain(name)}"
        cells[(name, exact)] = cell
        lines.append(f"cell {cell} {new.masters[name]}")
        for input_pin, input_net in sorted(new.connections[name].items()):
            if lef_pins[new.masters[name]].get(input_pin) != "OUTPUT":
                lines.append(f"connect {cell} {input_pin} {build(input_net, exact)}")
        return cell

    # added registers, as scan twins on a clock net of a register on the same clock gate or port
    register_lines = []
    for base in added_registers:
        name = new_registers[base]
        master = new.masters[name]
        source = clock_source(new, name, "CLK")
        if not siblings.get(source):
            fail(f"register {name} is clocked by {source}, which clocks no register of the layout")
        sibling = layout_registers[sorted(siblings[source])[0]]
        register_lines.append(f"register {name} {master} {sibling} {source}")

    for base in renamed:
        register_lines.append(f"rename {layout_registers[base]} {new_registers[base]}")

    # Each pin of an endpoint or of a cell in place whose net does not become the patched net in place moves to
    # the patched net.
    endpoint_lines = []
    moved_pins = 0
    for owner, (before, after) in sorted(edges.items(), key=lambda item: repr(item[0])):
        if owner[0] == "pin" and owner[1] not in in_place:
            continue
        if owner[0] == "pin":
            instance, pin = owner[1], pin_maps[owner[1]][owner[2]]
        elif owner[1][0] == "port":
            instance, pin = "port", owner[1][1]
        elif owner[1][0] in added_registers:
            instance, pin = layout_register(owner[1][0]), owner[1][1]
        else:
            instance, pin = (layout_registers.get(owner[1][0], owner[1][0])), owner[1][1]
        net = layout.connections.get(instance, {}).get(pin) if instance != "port" else None
        if instance == "port" and pin in layout.driver:
            buffer = layout.driver[pin][0]
            net = layout.connections[buffer].get("A") if family(layout.masters[buffer]) == "BUF" else None

        # The pin keeps its net where the net becomes the patched one in place, or already has its function.
        if net is not None and before is not None and before in old.driver and old.driver[before][0] in in_place \
                and after in new.driver and paired[old.driver[before][0]] == new.driver[after][0]:
            source, inverted = layout_source(net)
            if source == (old.driver[before][0], old.driver[before][1]) and not inverted:
                continue
        if net is not None and net not in tainted and layout_values.of(net) == new_values.of(after) \
                and prover.equal(layout, net, new, after):
            continue
        moved_pins += 1
        if instance == "port":
            endpoint_lines.append(f"endpoint_port {pin} {build(after)}")
        else:
            endpoint_lines.append(f"endpoint {instance} {pin} {build(after)}")

    # endpoints copied whole
    for key in sorted(whole):
        moved_pins += 1
        if key[0] == "port":
            endpoint_lines.append(f"endpoint_port {key[1]} {build(new_ends[key], True)}")
        else:
            instance = layout_register(key[0]) if key[0] in new_registers else key[0]
            endpoint_lines.append(f"endpoint {instance} {key[1]} {build(new_ends[key], True)}")

    removal_lines = [f"remove_register {old_registers[base]}" for base in removed_registers]

    with open(arguments.out, "w") as target:
        target.write("# Patch list written by eco/cones.py: cells and nets of the changed cones, endpoints to move\n")
        target.write(f"# release {arguments.old}, patched {arguments.new}, layout {arguments.layout}\n")
        for line in register_lines + lines + endpoint_lines + removal_lines:
            target.write(line + "\n")
    print(f"cones.py: {prover.proved} equal nets proved, {prover.refused} not proved")
    print(f"cones.py: {len(in_place)} cells rewired in place, {len(cells)} cells to add, {len(reused)} nets of the "
          f"layout reused, {moved_pins} pins to move, list in {arguments.out}")


if __name__ == "__main__":
    main()
