# ==============================================================================
# layout_picture.py : placed cells by unit, macros and pins
# ==============================================================================
#
# Run as: openroad -no_init -no_splash -python scripts/layout_picture.py DB.odb SHAPES.json
# scripts/layout_render.py draws the file.

import collections
import json
import os
import re
import sys

import odb

# Units by the top hierarchy prefix of an instance name
UNITS = {
    "u_ingest": "ingest",
    "u_smoother": "smoother",
    "u_cov_accum": "cov_accum",
    "u_cov_store": "cov_store",
    "u_re_buffer": "re_buffer",
    "u_solver": "solver",
    "u_combiner": "combiner",
    "u_llr_out": "llr_out",
    "u_report_out": "report_out",
    "u_desc_queue": "control",
    "u_user_ctrl": "control",
    "u_cfg_regs": "control",
    "u_cfg_shadow": "control",
    "u_core_reset": "control",
    "u_cfg_reset": "control",
}

# Cells added by the flow, by the names that its tools give them
ADDED = [
    (re.compile(r"^(clkbuf|clkload|clkbal)"), "clock tree"),
    (re.compile(r"^hold\d"), "hold buffers"),
    (re.compile(r"^(load_slew|wire|rebuffer|split|clone|port_buffer|scan_enable_buffer|max_cap|max_length)"),
     "repair buffers"),
]

# Short macro names from the instance path
MACRO_NAMES = [
    (re.compile(r"^u_re_buffer\.g_bank\\?\[(\d+)\\?\]"), "re_bank{}"),
    (re.compile(r"^u_cov_store\.g_bank\\?\[(\d+)\\?\]"), "cov_bank{}"),
    (re.compile(r"^u_llr_out\.g_bank\\?\[(\d+)\\?\]"), "llr_bank{}"),
    (re.compile(r"^u_smoother\.u_taps_ram"), "taps"),
    (re.compile(r"^u_desc_queue\.u_ram"), "desc_fifo"),
]

# A net with more pins than this (resets, enables, scan) says nothing of a unit
FANOUT_LIMIT = 40

database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = database.getChip().getBlock()
unit_length = block.getDbUnitsPerMicron()


def microns(box):
    return [box.xMin() / unit_length, box.yMin() / unit_length, box.xMax() / unit_length, box.yMax() / unit_length]


def unit_of(name):
    prefix = name.split(".", 1)[0]
    return UNITS.get(prefix) if "." in name else None


# ------------------------------------------------------------------------------
# Cells and their first labels
# ------------------------------------------------------------------------------

cells = []
kinds = []
labels = []
index_of = {}
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    if master.isBlock():
        short = None
        for pattern, form in MACRO_NAMES:
            match = pattern.match(name)
            if match:
                short = form.format(*match.groups())
                break
        if short is None:
            print(f"layout_picture: no short name for macro {name}", file=sys.stderr)
            sys.exit(1)
        macros.append(dict(name=short, unit=unit_of(name), box=microns(inst.getBBox())))
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.isFiller():
        continue
    kind = None
    for pattern, added in ADDED:
        if pattern.match(name):
            kind = added
            break
    index_of[inst.getId()] = len(cells)
    cells.append(inst)
    kinds.append(kind)
    labels.append(unit_of(name))

# ------------------------------------------------------------------------------
# Labels through the netlist
# ------------------------------------------------------------------------------

# Synthesis flattened the design, so most gates have generated names. A gate
# takes the unit that most of its labelled neighbours have, round by round.
neighbours = [[] for _ in cells]
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "RESET", "SCAN", "TIEOFF"):
        continue
    members = [index_of[iterm.getInst().getId()] for iterm in net.getITerms() if iterm.getInst().getId() in index_of]
    if len(members) < 2 or len(members) > FANOUT_LIMIT:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)

for _ in range(100):
    updates = {}
    for number, label in enumerate(labels):
        if label is not None:
            continue
        votes = collections.Counter(labels[other] for other in neighbours[number] if labels[other] is not None)
        if votes:
            updates[number] = votes.most_common(1)[0][0]
    if not updates:
        break
    for number, label in updates.items():
        labels[number] = label

# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

groups = collections.defaultdict(list)
for inst, kind, label in zip(cells, kinds, labels):
    groups[kind or label or "unassigned"].append(microns(inst.getBBox()))

pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        pins.append(microns(bpin.getBBox()))

outline = [[point.getX() / unit_length, point.getY() / unit_length] for point in block.getDieAreaPolygon().getPoints()]
with open(sys.argv[2], "w") as output:
    json.dump(dict(outline=outline, cells=groups, macros=macros, pins=pins), output)
for group, boxes in sorted(groups.items(), key=lambda item: -len(item[1])):
    print(f"{group:16s} {len(boxes):8d}")
sys.stdout.flush()
os._exit(0)
