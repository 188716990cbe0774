#!/usr/bin/env python3
# Spare cell report
import argparse
import re
import sys
from collections import defaultdict

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the spare cells")
parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
parser.add_argument("--reach", type=float, default=30.0, help="largest Manhattan distance in um to a cluster")
parser.add_argument("--step", type=float, default=0.5, help="sampling step along the rows in um")
parser.add_argument("--report", help="file for the report; standard output always gets it too")
args = parser.parse_args()

SPARE = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")
TIE_KINDS = {"tielo", "tiehi"}
lines = []
faults = []


def say(text=""):
    print(text, flush=True)
    lines.append(text)


def fail(text):
    say(f"FAIL: {text}")
    faults.append(text)


def stop(text):
    say(f"SPARE REPORT FAILED: {text}")
    sys.exit(1)


# Read the pins of every cell master and the size of every macro.
pins = {}
sizes = {}
for path in args.lef:
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = macro.group(1), macro.group(2)
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        directions = {}
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
            use = re.search(r"^\s*USE (\S+)", pin.group(2), re.M)
            if use and use.group(1).upper() in ("POWER", "GROUND"):
                continue
            direction = re.search(r"^\s*DIRECTION (\S+)", pin.group(2), re.M)
            if not direction:
                stop(f"pin {pin.group(1)} of {name} in {path} has no direction")
            directions[pin.group(1)] = direction.group(1).upper()
        pins[name] = directions
say(f"spare_report: {len(pins)} masters from {len(args.lef)} LEF files")

# Read the DEF's units, rows, blockages, components and nets.
try:
    text = open(args.def_file).read()
except OSError as error:
    stop(f"cannot read {args.def_file}: {error}")
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    stop("the DEF has no UNITS line")
dbu = float(units.group(1))


def section(name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        stop(f"the DEF has no {name} section")
    return int(match.group(1)), match.group(2)


rows = []
for row in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
    x, y, count, step = int(row.group(3)), int(row.group(4)), int(row.group(6)), int(row.group(8))
    rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
if not rows:
    stop("the DEF has no rows")
row_height = min(b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])
                 if b[1] > a[1])

blockages = []
if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
    _, body = section("BLOCKAGES")
    for item in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
        blockages.append(tuple(int(value) / dbu for value in item.groups()))

