# Scan shift simulation

# Every SDFH stage shifts out the inverse of what it took in, so a bit leaves a chain of n flops inverted n times.
# The simulator's command line comes from the make include of the tools, with {top} and {files} in it.

import argparse
import pathlib
import random
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
parser.add_argument("--chains", required=True, help="chain list of the scan stitching")
parser.add_argument("--ports", required=True, help="source that declares the top's ports (the RTL top)")
parser.add_argument("--top", default="cressida_rce")
parser.add_argument("--folder", required=True, help="working folder for the bench and the log")
parser.add_argument("--extra_bits", type=int, default=64, help="bits shifted beyond the longest chain")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--kit_models", nargs="+", default=[], help="the kit's cell models of one flavor (RVT)")
parser.add_argument("--flavors", nargs="+", default=["L", "SL"], help="other flavors that the netlist uses")
parser.add_argument("files", nargs="+", help="netlist and macro models")
arguments = parser.parse_args()


def stop(text):
    print(f"scan_shift: ERROR: {text}", flush=True)
    sys.exit(2)


# chain list: a line "chain NUMBER CLOCK INPUT OUTPUT COUNT" for each chain, then its flops one a line
chain_file = pathlib.Path(arguments.chains)
if not chain_file.is_file():
    stop(f"cannot read {chain_file}")
chains = []
flops = {}
for number, line in enumerate(chain_file.read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    words = line.split()
    if words[0] == "chain":
        if len(words) != 6 or not words[1].isdigit() or not words[5].isdigit():
            stop(f"{chain_file}:{number}: cannot parse the line")
        chains.append((int(words[1]), words[2], words[3], words[4], int(words[5])))
        flops[int(words[1])] = []
    elif len(words) == 1 and chains:
        flops[chains[-1][0]].append(words[0])
    else:
        stop(f"{chain_file}:{number}: cannot parse the line")
for chain, clock, scan_in, scan_out, count in chains:
    if count != len(flops[chain]):
        stop(f"chain {chain} counts {count} flops but lists {len(flops[chain])}")
if not chains:
    stop(f"no chains in {chain_file}")
longest = max(chain[4] for chain in chains)
clocks = sorted({chain[1] for chain in chains})
print(f"scan_shift: {len(chains)} chains of {min(c[4] for c in chains)} to {longest} flops, "
      f"{sum(c[4] for c in chains)} in all, clocks {' '.join(clocks)}", flush=True)

# ports of the top
source = pathlib.Path(arguments.ports)
if not source.is_file():
    stop(f"cannot read {source}")
header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\b.*?\)\s*;", source.read_text(), re.S)
if header is None:
    stop(f"module {arguments.top} not found in {source}")
ports = re.findall(r"\b(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", header.group(0))
names = {name for _, _, name in ports}
for name in clocks + ["scan_en", "test_mode", "scan_in", "scan_out"]:
    if name not in names:
        stop(f"port {name} is missing from {source}")

# patterns
shift_cycles = longest + arguments.extra_bits
generator = random.Random(arguments.seed)
patterns = {chain[0]: "".join(generator.choice("01") for _ in range(shift_cycles)) for chain in chains}

# bench
lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]
for direction, width, name in ports:
    kind = "logic" if direction == "input" else "wire"
    lines.append(f"    {kind} {width + ' ' if width else ''}{name};")
lines.append("")
lines.append(f"    {arguments.top} dut (")
lines.append(",\n".join(f"        .{name}({name})" for _, _, name in ports))
lines.append("    );")
lines += [
    "",
    "    // The shift clocks run at 100 MHz, in phase.",
    "    logic shift_clk;",
    "    initial shift_clk = 1'b0;",
    "    always #5 shift_clk = ~shift_clk;",
]
for clock in clocks:
    lines.append(f"    assign {clock} = shift_clk;")
lines += ["", "    int mismatches;", "    int checked;", ""]
for chain, clock, scan_in, scan_out, count in chains:
    lines.append(f"    localparam bit [{shift_cycles - 1}:0] PATTERN_{chain} = {shift_cycles}'b{patterns[chain][::-1]};")
