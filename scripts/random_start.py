# Testbench from random register values

# The simulator's command line comes from the make include of the tools, with {top}, {files}, {module} and {start}
# in it. Every register and memory word of the design starts from values drawn from {start}, and the bench must
# pass as it does from unknown values.

import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command with {top}, {files}, {module} and {start}")
parser.add_argument("--design", required=True, help="design description with the top and the bench")
parser.add_argument("--folder", required=True, help="working folder for the file list and the logs")
parser.add_argument("--run", action="append", required=True, help="plusargs of one bench run, such as +test=pool")
parser.add_argument("--start", action="append", type=int, required=True, help="seed of the random start values")
parser.add_argument("--jobs", type=int, default=1, help="runs at once")
parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
parser.add_argument("files", nargs="+", help="design sources, models included")
arguments = parser.parse_args()


def stop(text):
    print(f"random_start: ERROR: {text}", flush=True)
    sys.exit(2)


# bench from the design description
try:
    design = json.load(open(arguments.design))
    top = design["top"]
    bench = design["bench"]
    bench_top = bench["top"]
    bench_files = bench["files"]
    period = design["clocks"][0]["period_ns"]
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    stop(f"cannot read the top, the bench and the first clock from {arguments.design}: {error}")
for file in arguments.files + bench_files:
    if not pathlib.Path(file).is_file():
        stop(f"cannot read {file}")

folder = pathlib.Path(arguments.folder)
folder.mkdir(parents=True, exist_ok=True)
file_list = folder / "files.f"
file_list.write_text("\n".join(str(pathlib.Path(f).resolve()) for f in arguments.files + bench_files) + "\n")

# one run for each pair of plusargs and start
runs = []
for plusargs in arguments.run:
    for start in arguments.start:
        name = ",".join(word.lstrip("+") for word in plusargs.split()) + f",start={start}"
        runs.append((name, plusargs, start))
print(f"random_start: {len(runs)} runs of {bench_top} with {top} from random values, {arguments.jobs} at once",
      flush=True)


# Run the bench once and judge it as the bench check does, with the assertions of the design counted too.
def run(name, plusargs, start):
    command = [word.format(top=bench_top, files=file_list, module=top, start=start)
               for word in shlex.split(arguments.simulator)]
    command += plusargs.split() + [f"+period_ns={period}"]
    log_file = folder / f"{name}.log"
    began = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return name, "ERROR", f"no end after {arguments.timeout} s", 0
    except OSError as error:
        return name, "ERROR", f"the simulator did not run: {error}", 0
    seconds = time.time() - began
    output = result.stdout + result.stderr
    log_file.write_text(" ".join(command) + "\n" + output)
    lines = result.stdout.splitlines()
    if not any(line.startswith("bench:") for line in lines):
        return name, "ERROR", f"the bench did not start (exit {result.returncode}), see {log_file}", seconds
    failed = sorted(set(re.findall(r"(\S+:\d+): \[\w*AssertFail\]", output)))
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if failed:
        return name, "FAIL", "assertions failed at " + " ".join(failed), seconds
    if "BENCH FAIL" in verdicts or (verdicts and verdicts[-1] != "BENCH PASS"):
        errors = [line for line in lines if line.startswith("ERROR")]
        return name, "FAIL", (errors[0] if errors else "BENCH FAIL"), seconds
    if result.returncode != 0:
        return name, "FAIL", f"the simulator ended with {result.returncode}, see {log_file}", seconds
    if not lines or lines[-1] != "BENCH PASS":
        return name, "FAIL", f"the last line is not BENCH PASS, see {log_file}", seconds
    return name, "PASS", "", seconds


results = []
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    for name, verdict, detail, seconds in pool.map(lambda item: run(*item), runs):
        print(f"random_start: {verdict} {name} ({seconds:.0f} s){': ' + detail if detail else ''}", flush=True)
        results.append(verdict)

# A run that could not be judged fails the check, apart from a failing verdict.
passed = results.count("PASS")
print(f"random_start: {passed} of {len(results)} runs passed, logs in {folder}")
if "ERROR" in results:
    sys.exit(2)
if passed != len(results):
    sys.exit(1)
