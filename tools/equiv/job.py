# Equivalence job of a netlist against the RTL

import argparse
import json
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design description with the top and its clocks")
parser.add_argument("--reference", required=True, help="reference written by gatesyn ref, with .boxes and .findings")
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True, help="stages folder of the same synthesis run")
parser.add_argument("--sources", action="append", default=[],
                    help="content stamps of the runs that read the RTL, which must agree on every source")
parser.add_argument("--work", required=True, help="eqcheck's working folder")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--constant", action="append", default=[], help="NAME=0 or NAME=1")
parser.add_argument("--ignore-cell", action="append", default=[])
parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
parser.add_argument("--threads", type=int, required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"job.py: {message}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# check the inputs
for path in [arguments.design, arguments.reference, arguments.reference + ".boxes",
             arguments.reference + ".findings", arguments.netlist] + arguments.lib:
    if not os.path.isfile(path):
        fail(f"input {path} is missing")
if not os.path.isfile(os.path.join(arguments.stages, "hints.lec")):
    fail(f"{arguments.stages} holds no hints.lec")

# Both designs come from the same sources, also while the RTL is being edited.
stamps = []
for path in arguments.sources:
    if not os.path.isfile(path):
        fail(f"stamp {path} is missing")
    hashes = {}
    for line in open(path):
        digest, _, source = line.strip().partition("  ")
        hashes[source] = digest
    stamps.append((path, hashes))
for path, hashes in stamps[1:]:
    for source, digest in hashes.items():
        if source not in stamps[0][1]:
            fail(f"{source} of {path} is missing from {stamps[0][0]}")
        if stamps[0][1][source] != digest:
            fail(f"{source} differs between {stamps[0][0]} and {path}: the RTL changed between the two runs")
if stamps:
    print(f"job.py: {len(stamps)} runs read the same {len(stamps[-1][1])} sources")

# The tool refuses paths through a symbolic link, so every path it sees is resolved.
work = os.path.realpath(arguments.work)
inputs = os.path.join(work, "in")
os.makedirs(inputs, exist_ok=True)

# clear the last run's results
for name in ["job.yaml", "eqcheck.out", "eqcheck.log", "report.json"]:
    if os.path.exists(os.path.join(work, name)):
        os.remove(os.path.join(work, name))

design = json.load(open(arguments.design))
top = design["top"]
clocks = [clock["port"] for clock in design["clocks"]]
if not clocks:
    fail(f"{arguments.design} names no clock")

# copy the reference
reference = os.path.join(inputs, "reference.v")
boxes = reference + ".boxes"
shutil.copyfile(arguments.reference, reference)
shutil.copyfile(arguments.reference + ".boxes", boxes)

# copy the netlist, its removed output ports turned into inner wires
text = open(arguments.netlist).read()
header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
if header is None:
    fail(f"module {top} not found in {arguments.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
for name in arguments.remove_port:
    if name not in ports:
        fail(f"port {name} not found in module {top} of {arguments.netlist}")
kept = [port for port in ports if port not in arguments.remove_port]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
for name in arguments.remove_port:
    text, count = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(name) + r"\s*;",
                          r"\1wire\2 " + name + ";", text, count=1, flags=re.M)
    if count != 1:
        fail(f"no output declaration of {name} in {arguments.netlist}")
netlist = os.path.join(inputs, "netlist.v")
with open(netlist, "w") as target:
    target.write(text)
print(f"job.py: {len(ports)} ports in the netlist, {len(arguments.remove_port)} taken off: "
      f"{' '.join(arguments.remove_port) or 'none'}")

# copy the stages
stages = os.path.join(inputs, "stages")
shutil.rmtree(stages, ignore_errors=True)
shutil.copytree(arguments.stages, stages)

# An unknown value of the RTL may take any value only where the reference's findings show one.
unknown_kinds = {"x", "undriven", "full_case", "parallel_case"}
unknowns = []
for line in open(arguments.reference + ".findings"):
    words = line.split(maxsplit=1)
    if words and words[0] == "stop":
        fail(f"the reference was not written: {line.strip()}")
    if words and words[0] in unknown_kinds:
        unknowns.append(line.strip())
golden_x = "dont_care" if unknowns else "free"
for line in unknowns:
    print(f"job.py: the RTL leaves a value open: {line}")
print(f"job.py: golden_x {golden_x}")

# constants held on inputs
constants = {}
for item in arguments.constant:
    name, _, value = item.partition("=")
    if value not in ("0", "1"):
        fail(f"constant {item} is not NAME=0 or NAME=1")
    constants[name] = value

# Every path in the job is relative to the working folder.
lines = [
    "input_paths:",
    "  - ['in/reference.v', 'in/reference.v.boxes']",
    "  - ['in/netlist.v', 'in/reference.v.boxes']",
    f"verilog_design1_top: '{top}'",
    f"verilog_design2_top: '{top}'",
    f"liberty_files: {quoted(os.path.realpath(lib) for lib in arguments.lib)}",
    "mode: replace",
    f"golden_x: {golden_x}",
    "coarse_cells: true",
    f"clock: {quoted(clocks)}",
]

# Two asynchronous clocks need the control rule off, and their crossings are left to the clock-domain check.
if len(clocks) > 1:
    lines.append("control_rule: off")
if constants:
    lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
if arguments.ignore_cell:
    lines.append(f"ignored_cells: {quoted(arguments.ignore_cell)}")
lines += [
    "hints: ['in/stages']",
    f"budget_wall_s: {arguments.budget}",
    f"threads: {arguments.threads}",
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
]
job = os.path.join(work, "job.yaml")
with open(job, "w") as target:
    target.write("\n".join(lines) + "\n")
print(f"job.py: wrote {job}")
