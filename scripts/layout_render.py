# ==============================================================================
# layout_render.py : PNG of the unit shapes, drawn by KLayout
# ==============================================================================
#
# Run as: $PYTHON_EXE scripts/layout_render.py SHAPES.json PNG [CAPTION]
#
# The legend goes in the notch, the top right corner of the bounding box.

import json
import os
import struct
import sys
import tempfile
import zlib

import klayout.db as db
import klayout.lay as lay

WIDTH = 1000
UNIT = 0.001

# Data flow order, then the cells that the flow added
COLOURS = [
    ("ingest", 0x1f77b4),
    ("smoother", 0x17becf),
    ("cov_accum", 0x2ca02c),
    ("cov_store", 0xa6b52a),
    ("solver", 0xd62728),
    ("re_buffer", 0x9467bd),
    ("combiner", 0xff7f0e),
    ("llr_out", 0x8c564b),
    ("report_out", 0xe377c2),
    ("control", 0xe6b800),
    ("clock tree", 0x505050),
    ("hold buffers", 0xa8a8a8),
    ("repair buffers", 0xcfc4b4),
    ("unassigned", 0x000000),
]
CORE = 0xececec
MACRO_FILL = 0xffffff
INK = 0x000000
TEXT_SIZE = 4.5
LABEL_SIZE = 4.2

shapes = json.load(open(sys.argv[1]))
caption = sys.argv[3] if len(sys.argv) > 3 else None
layout = db.Layout()
layout.dbu = UNIT
top = layout.create_cell("picture")
generator = db.TextGenerator.default_generator()
order = []


def layer(colour, frame=None):
    number = len(order) + 1
    order.append((number, colour, colour if frame is None else frame))
    return layout.layer(number, 0)


def box(coordinates):
    x0, y0, x1, y1 = coordinates
    return db.DBox(x0, y0, x1, y1).to_itype(UNIT)


def text(shapes_of, string, x, y, size, upright=False):
    region = generator.text(string, UNIT, size)
    width = region.bbox().width()
    if upright:
        moved = region.transformed(db.Trans(db.Trans.R90, int(x / UNIT), int(y / UNIT) - width // 2))
    else:
        moved = region.transformed(db.Trans(int(x / UNIT), int(y / UNIT)))
    shapes_of.insert(moved)
    return width * UNIT


# Core and cells
core = layer(CORE)
top.shapes(core).insert(db.DPolygon([db.DPoint(x, y) for x, y in shapes["outline"]]).to_itype(UNIT))
present = []
for name, colour in COLOURS:
    boxes = shapes["cells"].get(name, [])
    if not boxes:
        continue
    present.append((name, colour))
    target = top.shapes(layer(colour))
    for coordinates in boxes:
        target.insert(box(coordinates))
unknown = set(shapes["cells"]) - {name for name, _ in COLOURS}
if unknown:
    print(f"layout_render: no colour for {sorted(unknown)}", file=sys.stderr)
    sys.exit(1)

# Pins, drawn at least 1 um so that they show
pins = top.shapes(layer(INK))
for x0, y0, x1, y1 in shapes["pins"]:
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    half_x, half_y = max(x1 - x0, 1.0) / 2, max(y1 - y0, 1.0) / 2
    pins.insert(box((middle_x - half_x, middle_y - half_y, middle_x + half_x, middle_y + half_y)))

# Macros with their names along the long side
macro_layer = top.shapes(layer(MACRO_FILL, INK))
labels = top.shapes(layer(INK))
for macro in shapes["macros"]:
    x0, y0, x1, y1 = macro["box"]
    macro_layer.insert(box(macro["box"]))
    upright = (y1 - y0) > (x1 - x0)
    if upright:
        text(labels, macro["name"], (x0 + x1) / 2 + LABEL_SIZE / 2, (y0 + y1) / 2, LABEL_SIZE, upright=True)
    else:
        width = generator.text(macro["name"], UNIT, LABEL_SIZE).bbox().width() * UNIT
        text(labels, macro["name"], (x0 + x1 - width) / 2, (y0 + y1 - LABEL_SIZE) / 2, LABEL_SIZE)

# Legend
xs = [x for x, _ in shapes["outline"]]
ys = [y for _, y in shapes["outline"]]
right, upper = max(xs), max(ys)
notch_x = max(x for x, y in shapes["outline"] if x < right and y == upper)
notch_y = max(y for x, y in shapes["outline"] if x == right)
step = TEXT_SIZE * 1.9
y = upper - 14
if caption:
    for line in caption.split("\n"):
        text(labels, line, notch_x + 12, y, TEXT_SIZE)
        y -= step
    y -= step / 2

# Units in the first column, the flow's cells, macros and pins in the second
added = {"clock tree", "hold buffers", "repair buffers", "unassigned"}
columns = [
    [(name, colour) for name, colour in present if name not in added],
    [(name, colour) for name, colour in present if name in added] + [("macro", MACRO_FILL), ("pin", INK)],
]
lowest = y
for number, entries in enumerate(columns):
    x = notch_x + 12 + number * 62
    row = y
    for name, colour in entries:
        swatch = top.shapes(layer(colour, INK))
        swatch.insert(box((x, row, x + TEXT_SIZE, row + TEXT_SIZE)))
        text(labels, name, x + TEXT_SIZE * 1.8, row, TEXT_SIZE)
        row -= step
    lowest = min(lowest, row)
if lowest < notch_y + step:
    print("layout_render: the legend does not fit in the notch", file=sys.stderr)
    sys.exit(1)

# Draw
with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "picture.oas")
    layout.write(path)
    view = lay.LayoutView()
    view.load_layout(path, True)
    view.max_hier()
    view.clear_layers()
    for number, fill, frame in order:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    bounds = db.DBox(min(xs), min(ys), right, upper)
    margin = 2.0
    view.zoom_box(bounds.enlarged(margin, margin))
    height = int(round(WIDTH * (bounds.height() + 2 * margin) / (bounds.width() + 2 * margin)))
    view.save_image(sys.argv[2], WIDTH, height)
# Generator note as a PNG text chunk after the header chunk
note = b"Comment\x00Made by make picture (scripts/layout_picture.py, scripts/layout_render.py)"
if caption:
    note += b" from " + caption.replace("\n", " ").encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note) & 0xFFFFFFFF)
image = open(sys.argv[2], "rb").read()
header_end = 8 + 8 + struct.unpack(">I", image[8:12])[0] + 4
open(sys.argv[2], "wb").write(image[:header_end] + chunk + image[header_end:])
print(f"layout_render: {sys.argv[2]}, {os.path.getsize(sys.argv[2])} bytes")
