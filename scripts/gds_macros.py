# ==============================================================================
# gds_macros.py : what the routed GDS holds in the SRAMs' place
# ==============================================================================
#
# Run as: $PYTHON_EXE scripts/gds_macros.py --def DEF --gds GDS --top TOP --lyp LYP --lef MACRO_LEF...

import argparse
import collections
import os
import re
import sys

import klayout.db as klayout

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyp", required=True)
parser.add_argument("--lef", nargs="+", required=True)
arguments = parser.parse_args()

for path in [arguments.def_file, arguments.gds, arguments.lyp] + arguments.lef:
    if not os.path.isfile(path):
        sys.exit(f"gds_macros: {path} does not exist")

# Layer names from the kit's layer properties, such as "40/0" for M4
layer_names = {}
with open(arguments.lyp) as properties:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", properties.read()):
        layer, datatype, name, purpose = match.groups()
        layer_names[f"{layer}/{datatype}"] = name if purpose == "drawing" else f"{name}.{purpose}"

# Macro sizes from their LEF
sizes = {}
for path in arguments.lef:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit("gds_macros: no macro SIZE in the LEF files")

# Placed macros from the DEF's components
units = None
placed = collections.defaultdict(list)
with open(arguments.def_file) as design:
    in_components = False
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             line)
            if match and match.group(2) in sizes:
                instance, master, x, y, orientation = match.groups()
                placed[master].append((instance, int(x) / units, int(y) / units, orientation))
if units is None or not placed:
    sys.exit(f"gds_macros: {arguments.def_file} gives no units or no placed macro")

layout = klayout.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds_macros: {arguments.gds} has no cell {arguments.top}")
dbu = layout.dbu

failed = 0
for master in sorted(placed):
    cell = layout.cell(master)
    if cell is None:
        print(f"FAIL {master}: no cell of that name in the GDS")
        failed += 1
        continue
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    children = cell.child_cells()
    instances = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    verdict = "empty" if shapes == 0 and children == 0 else f"{shapes} shapes and {children} child cells"
    print(f"{master:20s} {len(placed[master]):3d} placed in the DEF, {instances:3d} instances in {arguments.top}, "
          f"cell {verdict}")
    if instances != len(placed[master]) or shapes or children:
        failed += 1

    # Shapes of the block drawn over the macro's area, by layer, for the
    # first instance
    instance, x, y, orientation = placed[master][0]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    area = klayout.DBox(x, y, x + width, y + height).to_itype(dbu)
    over = []
    for index in layout.layer_indexes():
        count = 0
        iterator = top.begin_shapes_rec_overlapping(index, area)
        while not iterator.at_end():
            count += 1
            iterator.next()
        if count:
            info = layout.get_info(index)
            number = f"{info.layer}/{info.datatype}"
            over.append(f"{layer_names.get(number, number)}:{count}")
    print(f"  {instance} at ({x:.3f}, {y:.3f}) {orientation}: shapes over it by GDS layer {' '.join(over) or 'none'}")

if failed:
    print(f"FAIL gds_macros: {failed} macro masters are not empty cells placed as in the DEF")
    sys.exit(1)
print("PASS gds_macros: every macro is an empty cell of its name, placed as in the DEF")
