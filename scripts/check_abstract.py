# ==============================================================================
# check_abstract.py : abstract LEF read back by KLayout
# ==============================================================================
#
# Run as: $PYTHON_EXE scripts/check_abstract.py LEF PINS
# PINS is the pin list that scripts/check_abstract.tcl writes from the database.

import sys

import klayout.db as klayout

lef_file, pins_file = sys.argv[1:3]

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]

# Expected outline and pins
die = None
pins = []
supplies = []
with open(pins_file) as expected:
    for line in expected:
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "die":
            die = [tuple(float(value) for value in corner.split(",")) for corner in words[1:]]
        elif words[0] in ("pin", "supply"):
            name, layer = words[1:3]
            box = tuple(float(value) for value in words[3:7])
            (pins if words[0] == "pin" else supplies).append((name, layer, box))
        else:
            sys.exit(f"check_abstract: unparsed line in {pins_file}: {line.strip()}")
if die is None or not pins or not supplies:
    sys.exit(f"check_abstract: {pins_file} lacks the die, the pins or the supplies")

# LEF
layout = klayout.Layout()
layout.read(lef_file)
cells = [cell for cell in layout.each_cell()]
if len(cells) != 1:
    sys.exit(f"check_abstract: {lef_file} gives {len(cells)} cells in KLayout, not one")
cell = cells[0]
dbu = layout.dbu


def layer_index(name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


def region(name):
    index = layer_index(name)
    if index is None:
        return klayout.Region()
    return klayout.Region(cell.begin_shapes_rec(index))


def box_of(values):
    return klayout.DBox(*values).to_itype(dbu)


misses = []
l_shape = klayout.Region(klayout.DPolygon([klayout.DPoint(x, y) for x, y in die]).to_itype(dbu))
outline = region("OUTLINE")

# KLayout draws the SIZE box as the outline, so the L itself is found only in
# the obstructions
if outline.count() != 1 or outline.bbox() != l_shape.bbox():
    misses.append(f"outline {outline.bbox()} is not the bounding box {l_shape.bbox()}")
notch = klayout.Region(l_shape.bbox()) - l_shape
for name in ROUTING_LAYERS:
    obstruction = region(f"{name}.OBS")
    if not (obstruction ^ l_shape).is_empty():
        misses.append(f"{name} obstructions differ from the L by {(obstruction ^ l_shape).area() * dbu * dbu:.1f} um2")
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name.endswith(".OBS") and not (region(name) & notch).is_empty():
        misses.append(f"{name} enters the notch")

# Pins: each shape on its layer, and a label of its name inside it
labels = {}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if not name.endswith(".LABEL"):
        continue
    for shape in cell.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append((name[:-6], shape.text.trans.disp))
pin_shapes = {}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name.endswith(".PIN"):
        pin_shapes[name[:-4]] = {shape.box for shape in cell.shapes(index).each() if shape.is_box()}
found = 0
for name, layer, values in pins + supplies:
    box = box_of(values)
    if box not in pin_shapes.get(layer, set()):
        misses.append(f"pin {name}: no {layer} shape at {values}")
        continue
    found += 1
for name, layer, values in pins:
    box = box_of(values)
    if not any(label_layer == layer and box.contains(point) for label_layer, point in labels.get(name, [])):
        misses.append(f"pin {name}: no label inside its {layer} shape")
expected_shapes = len(pins) + len(supplies)
drawn_shapes = sum(len(shapes) for shapes in pin_shapes.values())
if drawn_shapes != expected_shapes:
    misses.append(f"{drawn_shapes} pin shapes in KLayout against {expected_shapes} in the database")
for name in ("VDD", "VSS"):
    if name not in labels:
        misses.append(f"supply pin {name} has no label")

for miss in misses[:40]:
    print(f"MISS {miss}")
print(f"klayout: outline {outline.bbox()}, L {l_shape.area() * dbu * dbu:.1f} um2, "
      f"{found} of {expected_shapes} pin shapes, {len(labels)} labels")
if misses:
    print(f"FAIL abstract in KLayout: {len(misses)} misses")
    sys.exit(1)
print("PASS abstract in KLayout")
