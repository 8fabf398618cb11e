# ==============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ==============================================================================
#
# Run as: openroad -no_init -no_splash -python scripts/check_floorplan.py DB.odb

import os
import re
import sys

import odb

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
PIN_CHANNEL_UM = 10.0
SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PIN_LAYER = "M9"
CHAINS = {"clk_core": 7, "clk_cfg": 1}
SCAN_MASTERS = re.compile(r"^SDF")

# Port patterns by edge; the first match wins
PIN_EDGES = [
    (r"^re_", "west"),
    (r"^(llr|rpt)_", "east"),
    (r".*", "south"),
]

failures = []


def report(check, passed, detail):
    state = "PASS" if passed else "FAIL"
    print(f"{state:5} {check:20} {detail}")
    if not passed:
        failures.append(check)


def not_applicable(check, detail):
    print(f"{'N/A':5} {check:20} {detail}")


def polygon_area(points):
    area = 0
    for index, point in enumerate(points):
        following = points[(index + 1) % len(points)]
        area += point.getX() * following.getY() - following.getX() * point.getY()
    return abs(area) / 2


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax()
height = die.yMax()
notch = (width // 2, height // 2, width, height)
flow = settings("flow/settings.tcl")

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

die_points = sorted({(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()})
expected = sorted([(0, 0), (width, 0), (width, height // 2), (width // 2, height // 2),
                   (width // 2, height), (0, height)])
report("outline", die_points == expected and width == height,
       f"L of {width / dbu:.2f} x {height / dbu:.2f} um, notch {width / 2 / dbu:.2f} um square")

core_area = polygon_area(block.getCoreAreaPolygon().getPoints())
used = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    used += master.getWidth() * master.getHeight()
utilization = 100 * used / core_area
target = f"(target {UTILIZATION} +- {UTILIZATION_TOLERANCE})"

# The target holds at the start. Later stages add buffers and resize cells, so
# for their databases the synthesized netlist is given as a second argument,
# and its cells and macros are measured against the core instead.
if len(sys.argv) > 2:
    with open(sys.argv[2]) as handle:
        netlist_masters = re.findall(r"^\s+([A-Za-z]\w*)\s+\S+\s*\($", handle.read(), re.MULTILINE)
    start_used = 0
    unknown_masters = set()
    for name in netlist_masters:
        master = database.findMaster(name)
        if master is None:
            unknown_masters.add(name)
        else:
            start_used += master.getWidth() * master.getHeight()
    start = 100 * start_used / core_area
    report("utilization", netlist_masters and not unknown_masters and abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{start:.1f} % at start, {len(netlist_masters)} instances of {sys.argv[2]}, {utilization:.1f} % now, "
           f"of {core_area / dbu / dbu:.0f} um2 {target}"
           + (f", masters not in the database {sorted(unknown_masters)[:5]}" if unknown_masters else ""))
else:
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f} % of {core_area / dbu / dbu:.0f} um2 {target}")

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

intruders = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), *notch)]
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if overlaps(box, *notch):
                intruders.append(f"{net.getName()} {box.getTechLayer().getName()} strap")
    wire = net.getWire()
    if wire is not None:
        box = wire.getBBox()
        if box is not None and overlaps(box, *notch):
            intruders.append(f"{net.getName()} wire")
report("notch", not intruders, f"{len(intruders)} objects inside {intruders[:5]}")

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------


def edge_of(box):
    if box.xMin() == 0:
        return "west"
    if box.yMin() == 0:
        return "south"
    if box.xMax() == width and box.yMax() <= height // 2:
        return "east"
    if box.yMax() == height and box.xMax() <= width // 2:
        return "north"
    return "notch or inside"


misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = next(edge for pattern, edge in PIN_EDGES if re.search(pattern, name))
    pins = bterm.getBPins()
    found = edge_of(pins[0].getBBox()) if pins else "unplaced"
    if found != wanted:
        misplaced.append(f"{name} on {found}, wanted {wanted}")
report("pin_sides", not misplaced, f"{len(misplaced)} misplaced {misplaced[:5]}")

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The pin edge is read from the pins themselves, and the channel in front of
# it must stay inside the core and clear of every other macro
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
faults = []
channel = round(PIN_CHANNEL_UM * dbu)
core_x0, core_y0 = block.getCoreArea().xMin(), block.getCoreArea().yMin()
core_x1, core_y1 = block.getCoreArea().xMax(), block.getCoreArea().yMax()
core_points = block.getCoreAreaPolygon().getPoints()
notch_core_x = max(p.getX() for p in core_points if p.getY() == core_y1)
notch_core_y = max(p.getY() for p in core_points if p.getX() == core_x1)
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    if inst.getOrient() not in ("R0", "MY"):
        faults.append(f"{name} orientation {inst.getOrient()}")
    pin_x = [iterm.getBBox().xMin() for iterm in inst.getITerms()
             if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
    west_pins = sum(1 for x in pin_x if x - box.xMin() < box.xMax() - x)
    pins_west = west_pins > len(pin_x) / 2
    if pins_west:
        front = (box.xMin() - channel, box.yMin(), box.xMin(), box.yMax())
    else:
        front = (box.xMax(), box.yMin(), box.xMax() + channel, box.yMax())
    in_core = (front[0] >= core_x0 and front[2] <= core_x1 and front[1] >= core_y0 and front[3] <= core_y1
               and not (front[0] < core_x1 and notch_core_x < front[2] and front[1] < core_y1 and notch_core_y < front[3]))
    blocked = [other.getName() for other in macros if other is not inst and overlaps(other.getBBox(), *front)]
    if not in_core or blocked:
        side = "west" if pins_west else "east"
        faults.append(f"{name} pins {side} face {'the core edge' if not in_core else blocked[0]}")
report("macros", not faults and macros,
       f"{len(macros)} macros, {len(faults)} faults {faults[:5]}")

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

layer_faults = []
if flow.get("signal_max_layer") != SIGNAL_TOP_LAYER:
    layer_faults.append(f"signal_max_layer is {flow.get('signal_max_layer')}")
if flow.get("supply_pin_layer") != SUPPLY_PIN_LAYER:
    layer_faults.append(f"supply_pin_layer is {flow.get('supply_pin_layer')}")
supply_layers = set()
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer().getName() if not box.isVia() else None
            if layer in SUPPLY_LAYERS and not supply:
                layer_faults.append(f"signal net {net.getName()} on {layer}")
            if supply and layer:
                supply_layers.add(layer)
    if supply:
        pin_layers = {pin_box.getTechLayer().getName()
                      for bterm in net.getBTerms() for bpin in bterm.getBPins() for pin_box in bpin.getBoxes()}
        if pin_layers != {SUPPLY_PIN_LAYER}:
            layer_faults.append(f"{net.getName()} pins on {sorted(pin_layers)}")
if not SUPPLY_LAYERS <= supply_layers:
    layer_faults.append(f"no supply straps on {sorted(SUPPLY_LAYERS - supply_layers)}")
report("routing_layers", not layer_faults, f"signals to {flow.get('signal_max_layer')}, "
       f"supply on {sorted(supply_layers)} {layer_faults[:5]}")

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------


def clock_root(inst, seen=None):
    """Top clock port behind a flop's clock pin, through buffers, gates and muxes."""
    seen = seen if seen is not None else set()
    clock_pins = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() in ("CLK", "CK")]
    frontier = [iterm.getNet() for iterm in clock_pins if iterm.getNet()]
    while frontier:
        net = frontier.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getName() in CHAINS:
                return bterm.getName()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
                frontier += [pin.getNet() for pin in driver.getITerms()
                             if pin.isInputSignal() and pin.getNet()]
    return None


scan_flops = [inst for inst in block.getInsts() if SCAN_MASTERS.match(inst.getMaster().getName())]
if not scan_flops:
    not_applicable("scan_chains", "no scan flops yet: scan is inserted in a later stage, so the "
                   f"{sum(CHAINS.values())} chains are not checked")
else:
    counts = {clock: 0 for clock in CHAINS}
    broken = []
    for index in range(sum(CHAINS.values())):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        clocks = set()
        length = 0
        while net is not None and not any(b.getName().startswith("scan_out") for b in net.getBTerms()):
            step = [i for i in net.getITerms() if i.getMTerm().getName() == "SI"]
            if len(step) != 1:
                break
            flop = step[0].getInst()
            clocks.add(clock_root(flop))
            length += 1
            outputs = [i.getNet() for i in flop.getITerms() if i.isOutputSignal() and i.getNet()]
            net = outputs[0] if outputs else None
        if net is None or length == 0 or len(clocks) != 1 or None in clocks:
            broken.append(f"scan_in[{index}] after {length} flops, clocks {sorted(map(str, clocks))}")
            continue
        counts[clocks.pop()] += 1
    report("scan_chains", not broken and counts == CHAINS,
           f"{counts} {broken[:3]} over {len(scan_flops)} scan flops")

print("FLOORPLAN CHECK " + ("FAIL: " + ", ".join(failures) if failures else "PASS"), flush=True)
os._exit(1 if failures else 0)
