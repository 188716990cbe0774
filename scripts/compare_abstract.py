#!/usr/bin/env python3
# Timing abstract against flat timing

import argparse
import bisect
import re
import sys

# Arcs that the comparison covers, by Liberty timing type. Output arcs come in two groups, the early times in the one
# with an sdf_cond.
INPUT_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
OUTPUT_TYPE = "rising_edge"
# Arcs of the clock pins, which hold the tree's insertion and pulse limits and have no flat figure here.
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
KINDS = ("setup", "hold", "clock_to_output_max", "clock_to_output_min")


class ReadError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip() == "":
                return
            raise ReadError(f"line {line}: cannot read '{text[position:position + 30].splitlines()[0]}'")
        line += text.count("\n", position, match.end())
        position = match.end()
        comment, string, mark, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield "string", string[1:-1], line
        elif mark is not None:
            yield "mark", mark, line
        elif word is not None:
            yield "word", word, line


# Liberty's grammar: a group is NAME ( ARGS ) { ... }, a simple attribute NAME : VALUE ; and a complex one
# NAME ( ARGS ) ; and every statement must be one of these.
def parse(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise ReadError("the file ends inside a statement")
        item = stream[index]
        index += 1
        return item

    def peek():
        return stream[index] if index < len(stream) else (None, None, None)

    def arguments():
        values = []
        while True:
            kind, value, line = take()
            if kind == "mark" and value == ")":
                return values
            if kind == "mark" and value == ",":
                continue
            if kind == "mark":
                raise ReadError(f"line {line}: '{value}' among arguments")
            values.append(value)

    def statement(parent):
        kind, name, line = take()
        if kind != "word":
            raise ReadError(f"line {line}: expected a name, found '{name}'")
        _, mark, line = take()
        if mark == ":":
            value_kind, value, line = take()
            if value_kind == "mark":
                raise ReadError(f"line {line}: attribute {name} has no value")
            _, end, line = take()
            if end != ";":
                raise ReadError(f"line {line}: attribute {name} does not end with ';'")
            parent.attributes[name] = value
            return
        if mark != "(":
            raise ReadError(f"line {line}: expected ':' or '(' after {name}")
        values = arguments()
        _, after, line = peek()
        if after == "{":
            take()
            group = Group(name, values, line)
            while peek()[1] != "}":
                if peek()[0] is None:
                    raise ReadError(f"group {name} on line {line} is not closed")
                statement(group)
            take()
            parent.groups.append(group)
        elif after == ";":
            take()
            parent.complex.setdefault(name, []).append(values)
        else:
            raise ReadError(f"line {line}: {name}(...) is followed by neither '{{' nor ';'")

    root = Group("file", [], 0)
    while index < len(stream):
        statement(root)
    return root


def numbers(values, what):
    result = []
    for value in values:
        for part in value.split(","):
            try:
                result.append(float(part))
            except ValueError:
                raise ReadError(f"{what}: '{part}' is no number")
    return result


# A lookup table with its axes, evaluated as the timer does: linear between points and beyond the ends.
class Table:
    def __init__(self, group, templates):
        if group.name() == "scalar":
            self.variables = []
        elif group.name() in templates:
            self.variables, axes = templates[group.name()]
        else:
            raise ReadError(f"line {group.line}: table template {group.name()} is not defined")
        self.axes = [] if group.name() == "scalar" else list(axes)
        for number in range(len(self.variables)):
            inline = group.complex.get(f"index_{number + 1}")
            if inline:
                self.axes[number] = numbers(inline[0], f"line {group.line}")
        rows = group.complex.get("values")
        if not rows:
            raise ReadError(f"line {group.line}: table without values")
        self.values = [numbers([row], f"line {group.line}") for row in rows[0]]
        if len(self.variables) < 2:
            self.values = [sum(self.values, [])]
        shape = [len(axis) for axis in self.axes] or [1]
        if len(self.variables) == 2 and (len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values)):
            raise ReadError(f"line {group.line}: the values do not fill the {shape[0]} by {shape[1]} table")
        if len(self.variables) < 2 and len(self.values[0]) != shape[0]:
            raise ReadError(f"line {group.line}: {len(self.values[0])} values for {shape[0]} points")

    def at(self, point):
        for variable in self.variables:
            if variable not in point:
                raise ReadError(f"no value given for the table variable {variable}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.axes[0], self.values[0], point[self.variables[0]])
        column = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.axes[0], column, point[self.variables[0]])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