lines += [
    "",
    "    initial begin",
    "        mismatches = 0;",
    "        checked = 0;",
]
for direction, width, name in ports:
    if direction != "input" or name in clocks:
        continue
    if name in ("scan_en", "test_mode") or name.endswith("rst_n"):
        lines.append(f"        {name} = '1;")
    elif name != "scan_in":
        lines.append(f"        {name} = '0;")
lines += [
    "        scan_in = '0;",
    f"        for (int cycle = 0; cycle < {shift_cycles}; cycle++) begin",
    "            @(negedge shift_clk);",
]
for chain, clock, scan_in, scan_out, count in chains:
    invert = "~" if count % 2 else ""
    lines += [
        f"            if (cycle >= {count}) begin",
        f"                checked++;",
        f"                if ({scan_out} !== {invert}PATTERN_{chain}[cycle - {count}]) begin",
        f"                    mismatches++;",
        f"                    if (mismatches <= 20) $display(\"SCAN_SHIFT chain {chain} cycle %0d: out %b, expected %b\", "
        f"cycle, {scan_out}, {invert}PATTERN_{chain}[cycle - {count}]);",
        "                end",
        "            end",
        f"            {scan_in} = PATTERN_{chain}[cycle];",
    ]
lines += [
    "        end",
    f"        if (mismatches == 0 && checked == {sum(shift_cycles - c[4] for c in chains)}) "
    f"$display(\"SCAN_SHIFT PASS %0d bits through {len(chains)} chains\", checked);",
    "        else $display(\"SCAN_SHIFT FAIL %0d of %0d bits wrong\", mismatches, checked);",
    "        $finish;",
    "    end",
    "",
    "endmodule",
]

# file list and run
folder = pathlib.Path(arguments.folder)
folder.mkdir(parents=True, exist_ok=True)

# The kit models only its RVT cells, so the other flavors get copies of these modules under their own names.
model_files = []
for path in arguments.kit_models:
    model = pathlib.Path(path)
    if not model.is_file():
        stop(f"cannot read {model}")
    text = model.read_text()
    model_files.append(str(model.resolve()))
    modules = re.findall(r"^module\s.*?^endmodule", text, re.S | re.M)
    if not modules:
        stop(f"no modules in {model}")
    for flavor in arguments.flavors:
        copy = folder / f"{model.stem}_{flavor}.v"
        renamed = [re.sub(r"^(module\s+\w+?)_R\b", rf"\1_{flavor}", module) for module in modules]
        copy.write_text("`timescale 1ns/10ps\n`celldefine\n" + "\n\n".join(renamed) + "\n`endcelldefine\n")
        model_files.append(str(copy.resolve()))
bench = folder / "scan_shift_bench.sv"
bench.write_text("\n".join(lines) + "\n")
for file in arguments.files:
    if not pathlib.Path(file).is_file():
        stop(f"cannot read {file}")
file_list = folder / "scan_shift_files.f"
file_list.write_text("\n".join([str(bench.resolve())] + [str(pathlib.Path(f).resolve()) for f in arguments.files]
                               + model_files) + "\n")
command = [word.format(top="scan_shift_bench", files=file_list) for word in shlex.split(arguments.simulator)]
print(f"scan_shift: running {' '.join(command)}", flush=True)
log_file = folder / "scan_shift.log"
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
except (OSError, subprocess.TimeoutExpired) as error:
    stop(f"the simulator did not run: {error}")
log_file.write_text(result.stdout + result.stderr)
reports = [line for line in result.stdout.splitlines() if line.startswith("SCAN_SHIFT")]
for line in reports[:30]:
    print(line)
if result.returncode != 0:
    print(result.stderr[-3000:])
    stop(f"the simulator ended with {result.returncode}, see {log_file}")
if any(line.startswith("SCAN_SHIFT PASS") for line in reports):
    sys.exit(0)
if any(line.startswith("SCAN_SHIFT FAIL") for line in reports):
    sys.exit(1)
stop(f"the bench ended without a verdict, see {log_file}")
