#!/usr/bin/env python3
"""Same cells in the same places in two DEF files."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)((?: \+ [A-Z]+(?: \S+)*?)*?) \+ (PLACED|FIXED|FIRM|COVER|UNPLACED)"
                       r"(?: \( (-?\d+) (-?\d+) \) (\S+))? ;")


def read_components(path):
    """Every component of a DEF with its master, placement status, place and orientation."""
    components = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return components
            if not inside or not line.strip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                print(f"same_cells: FAILED: line not understood in {path}: {line.strip()}")
                sys.exit(1)
            name, master, _, status, x, y, orientation = match.groups()
            components[name] = (master, status, x, y, orientation)
    print(f"same_cells: FAILED: {path} has no complete COMPONENTS section")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    arguments = parser.parse_args()
    start = read_components(arguments.start)
    final = read_components(arguments.final)
    print(f"same_cells: {len(start)} cells in {arguments.start}, {len(final)} in {arguments.final}")

    # compare cell by cell
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    for name in added[:5]:
        print(f"same_cells: added {name} {final[name]}")
    for name in removed[:5]:
        print(f"same_cells: removed {name} {start[name]}")
    for name in changed[:5]:
        print(f"same_cells: changed {name} from {start[name]} to {final[name]}")
    if added or removed or changed:
        print(f"same_cells: FAILED: {len(added)} added, {len(removed)} removed, {len(changed)} changed")
        sys.exit(1)
    print(f"same_cells: every one of the {len(start)} cells, fill included, keeps its master, status, place and orientation")


if __name__ == "__main__":
    main()
