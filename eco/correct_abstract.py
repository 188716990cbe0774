#!/usr/bin/env python3
# Timing abstract correction

import argparse
import decimal
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import compare_abstract  # noqa: E402

# Liberty timing types and tables of each compared kind
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising",
                "clock_to_output_max": "rising_edge", "clock_to_output_min": "rising_edge"}
TABLES = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
          "clock_to_output_max": ("cell_rise", "cell_fall"), "clock_to_output_min": ("cell_rise", "cell_fall")}

MARKS = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}]', re.S)
OPENING = re.compile(r'([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)\s*$')


def fail(text, status=2):
    print(f"correct_abstract: ERROR: {text}")
    sys.exit(status)


# Locate the groups of the text with their spans, so that a table can be rewritten in place.
class Span:
    def __init__(self, kind, argument, start, body, end):
        self.kind = kind
        self.argument = argument.strip().strip('"')
        self.start = start
        self.body = body
        self.end = end
        self.children = []


def group_tree(text):
    root = Span("file", "", 0, 0, len(text))
    stack = [root]
    for mark in MARKS.finditer(text):
        if mark.group(0) == "{":
            opening = OPENING.search(text, max(0, mark.start() - 200), mark.start())
            if opening is None:
                fail(f"a group opens at offset {mark.start()} without a name")
            span = Span(opening.group(1), opening.group(2), opening.start(), mark.end(), None)
            stack[-1].children.append(span)
            stack.append(span)
        elif mark.group(0) == "}":
            if len(stack) == 1:
                fail(f"a group closes at offset {mark.start()} that was never opened")
            stack.pop().end = mark.start()
    if len(stack) != 1:
        fail("the file ends inside a group")
    return root


def simple_attribute(text, span, name):
    inner = text[span.body:span.end]
    for child in span.children:
        inner = inner.replace(text[child.start:child.end + 1], "")
    found = re.search(rf'(?:^|[;\s]){name}\s*:\s*"?([^";\s]+)"?\s*;', inner)
    return found.group(1) if found else None


def pin_spans(text, root):
    libraries = [span for span in root.children if span.kind == "library"]
    cells = [span for span in libraries[0].children if span.kind == "cell"] if len(libraries) == 1 else []
    if len(cells) != 1:
        fail("the file does not hold exactly one library with one cell")
    pins = {}
    for span in cells[0].children:
        members = span.children if span.kind == "bus" else [span]
        for member in members:
            if member.kind == "pin":
                pins[member.argument] = member
    return pins


# the table of one arc and edge, found by its related pin, timing type and, for clock-to-output, its sdf_cond
def table_span(text, pin, clock, kind, edge):
    matches = []
    for timing in pin.children:
        if timing.kind != "timing":
            continue
        if simple_attribute(text, timing, "related_pin") != clock:
            continue
        if simple_attribute(text, timing, "timing_type") != TIMING_TYPES[kind]:
            continue
        early = simple_attribute(text, timing, "sdf_cond") is not None
        if kind.startswith("clock_to_output") and early != (kind == "clock_to_output_min"):
            continue
        name = TABLES[kind][0 if edge == "rise" else 1]
        matches += [table for table in timing.children if table.kind == name]
    if len(matches) != 1:
        fail(f"{pin.argument}: {len(matches)} {kind} {edge} tables from {clock}, not one")
    return matches[0]


def shifted(number, amount):
    value = decimal.Decimal(number) + amount
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "") else text


# Add the amount to every figure of the table's values, leaving every other character as it was.
def shift_values(text, table, amount):
    inner = text[table.body:table.end]
    found = re.search(r'values\s*\((.*?)\)\s*;', inner, re.S)
    if found is None:
        fail(f"a {table.kind} table at offset {table.start} has no values")
    figures = re.sub(r'[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?',
                     lambda match: shifted(match.group(0), amount), found.group(1))
    start = table.body + found.start(1)
    return start, table.body + found.end(1), figures


def round_up(value):
    return decimal.Decimal(math.ceil(round(value * 100, 6))) / 100