# Read the templates, the one cell, its pins and their arcs.
def read_liberty(path):
    try:
        with open(path) as handle:
            root = parse(handle.read())
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or root.attributes or root.complex or len(root.groups) != 1:
        raise ReadError("the file does not hold exactly one library")
    library = libraries[0]
    if library.attributes.get("time_unit") != "1ps":
        raise ReadError(f"time unit {library.attributes.get('time_unit')}, not 1ps")
    if library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        raise ReadError(f"capacitive load unit {library.complex.get('capacitive_load_unit')}, not 1 fF")
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            variables = [group.attributes[f"variable_{number}"] for number in (1, 2, 3)
                         if f"variable_{number}" in group.attributes]
            if len(variables) > 2:
                raise ReadError(f"template {group.name()} has {len(variables)} variables, more than this check reads")
            axes = [numbers(group.complex[f"index_{number + 1}"][0], f"template {group.name()}")
                    for number in range(len(variables))]
            templates[group.name()] = (variables, axes)
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ReadError(f"{len(cells)} cells, not one")
    cell = cells[0]

    pins = {}
    skipped = 0

    def add_pin(group):
        nonlocal skipped
        name = group.name()
        direction = group.attributes.get("direction")
        if direction not in ("input", "output"):
            raise ReadError(f"pin {name} has direction {direction}")
        is_clock = group.attributes.get("clock") == "true"
        pin = {"direction": "clock" if is_clock else direction, "arcs": {},
               "capacitance": float(group.attributes.get("capacitance", "0"))}
        for timing in group.groups:
            if timing.kind != "timing":
                raise ReadError(f"line {timing.line}: group {timing.kind} in pin {name}")
            timing_type = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if is_clock and timing_type in CLOCK_TYPES:
                skipped += 1
                continue
            if direction == "input" and timing_type in INPUT_TYPES:
                kind = INPUT_TYPES[timing_type]
                tables = ("rise_constraint", "fall_constraint")
            elif direction == "output" and timing_type == OUTPUT_TYPE:
                kind = "clock_to_output_min" if "sdf_cond" in timing.attributes else "clock_to_output_max"
                tables = ("cell_rise", "cell_fall")
            else:
                raise ReadError(f"line {timing.line}: pin {name} has a {timing_type} arc, which is not compared")
            if related is None:
                raise ReadError(f"line {timing.line}: {timing_type} arc of pin {name} has no related pin")
            key = (related, kind)
            if key in pin["arcs"]:
                raise ReadError(f"line {timing.line}: pin {name} has two {kind} arcs from {related}")
            found = {}
            for table in timing.groups:
                if table.kind in tables:
                    found[table.kind] = Table(table, templates)
            pin["arcs"][key] = [found.get(table) for table in tables]
        if name in pins:
            raise ReadError(f"pin {name} is defined twice")
        pins[name] = pin

    for group in cell.groups:
        if group.kind == "pin":
            add_pin(group)
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind != "pin":
                    raise ReadError(f"line {member.line}: group {member.kind} in bus {group.name()}")
                add_pin(member)
        elif group.kind != "pg_pin":
            raise ReadError(f"line {group.line}: group {group.kind} in the cell")
    return cell.name(), pins, skipped


# Read the flat figures: the corner, then a line for each port and one for each arc, nothing else.
def read_flat(path):
    corner = None
    derates = None
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if words[:1] == ["corner"] and len(words) == 2 and corner is None:
            corner = words[1]
        elif words[:1] == ["derate"] and len(words) == 3 and derates is None:
            derates = (float(words[1]), float(words[2]))
        elif words[:1] == ["port"] and len(words) == 3 and words[2] in ("clock", "input"):
            ports[words[1]] = {"direction": words[2], "load": 0.0, "arcs": {}}
        elif words[:1] == ["port"] and len(words) == 4 and words[2] == "output":
            ports[words[1]] = {"direction": "output", "load": float(words[3]), "arcs": {}}
        elif words[:1] == ["arc"] and len(words) == 6 and words[3] in KINDS and words[1] in ports:
            values = [None if word == "-" else float(word) for word in words[4:6]]
            key = (words[2], words[3])
            if key in ports[words[1]]["arcs"]:
                raise ReadError(f"{path} line {number}: a second {words[3]} arc of {words[1]} from {words[2]}")
            ports[words[1]]["arcs"][key] = values
        else:
            raise ReadError(f"{path} line {number}: cannot read '{line}'")
    if corner is None:
        raise ReadError(f"{path} names no corner")
    if derates is None:
        raise ReadError(f"{path} gives no derates")
    if not ports:
        raise ReadError(f"{path} holds no ports")
    return corner, derates, ports


