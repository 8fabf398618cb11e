# ==============================================================================
# layout_picture.py : PNG of a placed database
# ==============================================================================
#
# Run as: openroad -no_init -no_splash -python scripts/layout_picture.py DB.odb PNG

import os
import struct
import sys
import zlib

import odb

SIZE = 640
BACKGROUND = (255, 255, 255)
CORE = (232, 232, 232)
CELL = (70, 120, 200)
TAP = (150, 150, 150)
MACRO = (220, 120, 40)
STRAP = (120, 120, 120)
PIN = (200, 30, 30)

database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = (SIZE - 1) / max(die.xMax(), die.yMax())
pixels = [bytearray(BACKGROUND * SIZE) for _ in range(SIZE)]


def fill(x0, y0, x1, y1, colour, frame=False):
    left, right = int(x0 * scale), int(x1 * scale)
    bottom, top = int(y0 * scale), int(y1 * scale)
    for y in range(max(bottom, 0), min(top, SIZE - 1) + 1):
        row = pixels[SIZE - 1 - y]
        edge = y in (bottom, top)
        for x in range(max(left, 0), min(right, SIZE - 1) + 1):
            if frame and not edge and x not in (left, right):
                continue
            row[3 * x:3 * x + 3] = bytes(colour)


# Core L, then cells, macros, the M9 supply straps and the pins
rows = block.getRows()
for row in rows:
    box = row.getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), CORE)
for inst in block.getInsts():
    box = inst.getBBox()
    master = inst.getMaster()
    if master.isBlock():
        continue
    colour = TAP if master.getType() == "CORE_WELLTAP" else CELL
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), STRAP, frame=True)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), PIN)

points = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
    fill(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), (0, 0, 0))

# PNG, 8-bit RGB, no filtering
raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
sys.stdout.flush()
os._exit(0)
