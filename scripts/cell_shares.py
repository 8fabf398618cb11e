# ==============================================================================
# cell_shares.py : hold-buffer area share and SLVT cell share
# ==============================================================================
#
# Run as: openroad -no_init -no_splash -python scripts/cell_shares.py DB.odb

import os
import re
import sys

import odb

# repair_timing -hold names each buffer it inserts holdN
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^(BUF|HB)\w*$")
CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<flavour>L|R|SL)$")
PHYSICAL_ONLY = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


# openroad -python reports SystemExit as an error, so the exit is immediate
def finish(code):
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def fail(message):
    print(f"cell_shares: {message}", file=sys.stderr)
    finish(1)


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


def limit(flow, name):
    if name not in flow:
        fail(f"flow/settings.tcl sets no {name}")
    try:
        return 100.0 * float(flow[name])
    except ValueError:
        fail(f"flow/settings.tcl: {name} is not a number ({flow[name]})")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if len(sys.argv) != 2:
    fail("usage: cell_shares.py DB.odb")
if not os.path.isfile(sys.argv[1]):
    fail(f"{sys.argv[1]} cannot be read")

flow = settings("flow/settings.tcl")
hold_share_max = limit(flow, "hold_area_share_max")
slvt_share_max = limit(flow, "slvt_share_max")

database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
if database is None or database.getChip() is None:
    fail(f"{sys.argv[1]} holds no design")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

cells = 0
slvt = 0
cell_area = 0.0
hold_cells = 0
hold_area = 0.0
skipped = {}
unparsed = []

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType() in PHYSICAL_ONLY:
        skipped[master.getType()] = skipped.get(master.getType(), 0) + 1
        continue
    match = CELL_NAME.match(master.getName())
    if not match:
        unparsed.append(f"{inst.getName()} ({master.getName()})")
        continue
    area = master.getWidth() * master.getHeight() / dbu / dbu
    cells += 1
    cell_area += area
    if match.group("flavour") == "SL":
        slvt += 1
    if HOLD_NAME.match(inst.getName()):
        if not HOLD_MASTER.match(match.group("base")):
            unparsed.append(f"{inst.getName()} ({master.getName()}) is named as a hold buffer")
            continue
        hold_cells += 1
        hold_area += area

if unparsed:
    for name in unparsed[:10]:
        print(f"unparsed cell {name}", file=sys.stderr)
    fail(f"{len(unparsed)} cells have no ASAP7 cell name")
if cells == 0:
    fail("no standard cell in the design")

# ------------------------------------------------------------------------------
# Shares
# ------------------------------------------------------------------------------

hold_share = 100.0 * hold_area / cell_area
slvt_share = 100.0 * slvt / cells
figures = [
    ("hold_area_share", hold_share, hold_share_max,
     f"{hold_cells} hold buffers, {hold_area:,.1f} of {cell_area:,.1f} um2"),
    ("slvt_cell_share", slvt_share, slvt_share_max, f"{slvt:,} of {cells:,} cells"),
]

print(f"{os.path.basename(sys.argv[1])}: {cells:,} cells, "
      + ", ".join(f"{count:,} {kind} left out" for kind, count in sorted(skipped.items())))
misses = 0
for name, value, bound, detail in figures:
    verdict = "PASS" if value <= bound else "FAIL"
    misses += verdict == "FAIL"
    print(f"{verdict:5} {name:16} {value:6.2f} %   limit {bound:5.1f} %   ({detail})")
finish(1 if misses else 0)
