#!/usr/bin/env python3
# Pin order against the committed one
import argparse
import sys


def rows(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"pin order: cannot read {path}: {error}")
        sys.exit(1)
    table = [line for line in lines if line and not line.startswith("#")]
    if len(table) < 2 or not table[0].startswith("pin,"):
        print(f"pin order: {path} has no table")
        sys.exit(1)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed")
    parser.add_argument("--built")
    parser.add_argument("--swap-copy", nargs=2, metavar=("FROM", "TO"), help="write a copy with two pins swapped")
    args = parser.parse_args()

    # write the bad input of the refusal check
    if args.swap_copy:
        source, target = args.swap_copy
        lines = open(source).read().splitlines()
        first = next(i for i, line in enumerate(lines) if line and not line.startswith(("#", "pin,")))
        lines[first], lines[first + 1] = lines[first + 1], lines[first]
        open(target, "w").write("\n".join(lines) + "\n")
        return

    committed = rows(args.committed)
    built = rows(args.built)
    differing = [i for i in range(max(len(committed), len(built)))
                 if i >= len(committed) or i >= len(built) or committed[i] != built[i]]
    if differing:
        for i in differing[:10]:
            left = committed[i] if i < len(committed) else "(none)"
            right = built[i] if i < len(built) else "(none)"
            print(f"pin order: row {i}: committed {left}, built {right}")
        print(f"PIN ORDER DIFFERS in {len(differing)} of {len(committed) - 1} pins")
        sys.exit(1)
    print(f"pin order: the {len(built) - 1} rows of {args.built} equal {args.committed}")


if __name__ == "__main__":
    main()
