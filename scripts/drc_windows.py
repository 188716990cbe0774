#!/usr/bin/env python3
# DRC windows reached by sign-off draws
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as kdb

WINDOW_UM = 10.0


def die_size(def_path):
    text = open(def_path).read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        print(f"drc_windows: no UNITS or DIEAREA in {def_path}")
        sys.exit(1)
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    return x0, y0, x1, y1


def windows_of(folder, die, columns, rows):
    x0, y0, x1, y1 = die
    pitch_x = (x1 - x0) / columns
    pitch_y = (y1 - y0) / rows
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not clips:
        print(f"drc_windows: {folder} holds no window layouts")
        sys.exit(1)
    found = set()
    for clip in clips:
        layout = kdb.Layout()
        layout.read(clip)
        top = layout.top_cell()
        if top is None:
            print(f"drc_windows: {clip} has no top cell")
            sys.exit(1)
        # Shapes that cross the window are kept whole, so some layers reach far beyond it (stripes, a macro's
        # obstruction), and a cell at the window's edge can leave a sliver on others. The window is taken as the
        # largest extent of a layer that stays within 1.5 windows.
        best = None
        for layer in layout.layer_indexes():
            extent = kdb.Region(top.begin_shapes_rec(layer)).bbox()
            if extent.empty():
                continue
            extent = extent.to_dtype(layout.dbu)
            if extent.width() > 1.5 * WINDOW_UM or extent.height() > 1.5 * WINDOW_UM:
                continue
            if best is None or extent.area() > best.area():
                best = extent
        if best is None:
            print(f"drc_windows: {clip} has no layer within a window")
            sys.exit(1)
        center_x = best.center().x
        center_y = best.center().y
        column = math.floor((center_x - x0) / pitch_x)
        row = math.floor((center_y - y0) / pitch_y)
        if (column, row) in found:
            print(f"drc_windows: {clip} falls on window {column},{row} twice")
            sys.exit(1)
        found.add((column, row))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF whose die the windows tile")
    parser.add_argument("folders", nargs="+", help="sign-off output folders of drc draws")
    args = parser.parse_args()

    die = die_size(args.def_path)
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
    rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
    total = columns * rows
    reached = set()
    for folder in args.folders:
        found = windows_of(folder, die, columns, rows)
        outside = [w for w in found if not (0 <= w[0] < columns and 0 <= w[1] < rows)]
        if outside:
            print(f"drc_windows: {folder} has windows outside the die grid: {sorted(outside)[:5]}")
            sys.exit(1)
        new = found - reached
        reached |= found
        print(f"{folder}: {len(found)} windows, {len(new)} new, {len(reached)} of {total} so far")
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - reached)
    print(f"DRC_WINDOWS reached {len(reached)} of {total} ({columns} x {rows} windows, the die split evenly into at most {WINDOW_UM:g} um)")
    if missing:
        print("not reached: " + " ".join(f"{c},{r}" for c, r in missing))


if __name__ == "__main__":
    main()
