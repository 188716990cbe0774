#!/usr/bin/env python3
"""Floorplan and scan check of the placed design."""

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict

# DEF orientations of the database's R0, R180, MX and MY
PINS_EAST = {"FN", "S"}
PINS_WEST = {"N", "FS"}
ADDRESS_UP = {"N", "FN"}
ADDRESS_DOWN = {"S", "FS"}
BUFFER_MASTERS = re.compile(r"^(BUF|HB)")
INVERTER_MASTERS = re.compile(r"^INV")
CLOCK_THROUGH = re.compile(r"^(BUF|HB|INV|ICG)")


class Check:
    """Counts and prints the outcome of each rule."""

    def __init__(self):
        self.failures = 0

    def rule(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}: {text}", flush=True)
        if not passed:
            self.failures += 1


def read_settings(paths, names):
    """Values of flow settings, by sourcing the settings files in tclsh, later ones over earlier ones."""
    script = "".join(f"source {{{path}}}\n" for path in paths) + "".join(f'puts "{name}=[set {name}]"\n' for name in names)
    script += 'foreach vt $layout_vts { puts "lef=[kit_lef $vt]" }\nforeach lef $macro_lefs { puts "lef=$lef" }\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode:
        sys.exit(f"check_floorplan: settings could not be read: {result.stderr.strip()}")
    values = {"lef": []}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("=")
        if key == "lef":
            values["lef"].append(value)
        else:
            values[key] = value
    return values


