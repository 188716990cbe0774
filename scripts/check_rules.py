# Manufacturability rule check

# It runs in OpenROAD's Python (openroad -python -exit), which reads the routed DEF and, with --abstract, the LEF
# abstract that the controller top routes against. The report holds the counts alone, so that it stays the same
# from one routing of the same outline to the next while they are zero.

import argparse
import bisect
import sys

import odb
import openroad

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
parser.add_argument("--period", type=int, default=4, help="one reserved track in this many")
parser.add_argument("--phase", type=int, default=0, help="index of the first reserved track")
parser.add_argument("--dense_pins", type=int, default=5, help="signal pins that make a master pin-dense")
parser.add_argument("--padding_sites", type=int, default=1)
parser.add_argument("--clock", nargs="+", default=["core_clk", "ring_clk"], help="clock root ports")
parser.add_argument("--gate_prefix", default="ICG")
parser.add_argument("--repeater_prefixes", nargs="+", default=["BUF", "INV", "HB"])
parser.add_argument("--stack_margin", type=float,
                    help="microns around a pin within which trunk wire counts as its via stack; by default two periods "
                         "of reserved tracks")
parser.add_argument("--abstract", help="LEF abstract of the block, whose shapes on the reserved layers count too")
parser.add_argument("--run", help="run named in the report's heading")
parser.add_argument("--report", help="file for the counts and the first offenders")
arguments = parser.parse_args()

report_lines = []


def say(text):
    print(text, flush=True)
    report_lines.append(text)


def note(text):
    print(text, flush=True)


def stop(text):
    print(f"check_rules: ERROR: {text}", flush=True)
    sys.exit(2)


# read the layout
tech = openroad.Tech()
for lef in arguments.lef:
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(arguments.def_file)
block = design.getBlock()
if block is None:
    stop(f"no design in {arguments.def_file}")
dbu = block.getDbUnitsPerMicron()
layers = {name: tech.getDB().getTech().findLayer(name) for name in arguments.layers}
for name, layer in layers.items():
    if layer is None:
        stop(f"layer {name} is not in the technology")
note(f"read {arguments.def_file}: {len(block.getInsts())} instances, {len(block.getNets())} nets, {dbu} units per micron")


# Boxes of a via placed at (x, y), as (layer name, xmin, ymin, xmax, ymax).
def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes() if box.getTechLayer() is not None]


def placed_via(item):
    via = item.getTechVia()
    if via is None:
        via = item.getVia() if isinstance(item, odb.dbShape) else item.getBlockVia()
    if via is None:
        stop("a via without a definition")
    point = item.getViaXY()
    x, y = (point.x(), point.y()) if hasattr(point, "x") else point
    return via_boxes(via, x, y)


# Shapes of a net's routing, segment by segment and via by via.
def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                yield "via", placed_via(shape)
            else:
                yield "segment", [(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]


def special_shapes(net):
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                yield "special via", placed_via(box)
            else:
                yield "special wire", [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())]


# reserved tracks of each layer, in its preferred direction
reserved = {}
for name, layer in layers.items():
    grid = block.findTrackGrid(layer)
    if grid is None:
        stop(f"layer {name} has no track grid")
    horizontal = layer.getDirection() == "HORIZONTAL"
    tracks = sorted(grid.getGridY() if horizontal else grid.getGridX())
    if not tracks:
        stop(f"layer {name} has no tracks in its preferred direction")
    picked = tracks[arguments.phase::arguments.period]
    reserved[name] = (horizontal, picked)
    say(f"{name}: {len(tracks)} tracks from {tracks[0] / dbu:.3f} um, {len(picked)} reserved")


# Spacing that a shape of this width needs to a minimum-width wire beside it.
def needed_spacing(layer, width):
    min_width = layer.getWidth()
    if layer.hasTwoWidthsSpacingRules():
        return layer.findTwSpacing(max(width, min_width), min_width, 10 * dbu)
    if layer.hasV55SpacingRules():
        return layer.findV55Spacing(max(width, min_width), 10 * dbu)
    return layer.getSpacing()


def crowds_reserved(layer_name, xmin, ymin, xmax, ymax):
    horizontal, tracks = reserved[layer_name]
    layer = layers[layer_name]
    low, high = (ymin, ymax) if horizontal else (xmin, xmax)
    width = min(xmax - xmin, ymax - ymin)
    reach = layer.getWidth() // 2 + needed_spacing(layer, width)
    index = bisect.bisect_left(tracks, low - reach)
    return index < len(tracks) and tracks[index] < high + reach and tracks[index] > low - reach


