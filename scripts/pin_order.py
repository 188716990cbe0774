#!/usr/bin/env python3
# Pin order for the controller top

import argparse
import csv
import sys

EDGES = ("west", "north", "east", "south", "area")

# map DEF orientations
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def unescape(name):
    result = []
    escaped = False
    for character in name:
        if escaped or character != "\\":
            result.append(character)
            escaped = False
        else:
            escaped = True
    return "".join(result)


def statements(text):
    tokens = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        tokens.extend(line.split())
    statement = []
    for token in tokens:
        if token.endswith(";"):
            if token != ";":
                statement.append(token[:-1])
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def read_point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    return int(tokens[index + 1]), int(tokens[index + 2]), index + 4


# split a pin into ports
def read_pin(tokens):
    name = unescape(tokens[1])
    pin = {"name": name, "direction": "", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        index += 2
        if keyword == "DIRECTION":
            pin["direction"] = tokens[index].lower()
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] != "(":
                index += 1
            points = []
            while index < len(tokens) and tokens[index] == "(":
                x, y, index = read_point(tokens, index)
                points.append((x, y))
                if keyword == "LAYER" and len(points) == 2:
                    break
            port["shapes"].append((layer, points))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            x, y, index = read_point(tokens, index)
            port["place"] = (x, y, tokens[index])
            index += 1
    return pin


# Read the design's name, the units, the die area and the pins. Reading stops at END PINS, so the nets of a large DEF
# are never read.
def read_def(path):
    design = None
    units = None
    die = None
    declared = None
    pin_lines = []
    header = ""
    section = "header"
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if section == "pins":
                    if words[:2] == ["END", "PINS"]:
                        section = "done"
                        break
                    pin_lines.append(line.split("#", 1)[0])
                elif words[:1] == ["DESIGN"] and len(words) >= 2 and not header:
                    design = words[1].rstrip(";")
                elif words[:1] == ["PINS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        raise DefError(f"cannot read the PINS line '{line.strip()}'")
                    declared = int(words[1])
                    section = "pins"
                elif words[:1] in (["UNITS"], ["DIEAREA"]) or header:
                    header += " " + " ".join(words)
                    if ";" in line:
                        tokens = header.replace(";", " ; ").split()
                        header = ""
                        if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                            units = int(tokens[3])
                        elif tokens[0] == "DIEAREA":
                            points = []
                            index = 1
                            while index < len(tokens) and tokens[index] == "(":
                                x, y, index = read_point(tokens, index)
                                points.append((x, y))
                            if len(points) < 2:
                                raise DefError("DIEAREA holds fewer than two points")
                            xs = [point[0] for point in points]
                            ys = [point[1] for point in points]
                            die = (min(xs), min(ys), max(xs), max(ys))
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    if design is None:
        raise DefError("no DESIGN line")
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS line")
    if die is None:
        raise DefError("no DIEAREA")
    if declared is None:
        raise DefError("no PINS section")
    if section != "done":
        raise DefError("the PINS section has no END PINS")
    pins = []
    for tokens in statements("\n".join(pin_lines)):
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError(f"unexpected text in PINS: {' '.join(tokens[:6])}")
        pins.append(read_pin(tokens))
    if declared == 0 or not pins:
        raise DefError("the PINS section holds no pins")
    if declared != len(pins):
        raise DefError(f"PINS declares {declared} pins but holds {len(pins)}")
    return design, units, die, pins


# place a shape
def placed_shape(shape, place):
    layer, points = shape
    x0, y0, orient = place
    if orient not in ORIENTATIONS:
        raise DefError(f"unknown orientation {orient}")
    moved = [ORIENTATIONS[orient](x, y) for x, y in points]
    xs = [x0 + x for x, _ in moved]
    ys = [y0 + y for _, y in moved]
    return layer, (min(xs), min(ys), max(xs), max(ys))


# Find the edge of a shape. One that touches no die edge, or two opposite ones, lies over the block (area).
def edge_of(box, die):
    touched = []
    if box[0] <= die[0]:
        touched.append("west")
    if box[2] >= die[2]:
        touched.append("east")
    if box[1] <= die[1]:
        touched.append("south")
    if box[3] >= die[3]:
        touched.append("north")
    if len(touched) == 1:
        return touched[0]
    if len(touched) == 2 and {"west", "east"} != set(touched) and {"south", "north"} != set(touched):
        center_x = (box[0] + box[2]) / 2
        center_y = (box[1] + box[3]) / 2
        distance = {"west": center_x - die[0], "east": die[2] - center_x,
                    "south": center_y - die[1], "north": die[3] - center_y}
        return min(touched, key=lambda edge: distance[edge])
    return "area"


# list placed shapes
def pin_rows(units, die, pins):
    rows = []
    for pin in pins:
        if not pin["ports"]:
            raise DefError(f"pin {pin['name']} has no port")
        for port in pin["ports"]:
            if port["place"] is None:
                raise DefError(f"pin {pin['name']} is not placed")
            if not port["shapes"]:
                raise DefError(f"pin {pin['name']} has no shape")
            for shape in port["shapes"]:
                layer, box = placed_shape(shape, port["place"])
                rows.append({
                    "pin": pin["name"],
                    "direction": pin["direction"] or "unknown",
                    "edge": edge_of(box, die),
                    "layer": layer,
                    "x": (box[0] + box[2]) / 2 / units,
                    "y": (box[1] + box[3]) / 2 / units,
                })
    return rows


# number rows along each edge
def order_rows(rows):
    ordered = []
    for edge in EDGES:
        on_edge = [row for row in rows if row["edge"] == edge]
        if edge in ("west", "east"):
            on_edge.sort(key=lambda row: (row["y"], row["x"], row["pin"]))
        else:
            on_edge.sort(key=lambda row: (row["x"], row["y"], row["pin"]))
        for number, row in enumerate(on_edge, start=1):
            row["order"] = number
        ordered.extend(on_edge)
    return ordered


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a block from its DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the block")
    parser.add_argument("--out", required=True, help="CSV file to write")
    parser.add_argument("--run", help="run named in the table's heading")
    arguments = parser.parse_args()

    # read the pins
    print(f"pin_order: reading {arguments.def_file}")
    try:
        design, units, die, pins = read_def(arguments.def_file)
        rows = order_rows(pin_rows(units, die, pins))
    except (DefError, ValueError, IndexError) as error:
        print(f"pin_order: FAIL {arguments.def_file}: {error}")
        return 1

    # Write the table under a heading that names its source, without the DEF's folder, so that every build of the
    # same layout writes the same file.
    with open(arguments.out, "w", newline="") as handle:
        handle.write(f"# Pin order of {design}\n")
        if arguments.run:
            handle.write(f"# Written by scripts/pin_order.py from the final DEF of run {arguments.run}.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um", "order"])
        for row in rows:
            writer.writerow([row["pin"], row["direction"], row["edge"], row["layer"],
                             f"{row['x']:.3f}", f"{row['y']:.3f}", row["order"]])

    # report the edges
    for edge in EDGES:
        count = sum(1 for row in rows if row["edge"] == edge)
        names = sorted({row["pin"] for row in rows if row["edge"] == edge})
        if count:
            print(f"pin_order: {edge}: {count} shapes of {len(names)} pins")
    print(f"pin_order: wrote {len(rows)} rows for {len(pins)} pins to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
