import argparse
import os
import re
import sys

import odb

EDGES = ("west", "north", "east", "south")
PAD_TYPES = ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER")
GUARDED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--plan", default="doc/plan.rst")
parser.add_argument("--output", required=True)
parser.add_argument("--source", help="database name given in the generated file, default --odb")
arguments = parser.parse_args()

problems = []


def microns(value):
    return value / dbu


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def touches(a, b):
    return a.xMin() <= b.xMax() and b.xMin() <= a.xMax() and a.yMin() <= b.yMax() and b.yMin() <= a.yMax()


# pad table of the plan

def plan_pads(path):
    with open(path) as file:
        lines = file.read().splitlines()

    port_definition = None
    for line in lines:
        found = re.search(r"An ADC port is ``adc_data\[(\w+)\+(\d+):(\w+)\]`` and ``adc_frame\[p\]``", line)
        if found:
            port_definition = found
    start = None
    for index, line in enumerate(lines):
        if line.strip() == "Pads" and index + 1 < len(lines) and set(lines[index + 1].strip()) == {"~"}:
            start = index + 2
    if start is None:
        sys.exit(f"pad-list FAIL  no Pads section in {path}")

    while start < len(lines) and not lines[start].startswith(".. list-table::"):
        start += 1
    rows = []
    for line in lines[start + 1:]:
        if line and not line.startswith(" "):
            break
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped and rows and not stripped.startswith(".. ") and not stripped.startswith(":"):
            rows[-1][-1] += " " + stripped
    if not rows or rows[0][:3] != ["Edge", "Pads, in order", "Count"]:
        sys.exit(f"pad-list FAIL  the pad table of {path} has no Edge, Pads and Count columns")

    expected = {}
    for row in rows[1:]:
        found = re.fullmatch(r"(\w+) \((\w+) to (\w+)\)", row[0])
        if len(row) != 3 or not found or found.group(1) not in EDGES:
            sys.exit(f"pad-list FAIL  cannot read the plan's pad row {row}")
        edge, origin, _ = found.groups()
        tokens = []
        for item in re.split(r",\s*", row[1]):
            item = item.strip()
            bus = re.fullmatch(r"``(\w+)\[(\d+):(\d+)\]``", item)
            single = re.fullmatch(r"``(\w+(?:\[\d+\])?)``", item)
            adc_port = re.fullmatch(r"ADC port (\d+)", item)
            if item in ("VDD", "VSS", "IOVDD", "IOVSS"):
                tokens.append(item)
            elif bus:
                name, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
                step = -1 if high >= low else 1
                tokens += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            elif single:
                tokens.append(single.group(1))
            elif adc_port and port_definition:
                port = int(adc_port.group(1))
                scale = int(port_definition.group(1).rstrip("p") or 1)
                offset = int(port_definition.group(2))
                tokens += [f"adc_data[{bit}]" for bit in range(scale * port + offset, scale * port - 1, -1)]
                tokens.append(f"adc_frame[{port}]")
            else:
                sys.exit(f"pad-list FAIL  cannot read '{item}' on the {edge} edge of the plan's pad table")
        if int(row[2]) != len(tokens):
            problems.append(f"plan lists {len(tokens)} pads on the {edge} edge but counts {row[2]}")
        expected[edge] = (origin, tokens)
    if sorted(expected) != sorted(EDGES):
        sys.exit(f"pad-list FAIL  the plan's pad table has edges {sorted(expected)}")
    return expected


expected = plan_pads(arguments.plan)

# pads, bond pads and corners of the database

if not os.path.isfile(arguments.odb):
    sys.exit(f"pad-list FAIL  no database {arguments.odb}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
dbu = database.getTech().getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

pads = []
bond_pads = []
corners = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in PAD_TYPES:
        pads.append(inst)
    elif "corner" in master.getName().lower() and master.getType().startswith("PAD"):
        corners.append(inst)
    elif master.getType() == "COVER" and any(iterm.getNet() for iterm in inst.getITerms()):
        bond_pads.append(inst)


def nearest_edge(x, y):
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get)


found = {edge: [] for edge in EDGES}
for inst in pads:
    x, y = centre(inst.getBBox())
    edge = nearest_edge(x, y)
    bonds = [bond for bond in bond_pads if touches(bond.getBBox(), inst.getBBox())]
    if len(bonds) != 1:
        problems.append(f"{inst.getName()} touches {len(bonds)} bond pads")
        continue
    bond = bonds[0]
    nets = [iterm.getNet() for iterm in bond.getITerms() if iterm.getNet()]
    net = nets[0]
    if inst.getMaster().getType() == "PAD_POWER":
        token = net.getName()
        direction = net.getSigType().lower()
    else:
        ports = list(net.getBTerms())
        if len(ports) != 1:
            problems.append(f"{inst.getName()} reaches {len(ports)} ports")
            continue
        token = ports[0].getName()
        direction = ports[0].getIoType().lower()
    bond_x, bond_y = centre(bond.getBBox())
    found[edge].append({"inst": inst.getName(), "master": inst.getMaster().getName(), "net": token,
                        "direction": direction, "x": microns(bond_x), "y": microns(bond_y),
                        "along": y if edge in ("west", "east") else x})