count, body = section("COMPONENTS")
components = {}
for item in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.S | re.M):
    name, master, rest = item.groups()
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    components[name] = (master, place.group(1) if place else None,
                        (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None)
if len(components) != count:
    stop(f"read {len(components)} components where the DEF declares {count}")

# macros and their halos stand outside the standard-cell area
macro_boxes = []
for name, (master, status, place) in components.items():
    if master in sizes and master.startswith("fakeram"):
        width, height = sizes[master]
        macro_boxes.append((place[0], place[1], place[0] + width, place[1] + height))

count, body = section("NETS")
net_of = {}
members = defaultdict(list)
parsed = 0
for item in re.finditer(r"^\s*- (\S+)(.*?);", body, re.S | re.M):
    net, rest = item.groups()
    connections = re.findall(r"\( (\S+) (\S+) \)", rest.split("+", 1)[0])
    for instance, pin in connections:
        if instance.startswith("spare_"):
            net_of[(instance, pin)] = net
        members[net].append((instance, pin))
    parsed += 1
if parsed != count:
    stop(f"read {parsed} nets where the DEF declares {count}")

# Group the spares into clusters.
clusters = defaultdict(list)
by_kind = defaultdict(int)
for name, (master, status, place) in components.items():
    if not name.startswith("spare_"):
        continue
    match = SPARE.match(name)
    if not match:
        fail(f"{name} does not follow spare_<cluster>_<type>_<n>")
        continue
    cluster, kind, _ = match.groups()
    if master not in pins or master not in sizes:
        stop(f"{name} has master {master}, which no LEF gives")
    if status not in ("FIXED", "FIRM"):
        fail(f"{name} is {status}, not FIXED")
    clusters[cluster].append((name, master, kind, place))
    by_kind[kind] += 1
if not clusters:
    stop("the DEF holds no spare cells")

say("")
say("Clusters")
boxes = {}
for cluster in sorted(clusters):
    cells = clusters[cluster]
    x0 = min(place[0] for _, _, _, place in cells)
    y0 = min(place[1] for _, _, _, place in cells)
    x1 = max(place[0] + sizes[master][0] for _, master, _, place in cells)
    y1 = max(place[1] + sizes[master][1] for _, master, _, place in cells)
    boxes[cluster] = (x0, y0, x1, y1)
    say(f"  {cluster}  x {x0:7.2f} to {x1:7.2f}  y {y0:7.2f} to {y1:7.2f}  {len(cells)} cells")

say("")
say("Spares by type")
logic = 0
for kind in sorted(by_kind):
    say(f"  {kind:6s} {by_kind[kind]}")
    if kind not in TIE_KINDS:
        logic += by_kind[kind]
others = sum(1 for name, (master, _, _) in components.items()
             if not name.startswith("spare_") and master in pins and not master.startswith(("fakeram", "TAPCELL", "FILLER", "DECAP")))
say(f"  {logic} spares and {sum(by_kind[kind] for kind in TIE_KINDS)} tie cells in {len(clusters)} clusters; "
    f"{100.0 * logic / others:.2f}% of the {others} other standard cells")

# Every spare input must be on a net driven by a tie cell of its cluster, and no output may be on a net.
say("")
say("Pins")
tied = 0
for cluster, cells in sorted(clusters.items()):
    tie_outputs = set()
    for name, master, kind, _ in cells:
        if kind in TIE_KINDS:
            for pin, direction in pins[master].items():
                if direction == "OUTPUT" and (name, pin) in net_of:
                    tie_outputs.add(net_of[(name, pin)])
    for name, master, kind, _ in cells:
        for pin, direction in pins[master].items():
            net = net_of.get((name, pin))
            if kind in TIE_KINDS:
                if direction == "OUTPUT" and net is None:
                    fail(f"tie cell {name} drives no net")
                continue
            if direction == "INPUT":
                if net is None:
                    fail(f"input {name}/{pin} is open")
                elif net not in tie_outputs:
                    fail(f"input {name}/{pin} is on net {net}, not on a tie cell of cluster {cluster}")
                else:
                    tied += 1
            elif direction == "OUTPUT":
                if net is not None and len(members[net]) > 1:
                    fail(f"output {name}/{pin} is connected to net {net}")
            else:
                fail(f"pin {name}/{pin} has direction {direction}")
say(f"  {tied} spare inputs tied to their cluster's tie cells")

# Sample the standard-cell area along the middle of each row, outside macros and blockages.
say("")
say("Distance from the standard-cell area to the nearest cluster")


# sample points along both edges of every row
points = []
for x0, y, x1 in rows:
    xs = numpy.arange(x0, x1 + 1e-9, args.step)
    for edge in (y, y + row_height):
        points.append(numpy.column_stack((xs, numpy.full(len(xs), edge))))
points = numpy.concatenate(points)
keep = numpy.ones(len(points), dtype=bool)
for box in blockages + macro_boxes:
    keep &= ~((points[:, 0] >= box[0]) & (points[:, 0] <= box[2]) & (points[:, 1] >= box[1]) & (points[:, 1] <= box[3]))
points = points[keep]
samples = len(points)
names = sorted(boxes)
corners = numpy.array([boxes[name] for name in names])
nearest = numpy.full(samples, numpy.inf)
nearest_index = numpy.zeros(samples, dtype=int)
for index, box in enumerate(corners):
    dx = numpy.maximum(numpy.maximum(box[0] - points[:, 0], 0.0), points[:, 0] - box[2])
    dy = numpy.maximum(numpy.maximum(box[1] - points[:, 1], 0.0), points[:, 1] - box[3])
    far = dx + dy
    closer = far < nearest
    nearest[closer] = far[closer]
    nearest_index[closer] = index
if samples == 0:
    stop("no point of the standard-cell area was sampled")
worst = int(numpy.argmax(nearest))
far = float(nearest[worst])
point = points[worst]
cluster = names[nearest_index[worst]]
say(f"  {samples} points sampled every {args.step} um along the row edges")
say(f"  largest distance {far:.2f} um, at ({point[0]:.2f}, {point[1]:.2f}) to cluster {cluster}")
if far > args.reach:
    fail(f"a point of the standard-cell area lies {far:.2f} um from the nearest cluster, over {args.reach} um")

say("")
if faults:
    say(f"SPARE REPORT FAILED: {len(faults)} faults")
else:
    say(f"SPARE REPORT PASSED: {len(clusters)} clusters, {logic} spares, largest distance {far:.2f} um")
if args.report:
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
sys.exit(1 if faults else 0)
