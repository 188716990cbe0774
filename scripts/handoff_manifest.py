#!/usr/bin/env python3
# Hand-off manifest

import argparse
import fnmatch
import hashlib
import os
import sys

# What each file of the hand-off is, by name.
CONTENTS = [
    ("cressida_rce.odb", "routed database of the layout tool, fillers included"),
    ("cressida_rce.gds", "layout, merged from the final DEF and the kit's cell layouts"),
    ("cressida_rce.def", "routed layout with every pin, for tools that do not read the database"),
    ("cressida_rce.lef", "abstract for the controller top: outline, pins, and every shape as drawn as obstructions"),
    ("cressida_rce.v", "netlist with the scan chains stitched, without fillers and taps"),
    ("cressida_rce_func.sdc", "functional constraints as the layout read them after the clock tree, scan_en and test_mode at 0"),
    ("func_sdc.rpt", "functional constraints of the hand-off against the committed functional mode, as the timer reads them"),
    ("cressida_rce_shift.sdc", "scan shift constraints as the layout read them after the clock tree"),
    ("cressida_rce_SS.lib", "timing abstract at SS, 0.63 V, 100 C, functional mode"),
    ("cressida_rce_TT.lib", "timing abstract at TT, functional mode"),
    ("cressida_rce_FF.lib", "timing abstract at FF, functional mode"),
    ("cressida_rce_*.spef", "parasitics of the routed wires at that corner"),
    ("abstract_*.rpt", "timing abstract of that corner against the block's flat timing, worst difference by arc"),
    ("scan_chains.txt", "each scan chain with its clock, ports, length and flops in shift order"),
    ("pin_order.csv", "pin order for the controller top, by edge"),
    ("rules.rpt", "rule checker's counts on the routed DEF and the abstract"),
]


def content(name):
    for pattern, text in CONTENTS:
        if fnmatch.fnmatch(name, pattern):
            return text
    return None


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off folder.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", required=True, help="run named in the manifest's heading")
    parser.add_argument("--file", action="append", required=True, help="SOURCE:NAME of each file in the folder")
    arguments = parser.parse_args()

    # Each file must stand in the folder, equal to its source, and have a description.
    faults = []
    rows = []
    listed = set()
    for item in arguments.file:
        source, _, name = item.rpartition(":")
        listed.add(name)
        path = os.path.join(arguments.folder, name)
        print(f"handoff_manifest: {name}", file=sys.stderr, flush=True)
        if content(name) is None:
            faults.append(f"{name} has no description")
            continue
        if not os.path.isfile(path) or not os.path.isfile(source):
            faults.append(f"{name} or its source {source} is missing")
            continue
        checksum = digest(path)
        if checksum != digest(source):
            faults.append(f"{name} differs from its source {source}")
            continue
        rows.append((name, os.path.getsize(path), checksum, content(name), source))

    # Nothing else may stand in the folder.
    for name in sorted(os.listdir(arguments.folder)):
        if name not in listed and not name.startswith("manifest.txt"):
            faults.append(f"{name} is in the folder but not in the hand-off")
    if faults:
        for fault in faults:
            print(f"handoff_manifest: FAIL {fault}", file=sys.stderr)
        return 1

    # table of the files
    print("Cressida-RCE hand-off")
    print(f"Run {arguments.run}. Each file is a copy of its source in the build folder.")
    print()
    width = max(len(row[0]) for row in rows)
    for name, size, checksum, text, source in sorted(rows):
        print(f"{name:<{width}}  {size:>11}  {checksum}")
        print(f"{'':<{width}}  {text} (from {source})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
