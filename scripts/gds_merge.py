# ==============================================================================
# gds_merge.py : GDS of the final DEF with the kit's cells
# ==============================================================================
#
# Run as: $PYTHON_EXE scripts/gds_merge.py --def DEF --top TOP --tech LYT
#         --lef LEF... --gds GDS... [--allow-empty REGEX] --out GDS

import argparse
import os
import re
import sys

import klayout.db as klayout

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

for path in [arguments.def_file, arguments.tech] + arguments.lef + arguments.gds:
    if not os.path.isfile(path):
        sys.exit(f"gds_merge: {path} does not exist")

# Technology and LEF
# The .lyt names its LEF relative to the DEF's folder, and a DEF read from
# anywhere else then loses its vias with only a warning. The LEF files are
# therefore given here with absolute paths, and no LEF beside the DEF is read.
technology = klayout.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.read_lef_with_def = False

# DEF
layout = klayout.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds_merge: {arguments.def_file} has no cell {arguments.top}")

# The cells read from LEF hold only pins: empty them for the GDS cells, but
# keep the vias, whose names KLayout begins with VIA_
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in arguments.gds:
    layout.read(path)

# Merged top
merged = klayout.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(arguments.top)
merged_top.copy_tree(top)

errors = 0
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
empty = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        empty.append(cell.name)
    else:
        print(f"gds_merge: cell {cell.name} has no layout in any GDS")
        errors += 1
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds_merge: cell {cell.name} is placed nowhere")
        errors += 1
# A via that KLayout could not resolve is dropped with only a warning, so
# every via placed in the DEF's wiring must have come through as a cell. In
# a routing statement the via's name is the word after a point.
keywords = {"(", ")", "NEW", "+", ";", "-", "RECT", "MASK", "VIRTUAL", "SHAPE"}
used = set()
with open(arguments.def_file) as design:
    routing = False
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "SPECIALNETS"):
            routing = True
        elif words[0] == "END" and words[1:2] in (["NETS"], ["SPECIALNETS"]):
            routing = False
        elif routing:
            used.update(word for before, word in zip(words, words[1:])
                        if before == ")" and word not in keywords)
made = {cell.name[4:] for cell in merged.each_cell() if cell.name.startswith("VIA_")}
for name in sorted(used - made):
    print(f"gds_merge: via {name} of the DEF is missing from the layout")
    errors += 1
if empty:
    print(f"gds_merge: {len(empty)} cells left empty by --allow-empty: {' '.join(sorted(empty))}")
if errors:
    sys.exit(f"gds_merge: {errors} errors, {arguments.out} not written")

merged.write(arguments.out)
print(f"gds_merge: {arguments.out}, {merged.cells()} cells, "
      f"{sum(1 for _ in merged_top.each_inst())} instances in {arguments.top}")