def main():
    parser = argparse.ArgumentParser(description="Raise a timing abstract to the flat timing where the model "
                                     "writer leaves out arcs between output pins.")
    parser.add_argument("--liberty", required=True, help="the writer's timing abstract of one corner")
    parser.add_argument("--flat", required=True, help="full flat figures of that corner")
    parser.add_argument("--flat-without", required=True, help="flat figures without arcs between output pins")
    parser.add_argument("--agreement", type=float, required=True,
                        help="largest difference in ps between the writer and the flat figures without those arcs")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest difference in ps on the safe side, as the abstract check allows")
    parser.add_argument("--out", required=True, help="corrected timing abstract")
    arguments = parser.parse_args()

    # read the three sides
    print(f"correct_abstract: {arguments.liberty} against {arguments.flat} and {arguments.flat_without}", flush=True)
    try:
        cell, pins, _ = compare_abstract.read_liberty(arguments.liberty)
        corner, derates, full = compare_abstract.read_flat(arguments.flat)
        corner_without, derates_without, without = compare_abstract.read_flat(arguments.flat_without)
    except (compare_abstract.ReadError, ValueError, KeyError, IndexError) as error:
        fail(error)
    if (corner, derates) != (corner_without, derates_without):
        fail(f"the flat tables are of {corner} and {corner_without}, or of other derates")
    print(f"correct_abstract: cell {cell} at {corner}, {len(pins)} pins")

    # Pair every arc as the abstract check does. A figure is worse when it is larger, but for the early
    # clock-to-output figure, which is worse when smaller.
    scale = {"setup": 1.0, "hold": 1.0, "clock_to_output_min": derates[0], "clock_to_output_max": derates[1]}
    faults = []
    corrections = []
    safe_side = []
    for name in sorted(set(pins) | set(full) | set(without)):
        if name not in pins or name not in full or name not in without:
            faults.append(f"{name}: not in every one of the abstract and the two flat tables")
            continue
        pin = pins[name]
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": pin["capacitance"] + full[name]["load"]}
        keys = set(pin["arcs"]) | set(full[name]["arcs"]) | set(without[name]["arcs"])
        for key in sorted(keys):
            clock, kind = key
            if key not in pin["arcs"] or key not in full[name]["arcs"] or key not in without[name]["arcs"]:
                faults.append(f"{name}: {kind} from {clock} not in every one of the three")
                continue
            for index, edge in enumerate(("rise", "fall")):
                table = pin["arcs"][key][index]
                flat, flat_without = full[name]["arcs"][key][index], without[name]["arcs"][key][index]
                if (table is None) != (flat is None) or (flat is None) != (flat_without is None):
                    faults.append(f"{name}: {kind} {edge} from {clock} not in every one of the three")
                    continue
                if table is None:
                    continue
                model = table.at(point) * scale[kind]
                sign = -1.0 if kind == "clock_to_output_min" else 1.0
                shortfall = sign * (flat - model)
                offset = sign * (model - flat_without)
                where = f"{name} {kind} {edge} from {clock}"
                if offset < -arguments.agreement or offset > arguments.tolerance:
                    faults.append(f"{where}: writer {model:.2f} ps, flat without arcs between outputs "
                                  f"{flat_without:.2f} ps, difference {sign * offset:+.2f} ps")
                    continue
                if shortfall > arguments.agreement:
                    if abs(offset) > arguments.agreement:
                        faults.append(f"{where}: flat {flat:.2f} ps, writer {model:.2f} ps, which differs from "
                                      f"the flat timing without arcs between outputs ({flat_without:.2f} ps)")
                        continue
                    corrections.append((name, clock, kind, edge, model, flat, round_up(shortfall / scale[kind])))
                elif offset > arguments.agreement:
                    safe_side.append(offset)

    # Refuse the whole file on any fault, as the difference then has another cause.
    if faults:
        for fault in faults:
            print(f"correct_abstract: FAULT {fault}")
        print(f"correct_abstract: {len(faults)} faults, nothing corrected")
        return 1
    if safe_side:
        print(f"correct_abstract: {len(safe_side)} figures lie up to {max(safe_side):.2f} ps on the safe side "
              f"of the flat timing without arcs between outputs, left as they are")

    # raise each table by the difference, rounded up to 0.01 ps
    with open(arguments.liberty, newline="") as handle:
        text = handle.read()
    spans = pin_spans(text, group_tree(text))
    edits = []
    for name, clock, kind, edge, model, flat, amount in corrections:
        table = table_span(text, spans[name], clock, kind, edge)
        signed = amount if kind != "clock_to_output_min" else -amount
        edits.append(shift_values(text, table, signed))
        new = model + float(signed) * scale[kind]
        print(f"correct_abstract: corrected {name} {kind} {edge} from {clock}: {model:.2f} ps to {new:.2f} ps "
              f"(flat {flat:.2f} ps, table {float(signed):+.2f} ps)")
    for start, end, figures in sorted(edits, reverse=True):
        text = text[:start] + figures + text[end:]

    # note the correction below the writer's first line
    first = text.index("\n") + 1
    note = (f"/* Corrected by eco/correct_abstract.py: {len(corrections)} tables moved to the flat timing "
            f"of paths through arcs between output pins. */\n")
    text = text[:first] + note + text[first:]
    with open(arguments.out, "w", newline="") as handle:
        handle.write(text)
    print(f"correct_abstract: {len(corrections)} corrections, wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
