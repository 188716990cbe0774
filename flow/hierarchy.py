#!/usr/bin/env python3
"""Instance paths of given modules in a hierarchical Verilog netlist."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: hierarchy.py NETLIST TOP MODULE...")
    netlist, top, wanted = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(netlist).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    # instances of each module
    children = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;](.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        found = []
        for statement in body.split(";"):
            head = re.match(r"\s*([A-Za-z_][\w$]*)\s*(?:#\s*\(.*\))?\s*(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, flags=re.S)
            if head and head.group(1) not in ("input", "output", "inout", "wire", "reg", "logic", "assign", "module"):
                found.append((head.group(1), head.group(2).lstrip("\\")))
        children[name] = found
    if top not in children:
        sys.exit(f"hierarchy.py: module {top} not found in {netlist}")

    # Walk down from the top; a module renamed for its parameters keeps the name as a prefix.
    paths = []
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        for child, instance in children.get(module, []):
            path = prefix + instance
            base = next((name for name in wanted if child == name or child.startswith(name + "_") or child.startswith(name + "$")), None)
            if base:
                paths.append(path)
            elif child in children:
                stack.append((child, path + "."))
    for path in sorted(paths):
        print(path)
    print(f"hierarchy.py: {len(paths)} instances of {', '.join(sorted(wanted))}", file=sys.stderr)


if __name__ == "__main__":
    main()
