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


def select(table, columns, path):
    """The table cut to the named columns, in their order."""
    header = table[0].split(",")
    missing = [column for column in columns if column not in header]
    if missing:
        print(f"pin order: {path} has no column {', '.join(missing)}")
        sys.exit(1)
    indices = [header.index(column) for column in columns]
    return [",".join(row.split(",")[i] for i in indices) for row in table]


def write_changes(committed, built, out, committed_path, built_path):
    """Each pin with its layer and place in both tables, where either differs."""
    def by_pin(table):
        header = table[0].split(",")
        return {fields[0]: dict(zip(header, fields)) for fields in (row.split(",") for row in table[1:])}
    old = by_pin(committed)
    new = by_pin(built)
    lines = [f"# Pins whose layer or place differ between {committed_path} and {built_path}",
             "# Written by eco/same_pin_order.py --changes.",
             "pin,edge,old_layer,old_x_um,old_y_um,new_layer,new_x_um,new_y_um"]
    for pin, row in new.items():
        before = old.get(pin)
        if before is None:
            continue
        if (before["layer"], before["x_um"], before["y_um"]) != (row["layer"], row["x_um"], row["y_um"]):
            lines.append(",".join([pin, row["edge"], before["layer"], before["x_um"], before["y_um"],
                                   row["layer"], row["x_um"], row["y_um"]]))
    open(out, "w").write("\n".join(lines) + "\n")
    print(f"pin order: {len(lines) - 3} pins moved or changed layer, listed in {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed")
    parser.add_argument("--built")
    parser.add_argument("--columns", help="compare only these columns, comma-separated (default: every column)")
    parser.add_argument("--changes", help="write each pin whose layer or position differs, with both")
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
    if args.changes:
        write_changes(committed, built, args.changes, args.committed, args.built)
    if args.columns:
        committed = select(committed, args.columns.split(","), args.committed)
        built = select(built, args.columns.split(","), args.built)
    differing = [i for i in range(max(len(committed), len(built)))
                 if i >= len(committed) or i >= len(built) or committed[i] != built[i]]
    if differing:
        for i in differing[:10]:
            left = committed[i] if i < len(committed) else "(none)"
            right = built[i] if i < len(built) else "(none)"
            print(f"pin order: row {i}: committed {left}, built {right}")
        print(f"PIN ORDER DIFFERS in {len(differing)} of {len(committed) - 1} pins")
        sys.exit(1)
    compared = f" in columns {args.columns}" if args.columns else ""
    print(f"pin order: the {len(built) - 1} rows of {args.built} equal {args.committed}{compared}")


if __name__ == "__main__":
    main()
