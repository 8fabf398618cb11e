# ==============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ==============================================================================
#
# Run as: openroad -no_init -no_splash -python scripts/check_floorplan.py DB.odb
# The scan chain list is read from scan_chains.txt beside DB.odb.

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
frozen_side = round(float(flow["outline_side_um"]) * dbu)
report("outline", die_points == expected and width == height == frozen_side,
       f"L of {width / dbu:.2f} x {height / dbu:.2f} um, notch {width / 2 / dbu:.2f} um square "
       f"(frozen side {frozen_side / dbu:.2f} um)")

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
    scan_twins = dict(zip(*[iter(flow["scan_twins"].split())] * 2))
    for name in netlist_masters:
        # A plain flop counts at the size of its scan twin, as in the floorplan
        plain = re.match(r"^(DFFHQNx\d+)_(ASAP7_75t_\w+)$", name)
        if plain:
            name = f"{scan_twins[plain.group(1)]}_{plain.group(2)}"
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
    # A routed wire's bounding box comes back as an unwrapped optional, so the
    # wire's path points are read instead
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()
                x, y = point[0], point[1]
                if notch[0] < x < notch[2] and notch[1] < y < notch[3]:
                    intruders.append(f"{net.getName()} wire")
                    break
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


def tree_flops(root):
    """Scan flops whose clock pin the root port reaches through buffers, muxes and clock gates."""
    frontier = [block.findBTerm(root).getNet()]
    seen = {frontier[0].getName()}
    flops = set()
    while frontier:
        net = frontier.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if SCAN_MASTERS.match(master.getName()):
                if pin == "CLK":
                    flops.add(inst.getName())
                continue
            if master.isBlock() or (master.getName().startswith("ICG") and pin != "CLK"):
                continue
            for output in inst.getITerms():
                following = output.getNet() if output.isOutputSignal() else None
                if following is not None and following.getName() not in seen:
                    seen.add(following.getName())
                    frontier.append(following)
    return flops


def single_stage(inst):
    """Buffer or inverter that repair may put on a chain or enable net."""
    pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() or iterm.isOutputSignal()]
    return len(pins) == 2 and not inst.getMaster().isBlock() and not SCAN_MASTERS.match(inst.getMaster().getName())


def scan_successor(net, depth=16):
    """SI pins and scan_out ports that a net reaches through buffers and inverters.

    Hold repair puts buffers between a flop's output and the next SI pin, and
    the output net also feeds the function's logic, so every single-stage path
    is followed."""
    inputs, ports = [], []
    frontier, seen = [net], {net.getName()}
    for _ in range(depth):
        following = []
        for current in frontier:
            ports += [b.getName() for b in current.getBTerms() if b.getName().startswith("scan_out")]
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SI":
                    inputs.append(iterm)
                elif single_stage(iterm.getInst()):
                    for output in iterm.getInst().getITerms():
                        out_net = output.getNet() if output.isOutputSignal() else None
                        if out_net is not None and out_net.getName() not in seen:
                            seen.add(out_net.getName())
                            following.append(out_net)
        frontier = following
        if not frontier:
            break
    return inputs, ports


def driving_port(net, depth=32):
    """Input port behind a net, through buffers and inverters only."""
    for _ in range(depth):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not single_stage(drivers[0]):
            return None
        inputs = [iterm.getNet() for iterm in drivers[0].getITerms() if iterm.isInputSignal()]
        if not inputs or inputs[0] is None:
            return None
        net = inputs[0]
    return None


def chain_list(path):
    """Chains as the stitching step wrote them: {chain: [instance, ...]}."""
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            chain, _clock, order, name = fields
            flops = listed.setdefault(int(chain), [])
            if int(order) != len(flops):
                raise ValueError(f"{path}:{number}: order {order} after {len(flops)} flops")
            flops.append(name)
    return listed


scan_flops = {inst.getName(): inst for inst in block.getInsts() if SCAN_MASTERS.match(inst.getMaster().getName())}
plain_flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
if not scan_flops and not plain_flops:
    report("scan_chains", False, "no flops found")
elif not scan_flops:
    not_applicable("scan_chains", f"{len(plain_flops)} plain flops: scan is inserted in a later stage, so the "
                   f"{sum(CHAINS.values())} chains are not checked")
