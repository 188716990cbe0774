# Four-state reset check

# The simulator's command line comes from the make include of the tools, with {top} and {files} in it.

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
parser.add_argument("--ports", required=True, help="source that declares the top's ports (the RTL top)")
parser.add_argument("--top", default="cressida_rce")
parser.add_argument("--folder", required=True, help="working folder for the bench and the log")
parser.add_argument("--reset_cycles", type=int, default=8, help="cycles of the slower clock in reset")
parser.add_argument("--after_cycles", type=int, default=200, help="core clock cycles checked after the resets end")
parser.add_argument("files", nargs="+", help="design sources or netlist, models included")
arguments = parser.parse_args()


def stop(text):
    print(f"x_check: ERROR: {text}", flush=True)
    sys.exit(2)


# ports of the top
source = pathlib.Path(arguments.ports)
if not source.is_file():
    stop(f"cannot read {source}")
text = source.read_text()
header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\b.*?\)\s*;", text, re.S)
if header is None:
    stop(f"module {arguments.top} not found in {source}")
ports = re.findall(r"\b(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", header.group(0))
if not ports:
    stop(f"no ports found in {source}")
inputs = [(width, name) for direction, width, name in ports if direction == "input"]
outputs = [(width, name) for direction, width, name in ports if direction == "output"]
controls = [name for width, name in outputs if name.endswith("_valid") or name.endswith("_ready")]
print(f"x_check: {len(inputs)} inputs, {len(outputs)} outputs, control outputs: {' '.join(controls)}", flush=True)
for name in ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "ring_out_valid"):
    if name not in [port for _, _, port in ports]:
        stop(f"port {name} is missing")

# Inputs rest at 0, readies from outside at 1, the ring node at 1; clocks and resets are driven below.
driven = {"core_clk", "ring_clk", "core_rst_n", "ring_rst_n"}
lines = ["`timescale 1ns/1ps", "", "module x_check_bench;", ""]
for width, name in inputs:
    lines.append(f"    logic {width} {name};".replace("  ", " "))
for width, name in outputs:
    lines.append(f"    wire {width} {name};".replace("  ", " "))
lines.append("")
lines.append(f"    {arguments.top} dut (")
lines.append(",\n".join(f"        .{name}({name})" for _, name in inputs + outputs))
lines.append("    );")
lines += [
    "",
    "    // clocks of the functional mode",
    "    initial core_clk = 1'b0;",
    "    always #0.5 core_clk = ~core_clk;",
    "    initial ring_clk = 1'b0;",
    "    always #5 ring_clk = ~ring_clk;",
    "",
    "    int unknown;",
    "",
    "    // Report every control output that is unknown at this edge.",
    "    task automatic check_controls(input int cycle);",
]
for name in controls:
    lines.append(f"        if ($isunknown({name})) begin")
    lines.append(f"            $display(\"X_CHECK unknown {name} in cycle %0d after the resets\", cycle);")
    lines.append("            unknown++;")
    lines.append("        end")
lines += [
    "    endtask",
    "",
    "    initial begin",
    "        unknown = 0;",
]
for width, name in inputs:
    if name in driven:
        continue
    value = "'1" if name.endswith("_ready") else "'0"
    lines.append(f"        {name} = {value};")
lines += [
    "        core_rst_n = 1'b0;",
    "        ring_rst_n = 1'b0;",
    f"        repeat ({arguments.reset_cycles}) @(posedge ring_clk);",
    "        @(negedge core_clk);",
    "        core_rst_n = 1'b1;",
    "        @(negedge ring_clk);",
    "        ring_rst_n = 1'b1;",
    "        $display(\"X_CHECK resets released at %0t\", $time);",
    "        // Both reset synchronizers take two cycles of their clock; the checks start after three of the ring clock.",
    "        repeat (3) @(posedge ring_clk);",
    f"        for (int cycle = 0; cycle < {arguments.after_cycles}; cycle++) begin",
    "            @(negedge core_clk);",
    "            check_controls(cycle);",
    "        end",
    "        if (unknown == 0) $display(\"X_CHECK PASS\");",
    "        else $display(\"X_CHECK FAIL %0d unknown control outputs\", unknown);",
    "        $finish;",
    "    end",
    "",
    "endmodule",
]

# bench, file list and run
folder = pathlib.Path(arguments.folder)
folder.mkdir(parents=True, exist_ok=True)
bench = folder / "x_check_bench.sv"
bench.write_text("\n".join(lines) + "\n")
for file in arguments.files:
    if not pathlib.Path(file).is_file():
        stop(f"cannot read {file}")
file_list = folder / "x_check_files.f"
file_list.write_text("\n".join([str(bench.resolve())] + [str(pathlib.Path(f).resolve()) for f in arguments.files]) + "\n")
command = [word.format(top="x_check_bench", files=file_list) for word in shlex.split(arguments.simulator)]
print(f"x_check: running {' '.join(command)}", flush=True)
log_file = folder / "x_check.log"
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
except (OSError, subprocess.TimeoutExpired) as error:
    stop(f"the simulator did not run: {error}")
log_file.write_text(result.stdout + result.stderr)
reports = [line for line in result.stdout.splitlines() if line.startswith("X_CHECK")]
for line in reports[:40]:
    print(line)
if any(line.startswith("X_CHECK FAIL") for line in reports):
    sys.exit(1)

# Assertions of the design that fail in four states count against it too, with their places.
output = result.stdout + result.stderr
failed = sorted(set(re.findall(r"(\S+:\d+): \[ProcAssertFail\]", output)))
if result.returncode != 0 and failed:
    for place in failed:
        print(f"X_CHECK assertion failed at {place}")
    print(f"x_check: FAIL: {len(failed)} assertions of the design failed, see {log_file}")
    sys.exit(1)
if result.returncode != 0:
    print(result.stderr[-3000:])
    stop(f"the simulator ended with {result.returncode}, see {log_file}")
if "X_CHECK PASS" in reports:
    sys.exit(0)
stop(f"the bench ended without a verdict, see {log_file}")
