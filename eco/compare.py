#!/usr/bin/env python3
"""Endpoint comparison of the patched layout netlist with the patched synthesis."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cones import Netlist, Shapes, Signatures, base_register, endpoints, read_functions, read_lef_pins  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synthesis", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the patched database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patterns", type=int, default=131072)
    parser.add_argument("--ignore-prefix", default="", help="output ports that scan adds to, left out")
    arguments = parser.parse_args()

    lef_pins = read_lef_pins(arguments.lef)
    synthesis = Netlist(arguments.synthesis, lef_pins)
    layout = Netlist(arguments.layout, lef_pins)
    functions = read_functions(arguments.liberty)
    synthesis_values = Signatures(synthesis, functions, base_register, arguments.patterns)
    layout_values = Signatures(layout, functions, base_register, arguments.patterns)

    # Scan pins of the layout's flops have no twin in synthesis and are left out.
    wanted = endpoints(synthesis, base_register)
    found = endpoints(layout, base_register)
    missing = sorted(key for key in wanted if key not in found)
    differ = [key for key in sorted(wanted) if key in found
              and synthesis_values.of(wanted[key]) != layout_values.of(found[key])]
    for key in missing[:10]:
        print(f"compare.py: endpoint {key[0]}/{key[1]} is missing from the layout")
    differ = [key for key in differ if not (key[0] == "port" and key[1].startswith(arguments.ignore_prefix))] if arguments.ignore_prefix else differ
    for key in differ[:int(os.environ.get("COMPARE_LIST", "20"))]:
        print(f"compare.py: endpoint {key[0]}/{key[1]} differs")
    print(f"compare.py: {len(wanted)} endpoints, {len(missing)} missing, {len(differ)} differ "
          f"on {arguments.patterns} random patterns")
    sys.exit(1 if missing or differ else 0)


if __name__ == "__main__":
    main()