def main():
    parser = argparse.ArgumentParser(description="Compare a timing abstract with the flat timing of its block.")
    parser.add_argument("--liberty", required=True, help="timing abstract of one corner")
    parser.add_argument("--flat", required=True, help="flat figures of that corner from scripts/port_timing.tcl")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference that passes, in ps")
    parser.add_argument("--report", help="file for the table of differences")
    arguments = parser.parse_args()

    # read both sides
    print(f"compare_abstract: {arguments.liberty} against {arguments.flat}", flush=True)
    try:
        cell, pins, skipped = read_liberty(arguments.liberty)
        corner, derates, ports = read_flat(arguments.flat)
    except (ReadError, ValueError, KeyError, IndexError) as error:
        print(f"compare_abstract: ERROR: {error}")
        return 2
    print(f"compare_abstract: cell {cell} with {len(pins)} pins, flat timing at {corner} with {len(ports)} ports")

    # Pair the ports and their arcs. The abstract's tables are read at no slew, as the flat timing has no drivers, and
    # at the load that the top sees: the pin's own capacitance, which stands for the wire inside, and the port's load.
    # Its clock-to-output arcs leave out the constraints' cell derates, which a top applies to every delay arc of the
    # block's cell, early to the early arcs and late to the others. Setup and hold take no derate.
    scale = {"setup": 1.0, "hold": 1.0, "clock_to_output_min": derates[0], "clock_to_output_max": derates[1]}
    faults = []
    worst = {kind: (0.0, "") for kind in KINDS}
    compared = {kind: 0 for kind in KINDS}
    for name in sorted(set(pins) | set(ports)):
        if name not in pins:
            faults.append(f"{name}: in the flat timing, not in the abstract")
            continue
        if name not in ports:
            faults.append(f"{name}: in the abstract, not in the flat timing")
            continue
        pin, port = pins[name], ports[name]
        if pin["direction"] != port["direction"]:
            faults.append(f"{name}: {pin['direction']} in the abstract, {port['direction']} in the flat timing")
            continue
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": pin["capacitance"] + port["load"]}
        for key in sorted(set(pin["arcs"]) | set(port["arcs"])):
            clock, kind = key
            if key not in pin["arcs"]:
                faults.append(f"{name}: {kind} from {clock} only in the flat timing")
                continue
            if key not in port["arcs"]:
                faults.append(f"{name}: {kind} from {clock} only in the abstract")
                continue
            for edge, table, flat in zip(("rise", "fall"), pin["arcs"][key], port["arcs"][key]):
                if (table is None) != (flat is None):
                    side = "abstract" if flat is None else "flat timing"
                    faults.append(f"{name}: {kind} {edge} from {clock} only in the {side}")
                    continue
                if table is None:
                    continue
                try:
                    model = table.at(point) * scale[kind]
                except ReadError as error:
                    print(f"compare_abstract: ERROR: {name} {kind}: {error}")
                    return 2
                difference = model - flat
                compared[kind] += 1
                if abs(difference) > abs(worst[kind][0]):
                    worst[kind] = (difference, f"{name} {edge}")
                if abs(difference) > arguments.tolerance:
                    faults.append(f"{name}: {kind} {edge} from {clock}: abstract {model:.2f} ps, flat {flat:.2f} ps, "
                                  f"difference {difference:+.2f} ps")

    # report the worst difference of each kind
    lines = [f"timing abstract {cell} against flat timing at {corner}, tolerance {arguments.tolerance:.1f} ps",
             f"cell derates applied to the abstract's delay arcs: early {derates[0]}, late {derates[1]}",
             f"ports: {len(ports)} flat, {len(pins)} in the abstract; clock pin arcs not compared: {skipped}",
             f"{'arc':<22}{'compared':>10}{'worst difference ps':>22}  port"]
    for kind in KINDS:
        difference, where = worst[kind]
        lines.append(f"{kind:<22}{compared[kind]:>10}{difference:>+22.2f}  {where}")
    lines.append(f"faults: {len(faults)}")
    lines += [f"  {fault}" for fault in faults[:40]]
    verdict = "ABSTRACT FAIL" if faults else "ABSTRACT PASS"
    lines.append(verdict)
    for line in lines:
        print(line)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
