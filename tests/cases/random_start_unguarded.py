# Design whose assertions judge the cycles before the first reset

# Copies the RTL into a folder with every assertion block held back by the reset alone, as the RTL was before its
# checks waited for the first reset. From random register values the reset synchronizer can start released, so
# the checks then judge registers that no reset has set, and the random start check must refuse the copy.

import argparse
import pathlib
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()

immediate = re.compile(r"if \(rst\) begin\s*reset_seen <= 1'b1;\s*end else if \(reset_seen\) begin|if \(reset_seen && !rst\) begin")
concurrent = re.compile(r"(disable iff \(rst !== 1'b0\)\s*)reset_seen (?:\|->|&&) ")

folder = pathlib.Path(arguments.folder)
folder.mkdir(parents=True, exist_ok=True)
changed = {}
for file in arguments.files:
    source = pathlib.Path(file)
    text, immediate_count = immediate.subn("if (!rst) begin", source.read_text())
    text, concurrent_count = concurrent.subn(r"\1", text)
    changed[source.name] = immediate_count + concurrent_count
    (folder / source.name).write_text(text)
    print(folder / source.name)
if not changed.get("rce_write_buffer.sv"):
    sys.exit("random_start_unguarded: no guarded check in rce_write_buffer.sv")
print(f"random_start_unguarded: {sum(changed.values())} checks unguarded in "
      f"{sum(1 for count in changed.values() if count)} files", file=sys.stderr)
