#!/usr/bin/env python3
# Comparison of two constraint files as written back

import argparse
import difflib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="the committed mode's constraints as written back")
parser.add_argument("--candidate", required=True, help="the hand-off's constraints as written back")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# The port budgets name the register nearest to the mean clock arrival, which depends on the parasitics of the
# session that read them, so the pin's name is left out of the comparison and only its presence compared.
REFERENCE_PIN = re.compile(r"-reference_pin (\[get_pins \{[^}]*\}\]|\[[^\]]*\]|\S+)")


def statements(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"same_sdc: ERROR: cannot read {path}: {error}")
        sys.exit(2)
    lines = []
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        lines.append(REFERENCE_PIN.sub("-reference_pin PIN", " ".join(line.split())))
    if not lines:
        print(f"same_sdc: ERROR: {path} holds no constraints")
        sys.exit(2)
    return lines


reference = statements(arguments.reference)
candidate = statements(arguments.candidate)
print(f"same_sdc: {len(reference)} statements in {arguments.reference}, {len(candidate)} in {arguments.candidate}")
differences = [line for line in difflib.unified_diff(reference, candidate, "committed", "hand-off", n=0, lineterm="")]
with open(arguments.report, "w") as report:
    report.write(f"committed {arguments.reference}: {len(reference)} statements\n")
    report.write(f"hand-off {arguments.candidate}: {len(candidate)} statements\n")
    if differences:
        report.write("\n".join(differences) + "\n")
        report.write("DIFFERENT\n")
    else:
        report.write("SAME\n")
if differences:
    for line in differences[:12]:
        print(f"same_sdc: {line}")
    print("same_sdc: FAIL: the hand-off's constraints differ from the committed mode")
    sys.exit(1)
print("same_sdc: the hand-off's constraints equal the committed mode")
