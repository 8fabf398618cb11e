#!/usr/bin/env python3
# ==============================================================================
# ungate_clocks.py : clock gates to flop enables in flat RTLIL
# ==============================================================================

"""Rewrite every flop clocked through ICGx1_ASAP7_75t_R cells as an enable flop
on the root clock, so that a formal tool with one global clock sees the gating.

The cell's latch holds ENA | SE while the clock is low, so at the rising edge the
gated flop loads exactly when ENA | SE was high in the cycle before, which is a
$dffe with that enable. Chained gates AND their enables. The input must be flat,
with no processes or memories, and cleaned (opt_clean) so that one net has one
name on every cell port. Anything else on a gated clock fails the run.
"""

import re
import sys

GATE = "\\ICGx1_ASAP7_75t_R"
FLOPS = {"$dff", "$dffe"}


def fail(message):
    print(f"ungate_clocks: FAIL ({message})", file=sys.stderr)
    sys.exit(1)


def parse_cells(lines):
    """Cells as dicts of type, name, first and last line, parameters and connections."""
    cells = []
    current = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "cell":
            current = dict(type=words[1], name=words[2], start=number, parameters={}, connections={})
        elif current is not None and words[0] == "parameter":
            current["parameters"][words[1]] = " ".join(words[2:])
        elif current is not None and words[0] == "connect":
            current["connections"][words[1]] = " ".join(words[2:])
        elif current is not None and words[0] == "end":
            current["end"] = number
            cells.append(current)
            current = None
    return cells


def keep_top(lines):
    """The one module that is not a black box; the gate's black box is dropped."""
    modules = []
    attributes = []
    current = None
    for line in lines:
        if current is None:
            if line.startswith("attribute "):
                attributes.append(line)
            elif line.startswith("module "):
                current = attributes + [line]
                attributes = []
            else:
                attributes = []
            continue
        current.append(line)
        if line == "end":
            modules.append(current)
            current = None
    designs = [module for module in modules if not any(line.startswith("attribute \\blackbox") for line in module)]
    boxes = [module for module in modules if module not in designs]
    if len(designs) != 1:
        fail(f"{len(designs)} modules that are not black boxes, the design is not flat")
    if any(not any(line == f"module {GATE}" for line in box) for box in boxes):
        fail("a black box other than the clock gate")
    return designs[0]


def main():
    if len(sys.argv) != 3:
        print("usage: ungate_clocks.py IN.il OUT.il", file=sys.stderr)
        sys.exit(2)
    lines = keep_top(open(sys.argv[1]).read().split("\n"))
    if any(re.match(r"\s*(process|memory)\b", line) for line in lines):
        fail("processes or memories are left")
    cells = parse_cells(lines)

    # Gates, with their enables
    gates = {}
    for cell in cells:
        if cell["type"] != GATE:
            continue
        ports = cell["connections"]
        if set(ports) != {"\\CLK", "\\ENA", "\\SE", "\\GCLK"}:
            fail(f"gate {cell['name']} has ports {sorted(ports)}")
        gates[ports["\\GCLK"]] = (ports["\\CLK"], ports["\\ENA"], ports["\\SE"], cell)
    if not gates:
        fail("no clock gates found")

    # Root clock and enable list of every gated clock
    def resolve(clock):
        enables = []
        seen = set()
        while clock in gates:
            if clock in seen:
                fail(f"gate loop at {clock}")
            seen.add(clock)
            parent, enable, scan, _ = gates[clock]
            enables.append(enable)
            if scan != "1'0":
                enables.append(scan)
            clock = parent
        return clock, enables

    added = []
    new_wires = []
    serial = 0

    def and_of(terms):
        nonlocal serial
        if len(terms) == 1 and " " not in terms[0]:
            return terms[0]
        result = terms[0]
        for term in terms[1:]:
            serial += 1
            wire = f"$ungate$enable${serial}"
            new_wires.append(f"  wire {wire}")
            added.extend([
                f"  cell $and $ungate$and${serial}",
                "    parameter \\A_SIGNED 0",
                "    parameter \\A_WIDTH 1",
                "    parameter \\B_SIGNED 0",
                "    parameter \\B_WIDTH 1",
                "    parameter \\Y_WIDTH 1",
                f"    connect \\A {result}",
                f"    connect \\B {term}",
                f"    connect \\Y {wire}",
                "  end",
            ])
            result = wire
        return result

    # Rewrite the flops
    replaced = {}
    rewritten = 0
    for cell in cells:
        ports = cell["connections"]
        if cell["type"] == GATE:
            continue
        clock_ports = [port for port in ("\\CLK", "\\C") if port in ports]
        gated = [port for port in clock_ports if ports[port] in gates]
        if not gated:
            continue
        if cell["type"] not in FLOPS:
            fail(f"{cell['type']} {cell['name']} is on a gated clock")
        if cell["parameters"].get("\\CLK_POLARITY", "1") not in ("1", "1'1"):
            fail(f"{cell['name']} takes the falling edge of a gated clock")
        root, enables = resolve(ports["\\CLK"])
        if cell["type"] == "$dffe":
            if cell["parameters"].get("\\EN_POLARITY", "1") not in ("1", "1'1"):
                fail(f"{cell['name']} has a low-active enable")
            enables = enables + [ports["\\EN"]]
        enable = and_of(enables)
        width = cell["parameters"]["\\WIDTH"]
        data = ports["\\D"]
        output = ports["\\Q"]
        body = [
            f"  cell $dffe {cell['name']}",
            "    parameter \\CLK_POLARITY 1",
            "    parameter \\EN_POLARITY 1",
            f"    parameter \\WIDTH {width}",
            f"    connect \\CLK {root}",
            f"    connect \\D {data}",
            f"    connect \\EN {enable}",
            f"    connect \\Q {output}",
            "  end",
        ]
        replaced[cell["start"]] = (cell["end"], body)
        rewritten += 1

    # Gates go, and nothing may read a gated clock any more
    for clock, (_, _, _, cell) in gates.items():
        replaced[cell["start"]] = (cell["end"], [])
    out = []
    number = 0
    while number < len(lines):
        if number in replaced:
            end, body = replaced[number]
            # keep the attribute lines above a cell only for cells that stay
            if not body:
                while out and out[-1].lstrip().startswith("attribute "):
                    out.pop()
            out.extend(body)
            number = end + 1
            continue
        if lines[number] == "end":
            out.extend(added)
        out.append(lines[number])
        number += 1

    header = next(index for index, line in enumerate(out) if line.startswith("module "))
    out[header + 1:header + 1] = new_wires
    remaining = parse_cells(out)
    for cell in remaining:
        for port, signal in cell["connections"].items():
            if signal in gates:
                fail(f"{cell['name']} reads gated clock {signal} at {port}")
    open(sys.argv[2], "w").write("\n".join(out))
    print(f"ungate_clocks: {len(gates)} gates, {rewritten} flops rewritten")


if __name__ == "__main__":
    main()