# count 1: shapes on or crowding reserved tracks
offenders = []
for net in block.getNets():
    kinds = special_shapes(net) if net.isSpecial() else wire_shapes(net)
    if net.isSpecial() and net.getWire() is not None:
        kinds = list(kinds) + list(wire_shapes(net))
    for kind, boxes in kinds:
        hits = [box for box in boxes if box[0] in reserved and crowds_reserved(*box)]
        if hits:
            offenders.append(f"{kind} of net {net.getName()} on {hits[0][0]} at "
                             f"({hits[0][1] / dbu:.3f}, {hits[0][2] / dbu:.3f}) ({hits[0][3] / dbu:.3f}, {hits[0][4] / dbu:.3f})")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            name = box.getTechLayer().getName()
            if name in reserved and crowds_reserved(name, box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                offenders.append(f"pin {bterm.getName()} on {name}")
for inst in block.getInsts():
    master = inst.getMaster()
    transform = inst.getTransform()
    geometries = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            geometries += list(mpin.getGeometry())
    for geometry in geometries:
        layer = geometry.getTechLayer()
        if layer is None or layer.getName() not in reserved:
            continue
        box = odb.Rect(geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax())
        transform.apply(box)
        if crowds_reserved(layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            offenders.append(f"shape of instance {inst.getName()} on {layer.getName()}")
reserved_count = len(offenders)
say(f"shapes on or crowding reserved tracks: {reserved_count}")
for line in offenders[:20]:
    say(f"  {line}")


# count 2: pin-dense instances without a free site on each side
def signal_pins(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


def is_filler(master):
    return master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.isFiller()


site_width = None
for row in block.getRows():
    site_width = row.getSite().getWidth()
    break
if site_width is None:
    stop("the layout has no rows")
padding = arguments.padding_sites * site_width

# Instances that take space, indexed by the rows they cover.
row_height = block.getRows()[0].getSite().getHeight()
by_row = {}
for inst in block.getInsts():
    if is_filler(inst.getMaster()) or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for row_y in range(box.yMin() - box.yMin() % row_height, box.yMax(), row_height):
        by_row.setdefault(row_y, []).append((box.xMin(), box.xMax(), box.yMin(), box.yMax(), inst.getName()))
for entries in by_row.values():
    entries.sort()
starts = {row_y: [entry[0] for entry in entries] for row_y, entries in by_row.items()}

dense_masters = {}
unpadded = []
dense_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or is_filler(master):
        continue
    if master.getName() not in dense_masters:
        dense_masters[master.getName()] = signal_pins(master) >= arguments.dense_pins
    if not dense_masters[master.getName()]:
        continue
    dense_count += 1
    box = inst.getBBox()
    left = (box.xMin() - padding, box.xMin())
    right = (box.xMax(), box.xMax() + padding)
    row_y = box.yMin() - box.yMin() % row_height
    entries = by_row.get(row_y, [])
    # Neighbors that reach into either padding site.
    index = bisect.bisect_left(starts.get(row_y, []), left[0] - 100 * site_width)
    blocked = []
    for xmin, xmax, ymin, ymax, name in entries[index:]:
        if xmin >= right[1]:
            break
        if name == inst.getName() or ymax <= box.yMin() or ymin >= box.yMax():
            continue
        if (xmin < left[1] and xmax > left[0]) or (xmin < right[1] and xmax > right[0]):
            blocked.append(name)
    if blocked:
        unpadded.append(f"{inst.getName()} ({master.getName()}) touches {', '.join(blocked)}")
note(f"pin-dense instances: {dense_count}, of masters {sorted(name for name, dense in dense_masters.items() if dense)[:6]}...")
say(f"unpadded pin-dense instances: {len(unpadded)}")
for line in unpadded[:20]:
    say(f"  {line}")


# count 3: clock trunk wire off the trunk layers outside the via stacks at pins
def is_gate(master):
    return master.getName().startswith(arguments.gate_prefix)


def is_repeater(master):
    return any(master.getName().startswith(prefix) for prefix in arguments.repeater_prefixes)


# Trace each root through repeaters; a net is trunk if a clock gate lies below it.
trunk_nets = {}


def reaches_gate(net, seen):
    if net.getName() in trunk_nets:
        return trunk_nets[net.getName()]
    if net.getName() in seen:
        return False
    seen.add(net.getName())
    found = False
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        master = iterm.getInst().getMaster()
        if is_gate(master):
            found = True
        elif is_repeater(master):
            for output in iterm.getInst().getITerms():
                if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                    found = reaches_gate(output.getNet(), seen) or found
    trunk_nets[net.getName()] = found
    return found


for port in arguments.clock:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        stop(f"clock port {port} is missing or unconnected")
    if not reaches_gate(bterm.getNet(), set()):
        note(f"note: no clock gate lies below clock port {port}, so it has no trunk")
trunk = [block.findNet(name) for name, found in trunk_nets.items() if found]
if not trunk:
    stop("no clock port reaches a clock gate, so there is no trunk to check")
# The trunk runs on the middle track of each group of three unreserved tracks, one period of reserved tracks apart.
# A via stack climbs from a pin to the nearest such track, or to the next one where a wire already holds it, so wire
# below the trunk layers within two periods of a pin belongs to its via stack.
if arguments.stack_margin is None:
    margin = 2 * max(layer.getPitch() for layer in layers.values()) * arguments.period
else:
    margin = int(round(arguments.stack_margin * dbu))
note(f"via stacks reach {margin / dbu:.3f} um around each pin of a trunk net")
off_trunk = []
trunk_length = 0.0
longest = 0.0
for net in trunk:
    if net.getWire() is None:
        off_trunk.append(f"net {net.getName()} has no routing")
        continue
    windows = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        windows.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        windows.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    for kind, boxes in wire_shapes(net):
        for name, xmin, ymin, xmax, ymax in boxes:
            if name in arguments.layers or not name.startswith("M"):
                continue
            if kind == "segment":
                trunk_length += (max(xmax - xmin, ymax - ymin)) / dbu
                longest = max(longest, max(xmax - xmin, ymax - ymin) / dbu)
            inside = any(xmin >= wx0 and ymin >= wy0 and xmax <= wx1 and ymax <= wy1 for wx0, wy0, wx1, wy1 in windows)
            if not inside:
                off_trunk.append(f"{kind} of trunk net {net.getName()} on {name} at "
                                 f"({xmin / dbu:.3f}, {ymin / dbu:.3f}) ({xmax / dbu:.3f}, {ymax / dbu:.3f})")
                break
note(f"clock trunk nets: {len(trunk)}, wire off {'/'.join(arguments.layers)}: {trunk_length:.2f} um, "
    f"longest piece {longest:.3f} um")
say(f"clock trunk shapes off {'/'.join(arguments.layers)} outside via stacks: {len(off_trunk)}")
for line in off_trunk[:20]:
    say(f"  {line}")


# count 4: shapes of the LEF abstract on or crowding reserved tracks
# The abstract's origin is the die's lower left corner, so its shapes move by that corner onto the DEF's tracks.
abstract_offenders = []
if arguments.abstract:
    tech.readLef(arguments.abstract)
    master = None
    for library in tech.getDB().getLibs():
        found = library.findMaster(block.getName())
        if found is not None:
            master = found
    if master is None:
        stop(f"{arguments.abstract} has no macro {block.getName()}")
    die = block.getDieArea()
    if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
        stop(f"the abstract measures {master.getWidth() / dbu:.3f} by {master.getHeight() / dbu:.3f} um, "
             f"the die {die.dx() / dbu:.3f} by {die.dy() / dbu:.3f} um")
    shapes = [("obstruction", box) for box in master.getObstructions()]
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            shapes += [(f"pin {mterm.getName()}", box) for box in mpin.getGeometry()]
    on_layers = 0
    for kind, box in shapes:
        layer = box.getTechLayer()
        if layer is None or layer.getName() not in reserved:
            continue
        on_layers += 1
        coordinates = (box.xMin() + die.xMin(), box.yMin() + die.yMin(), box.xMax() + die.xMin(), box.yMax() + die.yMin())
        if crowds_reserved(layer.getName(), *coordinates):
            abstract_offenders.append(f"{kind} of the abstract on {layer.getName()} at "
                                      f"({coordinates[0] / dbu:.3f}, {coordinates[1] / dbu:.3f}) "
                                      f"({coordinates[2] / dbu:.3f}, {coordinates[3] / dbu:.3f})")
    note(f"abstract {arguments.abstract}: {len(shapes)} shapes, {on_layers} on {'/'.join(arguments.layers)}")
    say(f"abstract shapes on or crowding reserved tracks: {len(abstract_offenders)}")
    for line in abstract_offenders[:20]:
        say(f"  {line}")

# verdict
counts = (reserved_count, len(unpadded), len(off_trunk), len(abstract_offenders))
verdict = f"RULES reserved_tracks={counts[0]} unpadded={counts[1]} trunk_off_layers={counts[2]}"
if arguments.abstract:
    verdict += f" abstract_reserved_tracks={counts[3]}"
say(verdict)
if arguments.report:
    heading = [f"# Manufacturability rule counts of {block.getName()}"]
    if arguments.run:
        source = "routed DEF and LEF abstract" if arguments.abstract else "routed DEF"
        heading.append(f"# Written by scripts/check_rules.py from the {source} of run {arguments.run}.")
    with open(arguments.report, "w") as report:
        report.write("\n".join(heading + report_lines + ["RULES FAIL" if any(counts) else "RULES PASS"]) + "\n")
if any(counts):
    say("RULES FAIL")
    sys.exit(1)
say("RULES PASS")
