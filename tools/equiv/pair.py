# Register-by-register comparison of two netlists by eqcheck

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--command", required=True, help="eqcheck's command line, which takes the job file")
parser.add_argument("--golden", required=True)
parser.add_argument("--candidate", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--work", required=True, help="eqcheck's working folder")
parser.add_argument("--points", required=True, help="list of the points that differ, written on a difference")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--constant", action="append", default=[], help="NAME=0 or NAME=1")
parser.add_argument("--ignore-cell", action="append", default=[])
parser.add_argument("--budget", type=int, default=600)
parser.add_argument("--threads", type=int, required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"pair.py: {message}")
    sys.exit(2)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# The tool refuses paths through a symbolic link and inputs in its working folder.
work = os.path.realpath(arguments.work)
inputs = os.path.join(work, "in")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(inputs)


# copy a netlist, its removed output ports turned into inner wires
def copy(path, name):
    text = open(path).read()
    header = re.search(r"^module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        fail(f"module {arguments.top} not found in {path}")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in arguments.remove_port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in arguments.remove_port:
        text, count = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                              r"\1wire\2 " + port + ";", text, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port} in {path}")
    with open(os.path.join(inputs, name), "w") as target:
        target.write(text)
    return ports


ports = copy(arguments.golden, "golden.v")
copy(arguments.candidate, "candidate.v")

constants = {}
for item in arguments.constant:
    name, _, value = item.partition("=")
    if value not in ("0", "1"):
        fail(f"constant {item} is not NAME=0 or NAME=1")
    constants[name] = value

# Registers are paired one to one by name, from the first frame, and every differing point is reported.
lines = [
    "input_paths: ['in/golden.v', 'in/candidate.v']",
    f"verilog_design1_top: '{arguments.top}'",
    f"verilog_design2_top: '{arguments.top}'",
    f"liberty_files: {quoted(os.path.realpath(lib) for lib in arguments.lib)}",
    "registers: paired",
    "mode: strict",
    f"clock: {quoted(arguments.clock)}",
    "max_reported_differences: 1000000",
    f"budget_wall_s: {arguments.budget}",
    f"threads: {arguments.threads}",
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
]
if len(arguments.clock) > 1:
    lines.append("control_rule: off")
if constants:
    lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
if arguments.ignore_cell:
    lines.append(f"ignored_cells: {quoted(arguments.ignore_cell)}")
with open(os.path.join(work, "job.yaml"), "w") as target:
    target.write("\n".join(lines) + "\n")

with open(os.path.join(work, "eqcheck.out"), "w") as output:
    status = subprocess.run(arguments.command.split() + ["job.yaml"], cwd=work, stdout=output,
                            stderr=subprocess.STDOUT).returncode
verdict = [line.split("[eqcheck] ", 1)[-1].strip() for line in open(os.path.join(work, "eqcheck.out"))
           if "Verdict:" in line]
print(f"pair.py: {verdict[-1] if verdict else 'no verdict'}")
if status == 0:
    sys.exit(0)
if status != 1:
    fail(f"eqcheck ended with {status}, which is neither a proof nor a difference")

# The points that differ, as kinds of endpoint: a register's data, a clock gate's enable, a port or a block's pin.
report = json.load(open(os.path.join(work, "report.json")))
differences = report["comparison"]["differences"]
if report["comparison"].get("differences_truncated") and len(differences) < report["comparison"]["differences_found"]:
    fail("the list of differences is cut short")
port_bits = set()
for port in ports:
    port_bits.add(port)
with open(arguments.points, "w") as target:
    for difference in differences:
        point = difference["candidate"]
        if point.endswith(":data"):
            target.write(f"register {point[:-5]}\n")
        elif point.endswith(":input"):
            target.write(f"gate {point[:-6]}\n")
        elif re.sub(r"\[\d+\]$", "", point) in port_bits:
            target.write(f"port {point}\n")
        elif "." in point:
            instance, _, pin = point.rpartition(".")
            target.write(f"pin {instance} {pin}\n")
        else:
            fail(f"point {point} is not understood")
print(f"pair.py: {len(differences)} points differ, listed in {arguments.points}")
sys.exit(1)
