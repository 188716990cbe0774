# Lookup rate against the read beats of a burst
#
# Reads the logs of bench runs made with tests/probes/lookup_bursts.patch and judges the statement of the
# specification, section Throughput and latency: over 64 hits to blocks of 1 to 24 units whose 48 reads total at
# most --bound beats, with the fabric of section Known limits, at least --goal requests are accepted per cycle. It
# prints, for each fabric latency, the bursts at or below the bound and above it, the lowest rate of each, the
# smallest burst above the bound that fell below the goal, and the workload run's own burst. It fails when a burst
# at or below the bound falls below the goal, and when a log is missing, has no BENCH PASS, or holds fewer bursts
# than asked or a line that it cannot read.

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--logs", required=True, help="folder of the bench logs")
parser.add_argument("--runs", type=int, required=True, help="number of logs expected")
parser.add_argument("--bursts", type=int, required=True, help="bursts drawn in each run after the workload's own")
parser.add_argument("--bound", type=int, default=320, help="largest read beats of a burst that must keep the goal")
parser.add_argument("--goal", type=float, default=0.95, help="least requests per cycle")
arguments = parser.parse_args()

BURST = re.compile(r"^PROBE burst (workload|\d+) beats (\d+) rate ([\d.]+) latency (\d+) to (\d+)$")

errors = []
logs = sorted(pathlib.Path(arguments.logs).glob("*.log"))
if len(logs) != arguments.runs:
    errors.append(f"{len(logs)} logs in {arguments.logs}, {arguments.runs} expected")
groups = {}
own = []
for log in logs:
    lines = log.read_text(errors="replace").splitlines()
    if "BENCH PASS" not in [line.strip() for line in lines]:
        errors.append(f"{log.name}: no BENCH PASS")
    drawn = 0
    for line in lines:
        if not line.startswith("PROBE"):
            continue
        match = BURST.match(line.strip())
        if not match:
            errors.append(f"{log.name}: cannot read '{line.strip()}'")
            continue
        name, beats, rate, low, high = match.groups()
        if name == "workload":
            own.append((log.name, int(beats), float(rate)))
            continue
        drawn += 1
        groups.setdefault((int(low), int(high)), []).append((int(beats), float(rate), log.name))
    if drawn != arguments.bursts:
        errors.append(f"{log.name}: {drawn} bursts, {arguments.bursts} expected")

failures = []
print(f"{'read latency':<14} {'bursts':>6} {'<= bound':>8} {'lowest':>7} {'> bound':>8} {'lowest':>7} "
      f"{'below goal':>10} {'least beats below goal':>22}")
for (low, high), bursts in sorted(groups.items()):
    within = [entry for entry in bursts if entry[0] <= arguments.bound]
    above = [entry for entry in bursts if entry[0] > arguments.bound]
    below = sorted(entry for entry in bursts if entry[1] < arguments.goal)
    failures += [entry for entry in within if entry[1] < arguments.goal]
    lowest = lambda entries: f"{min(entry[1] for entry in entries):.3f}" if entries else "-"
    print(f"{f'{low} to {high}':<14} {len(bursts):>6} {len(within):>8} {lowest(within):>7} {len(above):>8} "
          f"{lowest(above):>7} {len(below):>10} {below[0][0] if below else '-':>22}")
# The workload run's own burst comes before the probe's fabric is set, so it is the same in each latency's run.
for seed, beats, rate in sorted({(re.search(r"seed(\d+)", name).group(1), beats, rate) for name, beats, rate in own}):
    print(f"workload run's own burst, seed {seed}: {beats} read beats, rate {rate:.3f}")

for beats, rate, name in failures:
    print(f"lookup bursts: FAIL: a burst of {beats} read beats, at most {arguments.bound}, gave {rate:.3f} in {name}")
for error in errors:
    print(f"lookup bursts: ERROR: {error}")
if errors or failures or not groups:
    if not groups:
        print("lookup bursts: ERROR: no bursts read")
    sys.exit(1)
print(f"lookup bursts: PASS: every burst of at most {arguments.bound} read beats gave at least {arguments.goal}")
