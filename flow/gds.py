# GDS merge

# It runs in the Python that has KLayout's module ($PYTHON_EXE). The routed DEF is read with the platform's layer
# map, every cell comes from the kit's GDS as an instance, and macros without a layout stay empty cells.

import argparse
import pathlib
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
parser.add_argument("--allow_empty", nargs="*", default=["fakeram"], help="name prefixes of cells that may lack a layout")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def stop(text):
    print(f"gds: ERROR: {text}", flush=True)
    sys.exit(2)


for path in [arguments.def_file, arguments.tech] + arguments.lef + arguments.gds:
    if not pathlib.Path(path).is_file():
        stop(f"cannot read {path}")

# Cell layouts, all in one library that the DEF reader takes its masters from.
cells = db.Layout()
for path in arguments.gds:
    cells.read(path)
    print(f"read {path}: {cells.cells()} cells so far", flush=True)

# The platform's reader options, with absolute LEF paths, since the technology file counts them from the DEF's folder.
technology = db.Technology()
technology.load(str(pathlib.Path(arguments.tech).resolve()))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [str(pathlib.Path(path).resolve()) for path in arguments.lef]
lefdef.read_lef_with_def = False
lefdef.macro_layouts = [cells]
lefdef.produce_cell_outlines = False

# routed design
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(arguments.def_file, options)
top = layout.top_cell()
if top is None:
    stop(f"no top cell from {arguments.def_file}")
print(f"top cell {top.name}: {top.child_instances()} instances", flush=True)

# Every instantiated cell has a layout of its own, but for the macros that may be empty.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
unexpected = [name for name in empty if not any(name.startswith(prefix) for prefix in arguments.allow_empty)]
if empty:
    print(f"cells without a layout: {' '.join(sorted(empty))}")
if unexpected:
    stop(f"cells without a layout that are not allowed to be empty: {' '.join(sorted(unexpected))}")

# The cut layers from V2 up hold routing vias alone, and they vanish when the LEF vias were not found.
found = {f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}" for index in layout.layer_indexes()
         if not top.bbox_per_layer(index).empty()}
missing = [f"{number}/0" for number in (25, 35, 45, 55, 65) if f"{number}/0" not in found]
if missing:
    stop(f"the top cell has no shapes on the via layers {' '.join(missing)}")

layout.write(arguments.out)
print(f"wrote {arguments.out}: {layout.cells()} cells, top {top.name}", flush=True)