else:
    root_of = {}
    for root in CHAINS:
        for name in tree_flops(root):
            root_of.setdefault(name, set()).add(root)

    # Trace each chain from its scan_in port
    chains = {}
    broken = []
    ends = {}
    for index in range(sum(CHAINS.values())):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        flops = []
        while net is not None:
            step, outputs = scan_successor(net)
            if outputs and not step:
                ends[index] = outputs
                break
            if len(step) + len(outputs) != 1:
                broken.append(f"scan_in[{index}]: net {net.getName()} reaches {len(step)} SI pins and {outputs}")
                break
            flop = step[0].getInst()
            if len(flops) > len(scan_flops):
                break
            flops.append(flop.getName())
            output = flop.findITerm("QN")
            net = output.getNet() if output else None
        if index not in ends:
            broken.append(f"scan_in[{index}] ends after {len(flops)} flops short of a scan_out port")
        elif ends[index] != [f"scan_out[{index}]"]:
            broken.append(f"scan_in[{index}] ends at {ends[index]}")
        chains[index] = flops

    # Clock trees
    counts = {root: 0 for root in CHAINS}
    chain_root = {}
    for index, flops in chains.items():
        roots = set()
        for name in flops:
            roots |= root_of.get(name, {None})
        if len(roots) != 1 or None in roots:
            broken.append(f"chain {index} mixes clock roots {sorted(map(str, roots))}")
            continue
        chain_root[index] = roots.pop()
        counts[chain_root[index]] += 1
    report("scan_chains", not broken and counts == CHAINS,
           f"{counts} by clock root, {len(chains)} traced {broken[:3]}")

    # Ports at the south edge
    wrong_edge = []
    for index in range(sum(CHAINS.values())):
        for name in (f"scan_in[{index}]", f"scan_out[{index}]"):
            bterm = block.findBTerm(name)
            found = edge_of(bterm.getBPins()[0].getBBox()) if bterm and bterm.getBPins() else "unplaced"
            if found != "south":
                wrong_edge.append(f"{name} on {found}")
    report("scan_ports", not wrong_edge, f"{2 * sum(CHAINS.values())} ports, {len(wrong_edge)} off the south edge {wrong_edge[:4]}")

    # Every flop once on a chain, its enable on scan_en and its clock on one tree
    on_chain = {}
    for index, flops in chains.items():
        for name in flops:
            on_chain[name] = on_chain.get(name, 0) + 1
    missing = [name for name in scan_flops if on_chain.get(name) != 1]
    enables = {}
    for name, inst in scan_flops.items():
        enable = inst.findITerm("SE").getNet()
        enables.setdefault(driving_port(enable) if enable else None, []).append(name)
    stray_enables = {str(port): len(names) for port, names in enables.items() if port != "scan_en"}
    no_tree = [name for name in scan_flops if len(root_of.get(name, ())) != 1]
    report("scan_coverage", not missing and not plain_flops and not stray_enables and not no_tree,
           f"{len(scan_flops)} scan flops, {len(missing)} not once on a chain {missing[:3]}, "
           f"{len(plain_flops)} plain flops, SE from {stray_enables or 'scan_en only'}, {len(no_tree)} off a single tree")

    # Balance inside each tree; the cfg tree is too small to fill a chain
    # of the core tree's length without mixing the two
    lengths = {root: sorted(len(chains[i]) for i in chain_root if chain_root[i] == root) for root in CHAINS}
    spread = {root: (values[-1] - values[0]) if values else None for root, values in lengths.items()}
    report("scan_balance", all(value is not None and value <= 1 for value in spread.values()),
           f"lengths {dict((root, sorted(set(values))) for root, values in lengths.items())}, "
           f"spread within a tree {spread} (at most 1)")

    # The chain list that the shift simulation reads
    list_path = os.path.join(os.path.dirname(os.path.abspath(sys.argv[1])), "scan_chains.txt")
    try:
        listed = chain_list(list_path)
        differ = [index for index in chains if listed.get(index) != chains[index]]
        differ += [index for index in listed if index not in chains]
        report("scan_list", not differ, f"{list_path} against the database, chains that differ {differ}")
    except (OSError, ValueError) as error:
        report("scan_list", False, str(error))

print("FLOORPLAN CHECK " + ("FAIL: " + ", ".join(failures) if failures else "PASS"), flush=True)
os._exit(1 if failures else 0)