# order against the plan

for edge in EDGES:
    origin, tokens = expected[edge]
    found[edge].sort(key=lambda pad: pad["along"], reverse=origin in ("north", "east"))
    placed = [pad["net"] for pad in found[edge]]
    if placed != tokens:
        position = next(index for index in range(max(len(placed), len(tokens)))
                        if index >= len(placed) or index >= len(tokens) or placed[index] != tokens[index])
        problems.append(f"{edge} edge differs from the plan at position {position + 1}: "
                        f"{placed[position] if position < len(placed) else 'nothing'} placed, "
                        f"{tokens[position] if position < len(tokens) else 'nothing'} planned")
    print(f"{edge:5s} {len(placed)} pads: {' '.join(placed)}")

planned = sum(len(tokens) for _, tokens in expected.values())
total = sum(len(found[edge]) for edge in EDGES)
if total != planned or len(pads) != planned:
    problems.append(f"{len(pads)} pads, {total} with a bond pad, {planned} planned")
signal_ports = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL")
padded = sorted(pad["net"] for edge in EDGES for pad in found[edge] if pad["direction"] in ("input", "output"))
if signal_ports != padded:
    problems.append(f"ports without exactly one pad: {sorted(set(signal_ports) ^ set(padded))}")

corner_rows = []
for inst in corners:
    x, y = centre(inst.getBBox())
    name = ("south" if y < centre(die)[1] else "north") + "-" + ("west" if x < centre(die)[0] else "east")
    corner_rows.append((name, inst.getName(), inst.getMaster().getName(), microns(x), microns(y)))
if sorted(row[0] for row in corner_rows) != ["north-east", "north-west", "south-east", "south-west"]:
    problems.append(f"corner cells at {sorted(row[0] for row in corner_rows)}")

# keep-out, the box that guards every layer below TopMetal2 in the core's south-east corner

guarded = {}
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.xMax() == core.xMax() and box.yMin() == core.yMin():
        key = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        guarded.setdefault(key, set()).add(box.getTechLayer().getName())
keepouts = [key for key, layers in guarded.items() if layers >= set(GUARDED_LAYERS)]
if len(keepouts) != 1:
    problems.append(f"{len(keepouts)} keep-out boxes in the south-east corner of the core")

if problems:
    for problem in problems:
        print(f"pad-list FAIL  {problem}")
    sys.exit(1)

# generated page

source = arguments.source or arguments.odb
lines = [
    ".. generated by scripts/pad_list.py (make pad-list), edit the script rather than this file",
    "",
    "Troon-ROC pad list",
    "==================",
    "",
    f"This page is generated by ``scripts/pad_list.py`` through ``make pad-list`` from the database "
    f"``{source}``. Coordinates are in micrometres in the die's own frame, whose origin is the "
    "south-west corner of the die. The pad order on every edge was compared with the pad table of the "
    "implementation plan and matches it.",
    "",
    "Outline",
    "-------",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Area",
    "     - Lower left (um)",
    "     - Upper right (um)",
]
keepout = keepouts[0]
for label, box in (("die", (die.xMin(), die.yMin(), die.xMax(), die.yMax())),
                   ("core", (core.xMin(), core.yMin(), core.xMax(), core.yMax())),
                   ("south-east keep-out", keepout)):
    lines += [f"   * - {label}",
              f"     - {microns(box[0]):.3f}, {microns(box[1]):.3f}",
              f"     - {microns(box[2]):.3f}, {microns(box[3]):.3f}"]
lines += [
    "",
    f"The keep-out carries obstructions on {', '.join(sorted(guarded[keepout]))}.",
    "",
    "Pads",
    "----",
    "",
    "Order counts from 1 in the direction of the plan's pad table: west from south to north, north from "
    "west to east, east from north to south and south from west to east. The bond pad centre is that "
    f"of the {bond_pads[0].getMaster().getName()} cell placed outside each pad.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Edge",
    "     - Order",
    "     - Instance",
    "     - Master",
    "     - Net",
    "     - Direction",
    "     - Bond pad x (um)",
    "     - Bond pad y (um)",
]
for edge in EDGES:
    for order, pad in enumerate(found[edge], 1):
        lines += [f"   * - {edge}",
                  f"     - {order}",
                  f"     - ``{pad['inst']}``",
                  f"     - ``{pad['master']}``",
                  f"     - ``{pad['net']}``",
                  f"     - {pad['direction']}",
                  f"     - {pad['x']:.3f}",
                  f"     - {pad['y']:.3f}"]
lines += [
    "",
    "Corner cells",
    "------------",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Corner",
    "     - Instance",
    "     - Master",
    "     - Centre x (um)",
    "     - Centre y (um)",
]
for name, inst, master, x, y in sorted(corner_rows):
    lines += [f"   * - {name}", f"     - ``{inst}``", f"     - ``{master}``", f"     - {x:.3f}", f"     - {y:.3f}"]

with open(arguments.output, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"pad-list PASS  {total} pads in the plan's order, 4 corner cells, keep-out "
      f"{microns(keepout[0]):.3f} {microns(keepout[1]):.3f} {microns(keepout[2]):.3f} {microns(keepout[3]):.3f} um; "
      f"wrote {arguments.output}")
