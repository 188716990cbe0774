# Bench runs over many seeds

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--folder", required=True, help="build folder for the bench and its logs")
parser.add_argument("--tests", required=True,
                    help="test names separated by spaces, each with its own plusargs after commas (pool,traffic_flush)")
parser.add_argument("--seeds", required=True, help="seeds and ranges, such as 1-20 or 3,7,11")
parser.add_argument("--jobs", type=int, default=4, help="runs and build threads at once")
parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
parser.add_argument("models", nargs="*", help="models of the macros and kit cells that the RTL instantiates")
arguments = parser.parse_args()


def stop(text):
    print(f"seeds: ERROR: {text}", flush=True)
    sys.exit(2)


def seed_list(text):
    seeds = []
    for part in re.split(r"[,\s]+", text.strip()):
        if not part:
            continue
        if "-" in part:
            first, last = part.split("-", 1)
            seeds += range(int(first), int(last) + 1)
        else:
            seeds.append(int(part))
    return seeds


# sources from the design's description
design = json.loads(pathlib.Path(arguments.design).read_text())
bench = design["bench"]
sources = arguments.models + design["files"] + bench["files"]
for source in sources:
    if not pathlib.Path(source).is_file():
        stop(f"cannot read {source}")
period_ns = design["clocks"][0]["period_ns"]
tests = arguments.tests.split()
seeds = seed_list(arguments.seeds)
if not tests or not seeds:
    stop("no tests or no seeds given")

# Build the bench as the sign-off does, with Verilator.
folder = pathlib.Path(arguments.folder)
(folder / "logs").mkdir(parents=True, exist_ok=True)
binary = folder / "obj" / "bench"
command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
           "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench", "-j", str(arguments.jobs),
           "-Itb", "-Irtl"] + sources
print(f"seeds: building the bench in {folder / 'obj'}", flush=True)
started = time.time()
build = subprocess.run(command, capture_output=True, text=True)
(folder / "build.log").write_text(" ".join(command) + "\n\n" + build.stdout + build.stderr)
if build.returncode != 0 or not binary.is_file():
    print(build.stderr[-3000:])
    stop(f"the bench did not build, see {folder / 'build.log'}")
print(f"seeds: built in {time.time() - started:.0f} s; {len(tests)} tests, {len(seeds)} seeds, {arguments.jobs} at once",
      flush=True)


# Run one test with one seed and read its verdict, figures and notes.
def run(test, seed):
    log = folder / "logs" / f"{test.replace(',', '.')}.seed{seed}.log"
    name, *extra = test.split(",")
    plusargs = [f"+test={name}"] + [f"+{word}" for word in extra] + [f"+seed={seed}", f"+period_ns={period_ns:g}"]
    begun = time.time()
    try:
        result = subprocess.run([str(binary.resolve()), "+verilator+seed+1"] + plusargs, capture_output=True,
                                text=True, timeout=arguments.timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"\nseeds: time-out after {arguments.timeout} s\n"
        code = -1
    log.write_text(output)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    errors = [line for line in lines if line.startswith("ERROR") or line.startswith("%Error")
              or "Assertion failed" in line]
    passed = code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and not errors \
        and "BENCH FAIL" not in output
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)", output, re.M)}
    notes = dict(re.findall(r"^\[cycle \d+\] longest (\S+): \d+ cycles, (.*)$", output, re.M))
    if re.search(r"^\[cycle \d+\] longest host stall under the conditions is \d+ cycles, above the goal", output, re.M):
        notes["above_goal"] = "yes"
    if passed:
        cause = ""
    elif errors:
        cause = errors[0]
    elif code == -1:
        cause = f"time-out after {arguments.timeout} s"
    else:
        cause = lines[-1] if lines else f"no output, exit {code}"
    return test, seed, passed, figures, notes, cause, time.time() - begun, log


results = []
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    futures = [pool.submit(run, test, seed) for test in tests for seed in seeds]
    for future in concurrent.futures.as_completed(futures):
        test, seed, passed, figures, notes, cause, seconds, log = future.result()
        results.append((test, seed, passed, figures, notes, cause, seconds, log))
        text = (f"seeds: {test:<22} seed {seed:<3} {'PASS' if passed else 'FAIL'}  {seconds:5.1f} s"
                f"  cycles {figures.get('cycles', 0):.0f}  host stall {figures.get('host_stall_cycles', 0):.0f}"
                f" ({figures.get('host_stall_cycles_backpressure', 0):.0f} with back-pressure)"
                f"  flush {figures.get('flush_cycles', 0):.0f}"
                f" ({figures.get('flush_cycles_backpressure', 0):.0f} with back-pressure)")
        if not passed:
            text += f"  {cause}  ({log})"
        print(text, flush=True)

# Summarize by test: the longest figures under the conditions and with back-pressure, and the runs whose longest
# stall under the conditions is above the goal of 256 cycles
results.sort(key=lambda entry: (tests.index(entry[0]), entry[1]))
columns = (("host_stall_cycles", "stall"), ("host_stall_cycles_backpressure", "stall bp"), ("flush_cycles", "flush"),
           ("flush_cycles_backpressure", "flush bp"))
print()
print(f"{'test':<22} {'passed':>7} {'failed':>7}" + "".join(f"  {title:>9} {'seed':>4}" for _, title in columns)
      + f"  {'over 256':>8}  failing seeds")
failures = []
for test in tests:
    own = [entry for entry in results if entry[0] == test]
    failed = [entry for entry in own if not entry[2]]
    failures += failed
    line = f"{test:<22} {len(own) - len(failed):>7} {len(failed):>7}"
    for figure, _ in columns:
        worst = max(own, key=lambda entry: entry[3].get(figure, -1))
        line += f"  {worst[3].get(figure, 0):>9.0f} {worst[1]:>4}"
    above = sum(1 for entry in own if "above_goal" in entry[4])
    print(f"{line}  {above:>8}  {' '.join(str(entry[1]) for entry in failed)}")

# worst cases over every run, with their conditions
for figure, _ in columns:
    worst = max(results, key=lambda entry: entry[3].get(figure, -1))
    print(f"\nworst {figure}: {worst[3].get(figure, 0):.0f} cycles in {worst[0]} seed {worst[1]}")
    print(f"  {worst[4].get(figure, 'no conditions printed')}")
above = sum(1 for entry in results if "above_goal" in entry[4])
print(f"\nruns with a host stall under the conditions above 256 cycles: {above} of {len(results)}")

for test, seed, passed, figures, notes, cause, seconds, log in failures:
    print(f"\nFAIL {test} seed {seed}: {cause}\n  log {log}")
print(f"\nseeds: {len(results) - len(failures)} of {len(results)} runs passed")
sys.exit(1 if failures else 0)