def read_lefs(paths):
    """Size, class and pin directions of each master."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    """Die, components, pins, nets and blockages of a DEF file."""
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit("check_floorplan: the DEF has no units or die area")
    scale = float(units.group(1))
    design["die"] = tuple(float(value) / scale for value in die.groups())

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, flags=re.S | re.M)
        if not match:
            sys.exit(f"check_floorplan: the DEF has no {name} section")
        return [item for item in match.group(1).split(";") if item.strip()]

    for item in section("COMPONENTS"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", item, flags=re.S)
        if not match:
            sys.exit(f"check_floorplan: unparsed component: {item.strip()[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            sys.exit(f"check_floorplan: component {name} is not placed")
        design["components"][name] = {
            "master": master,
            "x": float(place.group(2)) / scale,
            "y": float(place.group(3)) / scale,
            "orient": place.group(4),
        }

    for item in section("PINS"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", item, flags=re.S)
        if not match:
            sys.exit(f"check_floorplan: unparsed pin: {item.strip()[:80]}")
        name, net, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        layers = re.findall(r"\+ LAYER (\S+)", rest)
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        special = "+ SPECIAL" in rest
        design["pins"][name] = {
            "net": net,
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "layers": layers,
            "direction": direction.group(1) if direction else "",
            "special": special,
        }

    for item in section("NETS"):
        match = re.match(r"\s*- (\S+)(.*)", item, flags=re.S)
        if not match:
            sys.exit(f"check_floorplan: unparsed net: {item.strip()[:80]}")
        name, rest = match.groups()
        design["nets"][name] = {
            "connections": re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0]),
            "layers": set(re.findall(r"(?:ROUTED|NEW) (\S+)", rest)),
        }
    return design


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, action="append", help="flow settings (Tcl), repeated for later ones")
    parser.add_argument("--chains", required=True, help="scan chain list")
    parser.add_argument("--floorplan", required=True, help="floorplan report of the sizing stage")
    parser.add_argument("--synchronizers", help="synchronizer instances, one a line")
    args = parser.parse_args()

    names = ["core_utilization", "utilization_limit", "core_aspect", "core_margin", "core_width", "core_height",
             "die_width", "die_height", "macro_halo", "macro_channel",
             "scan_chain_count", "scan_chain_limit", "scan_ring_chains", "signal_layers",
             "tap_master", "south_ways", "north_ways", "spare_pattern"]
    print(f"reading settings {', '.join(args.settings)}", flush=True)
    settings = read_settings(args.settings, names)
    print(f"reading {len(settings['lef'])} LEF files", flush=True)
    masters = read_lefs(settings["lef"])
    print(f"reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    check = Check()

    # frozen die and core
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width = float(settings["die_width"])
    die_height = float(settings["die_height"])
    check.rule(abs(die_x0) < 0.001 and abs(die_y0) < 0.001 and abs(die_x1 - die_width) < 0.001 and abs(die_y1 - die_height) < 0.001,
               f"die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, frozen at {die_width:.3f} x {die_height:.3f} um")
    margin = float(settings["core_margin"])
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    report = dict(line.split() for line in open(args.floorplan) if line.strip())
    frozen = (float(settings["core_width"]), float(settings["core_height"]))
    check.rule(abs(core_width - frozen[0]) < 0.001 and abs(core_height - frozen[1]) < 0.001 and
               abs(float(report["core_width_um"]) - frozen[0]) < 0.001 and abs(float(report["core_height_um"]) - frozen[1]) < 0.001,
               f"core {core_width:.3f} x {core_height:.3f} um, frozen at {frozen[0]:.3f} x {frozen[1]:.3f} um, as in the floorplan report")

    # aspect, long edges west and east
    aspect = core_height / core_width
    target_aspect = float(settings["core_aspect"])
    check.rule(abs(aspect - target_aspect) / target_aspect < 0.01 and core_height > core_width,
               f"core height over width {aspect:.3f}, target {target_aspect:.3f}, long edges west and east")

    # utilization of cells, taps and macros
    cell_area = 0.0
    macro_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            check.rule(False, f"master {component['master']} of {name} is in no LEF")
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macro_area += width * height
        elif not master["class"].startswith(("CORE SPACER", "CORE ANTENNACELL")):
            cell_area += width * height
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["core_utilization"])
    limit = float(settings["utilization_limit"])
    planned = float(report["planned_utilization"])
    check.rule(planned <= limit, f"planned utilization {100 * planned:.2f}%, limit {100 * limit:.0f}%")
    check.rule(abs(utilization - target) < 0.03,
               f"placed utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), within 3 points of {100 * target:.0f}%")

    # macros
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}

    def box(component):
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    halo = float(settings["macro_halo"])
    channel = float(settings["macro_channel"])
    die_middle_x = (die_x0 + die_x1) / 2

    # keep-outs: no standard cell within a macro's halo
    keep_outs = [(name, box(component)) for name, component in macros.items()]
    intruders = []
    for name, component in design["components"].items():
        if name in macros:
            continue
        x0, y0, x1, y1 = box(component)
        for macro, (a0, b0, a1, b1) in keep_outs:
            if x0 < a1 + halo - 1e-6 and a0 - halo + 1e-6 < x1 and y0 < b1 + halo - 1e-6 and b0 - halo + 1e-6 < y1:
                intruders.append(f"{name} at {macro}")
    check.rule(not intruders, f"no cell within {halo} um of a macro" + (f" ({len(intruders)}: {', '.join(intruders[:3])})" if intruders else ""))

    # facing pairs: west macro with pins east, east macro with pins west, a pin channel between
    def pair_ok(west_name, east_name, row):
        west, east = macros[west_name], macros[east_name]
        wx0, wy0, wx1, wy1 = box(west)
        ex0, ey0, ex1, ey1 = box(east)
        address = ADDRESS_UP if row == "south" else ADDRESS_DOWN
        flush = abs(wy0 - core[1]) < 0.01 and abs(ey0 - core[1]) < 0.01 if row == "south" else \
            abs(wy1 - core[3]) < 0.01 and abs(ey1 - core[3]) < 0.01
        facing = west["orient"] in PINS_EAST and east["orient"] in PINS_WEST
        toward_middle = west["orient"] in address and east["orient"] in address
        gap = ex0 - wx1
        check.rule(flush and facing and toward_middle and abs(gap - channel) < 0.1,
                   f"{west_name} ({west['orient']}) faces {east_name} ({east['orient']}) across {gap:.2f} um, "
                   f"flush with the {row} edge, address pins toward the middle band")
        return wx0, wx1, ex0, ex1

    metadata = {}
    staging = []
    allocator = []
    for name, component in macros.items():
        found = re.search(r"u_way(\d+)_bank(\d+)", name)
        if component["master"] == "fakeram_256x128" and found:
            metadata[(int(found.group(1)), int(found.group(2)))] = name
        elif component["master"] == "fakeram_256x128":
            staging.append(name)
        elif component["master"] == "fakeram7_256x32":
            allocator.append(name)
    check.rule(len(metadata) == 8 and len(staging) == 2 and len(allocator) == 2,
               f"{len(metadata)} metadata, {len(staging)} staging and {len(allocator)} allocator macros")
    north_end = core[0]
    for row, ways in (("south", settings["south_ways"].split()), ("north", settings["north_ways"].split())):
        for way in ways:
            pair = (metadata.get((int(way), 0)), metadata.get((int(way), 1)))
            if None in pair:
                check.rule(False, f"way {way} has both banks")
                continue
            wx0, wx1, ex0, ex1 = pair_ok(pair[0], pair[1], row)
            check.rule(ex1 <= die_middle_x, f"way {way} lies in the west half ({ex1:.1f} <= {die_middle_x:.1f} um)")
            if row == "north":
                north_end = max(north_end, ex1)
    if len(staging) == 2:
        staging.sort(key=lambda name: macros[name]["x"])
        wx0, wx1, ex0, ex1 = pair_ok(staging[0], staging[1], "south")
        check.rule(core[2] - ex1 < 0.1, f"staging pair in the south-east corner ({core[2] - ex1:.3f} um from the east edge)")
    if len(allocator) == 2:
        allocator.sort(key=lambda name: macros[name]["x"])
        wx0, wx1, ex0, ex1 = pair_ok(allocator[0], allocator[1], "north")
        check.rule(wx0 > north_end and ex1 < core[2], f"allocator pair on the north edge east of the front end ({wx0:.1f} > {north_end:.1f} um)")

    # pin sides by prefix
    north_names = re.compile(r"^(ring_|scan_|test_mode$)")
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = "west" if pin["x"] <= die_x0 + 0.5 else "east" if pin["x"] >= die_x1 - 0.5 else \
            "north" if pin["y"] >= die_y1 - 0.5 else "south" if pin["y"] <= die_y0 + 0.5 else "inside"
        expected = "west" if name.startswith("west_") or name in ("core_clk", "core_rst_n") else \
            "east" if name.startswith("east_") else "north" if north_names.match(name) else "none"
        if side != expected:
            wrong.append(f"{name} on {side}, not {expected}")
    check.rule(not wrong, "every pin on the edge of its prefix" + (f" ({len(wrong)}: {', '.join(wrong[:3])})" if wrong else ""))
    middle = (die_y0 + die_y1) / 2
    clock_pin = design["pins"].get("core_clk", {})
    check.rule(clock_pin.get("y") is not None and abs(clock_pin["y"] - middle) < 1.0,
               f"core_clk at the middle of the west edge ({clock_pin.get('y')} against {middle:.2f} um)")
    uneven = []
    for bus in ("wdata", "rdata"):
        for index in range(256):
            west = design["pins"].get(f"west_{bus}[{index}]")
            east = design["pins"].get(f"east_{bus}[{index}]")
            if not west or not east or west["y"] is None or east["y"] is None or abs(west["y"] - east["y"]) > 0.001:
                uneven.append(f"{bus}[{index}]")
    check.rule(not uneven, "west and east data bus bits face each other at the same heights" +
               (f" ({len(uneven)} do not, first {uneven[0]})" if uneven else ""))

    # routing layers: signals up to M7, M8 and M9 for supplies
    top_signal = settings["signal_layers"].split("-")[-1]
    check.rule(top_signal == "M7", f"signal layers {settings['signal_layers']} end at M7")
    high_pins = [name for name, pin in design["pins"].items() if not pin["special"] and set(pin["layers"]) & {"M8", "M9", "Pad"}]
    check.rule(not high_pins, "no signal pin above M7" + (f" ({', '.join(high_pins[:3])})" if high_pins else ""))
    high_nets = [name for name, net in design["nets"].items() if net["layers"] & {"M8", "M9", "Pad"}]
    check.rule(not high_nets, "no signal wire above M7" + (f" ({', '.join(high_nets[:3])})" if high_nets else ""))
    supply_pins = [pin for pin in design["pins"].values() if pin["special"]]
    check.rule(supply_pins and all(set(pin["layers"]) == {"M9"} for pin in supply_pins), "supply pins on M9 alone")

    # scan chains from the list, checked against the nets of the DEF
    loads = defaultdict(list)
    drivers = {}
    for net_name, net in design["nets"].items():
        for owner, pin in net["connections"]:
            if owner == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction") == "INPUT":
                    drivers[net_name] = ("PIN", pin)
                else:
                    loads[net_name].append(("PIN", pin))
                continue
            component = design["components"].get(owner)
            direction = masters.get(component["master"], {}).get("pins", {}).get(pin, {}).get("direction", "") if component else ""
            if direction == "OUTPUT":
                drivers[net_name] = (owner, pin)
            else:
                loads[net_name].append((owner, pin))
    net_of = {}
    for net_name, net in design["nets"].items():
        for owner, pin in net["connections"]:
            net_of[(owner, pin)] = net_name
    by_name = {unescape(name): name for name in design["components"]}

    def reaches(net_name, target, inverted=False, depth=0):
        """Whether a net reaches a pin through buffers; None if only through inverters."""
        for owner, pin in loads.get(net_name, []):
            if (owner, pin) == target:
                return not inverted
            component = design["components"].get(owner)
            if component and depth < 40 and (BUFFER_MASTERS.match(component["master"]) or INVERTER_MASTERS.match(component["master"])):
                output = [net_of.get((owner, name)) for name, info in masters[component["master"]]["pins"].items()
                          if info["direction"] == "OUTPUT"]
                flip = bool(INVERTER_MASTERS.match(component["master"]))
                for out in output:
                    if out and reaches(out, target, inverted ^ flip, depth + 1):
                        return True
        return False

    def clock_of(owner):
        net_name = net_of.get((owner, "CLK"))
        for _ in range(60):
            if net_name is None or net_name not in drivers:
                return None
            source, pin = drivers[net_name]
            if source == "PIN":
                return pin
            component = design["components"][source]
            if not CLOCK_THROUGH.match(component["master"]):
                return None
            inputs = [name for name, info in masters[component["master"]]["pins"].items()
                      if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
            follow = "CLK" if "CLK" in inputs else inputs[0]
            net_name = net_of.get((source, follow))
        return None

    synchronizers = [line.strip() + "." for line in open(args.synchronizers) if line.strip()] if args.synchronizers else []
    chains = []
    current = None
    for line in open(args.chains):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            current = {"number": int(words[1]), "clock": words[2], "in": words[3], "out": words[4],
                       "count": int(words[5]), "flops": []}
            chains.append(current)
        elif current is not None:
            current["flops"].append(words[0])
        else:
            sys.exit(f"check_floorplan: unparsed chain line: {line.strip()}")
    count = int(settings["scan_chain_count"])
    limit = int(settings["scan_chain_limit"])
    check.rule(len(chains) == count and sorted(chain["number"] for chain in chains) == list(range(count)), f"{len(chains)} scan chains, {count} asked")
    # spare flops have tied clocks and join no chain
    spare_flops = {name for name, component in design["components"].items()
                   if component["master"].startswith("SDFH") and fnmatch.fnmatchcase(unescape(name), settings["spare_pattern"])}
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDFH") and name not in spare_flops}
    listed = set()
    bad_chains = 0
    for chain in chains:
        problems = []
        if len(chain["flops"]) != chain["count"]:
            problems.append("count differs from its flops")
        if len(chain["flops"]) > limit:
            problems.append(f"{len(chain['flops'])} flops, over {limit}")
        flops = [by_name.get(flop) for flop in chain["flops"]]
        if None in flops:
            problems.append("names a flop that the DEF lacks")
            flops = [flop for flop in flops if flop]
        listed.update(flops)
        clocks = {clock_of(flop) for flop in flops}
        if clocks != {chain["clock"]}:
            problems.append(f"clocked by {sorted(str(clock) for clock in clocks)}, listed as {chain['clock']}")
        start = design["pins"].get(chain["in"], {}).get("net")
        if not flops or not start or not reaches(start, (flops[0], "SI")):
            problems.append(f"{chain['in']} does not reach the first SI")
        broken = sum(1 for before, after in zip(flops, flops[1:])
                     if not reaches(net_of.get((before, "QN"), ""), (after, "SI")))
        if broken:
            problems.append(f"{broken} links from QN to the next SI are missing")
        if flops and not reaches(net_of.get((flops[-1], "QN"), ""), ("PIN", chain["out"])):
            problems.append(f"the last QN does not reach {chain['out']}")
        if flops and any(unescape(flops[-1]).startswith(prefix) for prefix in synchronizers):
            problems.append("ends on a synchronizer flop")
        if problems:
            bad_chains += 1
            check.rule(False, f"chain {chain['number']}: {'; '.join(problems)}")
    if not bad_chains:
        check.rule(True, f"every chain holds at most {limit} flops of one clock, linked from its input to its output through buffers")
    check.rule(listed == scan_flops, f"every one of {len(scan_flops)} scan flops lies on exactly one chain" +
               (f" ({len(scan_flops - listed)} missing)" if listed != scan_flops else ""))
    check.rule(not listed & spare_flops, f"none of {len(spare_flops)} spare flops lies on a chain" +
               (f" ({len(listed & spare_flops)} do)" if listed & spare_flops else ""))
    lengths = [len(chain["flops"]) for chain in chains]
    if lengths:
        print(f"chains hold {min(lengths)} to {max(lengths)} flops, limit {limit}", flush=True)

    if check.failures:
        print(f"FLOORPLAN CHECK FAILED: {check.failures} rules", flush=True)
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED", flush=True)


if __name__ == "__main__":
    main()
