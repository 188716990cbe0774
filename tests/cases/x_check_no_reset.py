# Design whose resets never assert

# Copies the RTL into a folder with the reset synchronizer's output held inactive, for the four-state reset check
# to refuse: no register is then reset, so the control outputs stay unknown.

import argparse
import pathlib
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()

folder = pathlib.Path(arguments.folder)
folder.mkdir(parents=True, exist_ok=True)
changed = 0
for file in arguments.files:
    source = pathlib.Path(file)
    target = folder / source.name
    if source.name == "rce_reset_sync.sv":
        text, count = re.subn(r"assign\s+reset\s*=[^;]*;", "assign reset = 1'b0;", source.read_text())
        if count != 1:
            sys.exit(f"x_check_no_reset: no single reset assignment in {source}")
        target.write_text(text)
        changed += 1
    else:
        shutil.copyfile(source, target)
    print(target)
if changed != 1:
    sys.exit("x_check_no_reset: rce_reset_sync.sv is not among the files")
