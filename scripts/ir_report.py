import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

import numpy
import odb

RAILS = ("VDD", "VSS")
GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dlh|dll|sdf)")
MAP_NAMES = {"VDD": "ir-vdd.png", "VSS": "ir-vss.png"}
WORDS = {2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight"}

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", default="build/signoff/troon_roc", help="output folder of the sign-off run")
parser.add_argument("--odb", default="build/troon_roc/final.odb")
parser.add_argument("--config", default="signoff/troon_roc.toml")
parser.add_argument("--output", default="doc/ir_report.rst")
parser.add_argument("--source", help="name of the sign-off folder in the document, default --signoff")
parser.add_argument("--run", help="the run in words, for example 'third layout'")
parser.add_argument("--maps", help="folder to draw the drop maps into (runs for the committed maps)")
parser.add_argument("--changes", help="TOML file of grid changes, each with change, reason, before and after maps")
parser.add_argument("--band-um", type=float, default=50.0, help="width of the band of cells around the keep-out")
parser.add_argument("--near-um", type=float, default=10.0, help="half side of the square searched around a node")
arguments = parser.parse_args()

signoff = Path(arguments.signoff)
source = arguments.source or arguments.signoff


def fail(message):
    sys.exit(f"ir-report FAIL  {message}")


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = None
    if value is None or not numpy.isfinite(value):
        fail(f"cannot read a number from '{text}' in {where}")
    return value


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


# files of the run

report_path = need(signoff / "report.json")
power_log = need(signoff / "power" / "power.log")
instances_path = need(signoff / "power" / "instances.tsv")
rail_files = {}
for rail in RAILS:
    rail_files[rail] = {kind: need(signoff / "ir" / f"{rail}.{kind}")
                        for kind in ("voltage.csv", "current.csv", "log", "tcl")}
database_path = need(arguments.odb)
config_path = need(arguments.config)

try:
    report = json.loads(report_path.read_text())
except json.JSONDecodeError as error:
    fail(f"{report_path} is not JSON: {error}")
for key in ("figures", "checks", "inputs"):
    if key not in report:
        fail(f"{report_path} has no '{key}'")
figures = report["figures"]
checks = report["checks"]
for check in ("power", "ir"):
    if check not in checks:
        fail(f"{report_path} has no {check} check")


def item(check, name):
    for entry in checks[check].get("items", []):
        if entry.get("name") == name:
            return entry
    fail(f"the {check} check of {report_path} has no item {name}")


def figure(name):
    if name not in figures:
        fail(f"{report_path} has no figure {name}")
    return float(figures[name])


# the database that the sign-off read, found by its hash

digest = hashlib.sha256()
with open(database_path, "rb") as stream:
    for block in iter(lambda: stream.read(1 << 22), b""):
        digest.update(block)
database_hash = digest.hexdigest()
database_names = [name for name, value in report["inputs"].items() if name.endswith(".odb")]
if not database_names:
    fail(f"{report_path} lists no database among its inputs")
matching = [name for name in database_names if report["inputs"][name] == database_hash]
if not matching:
    fail(f"{database_path} is not the database of this sign-off ({', '.join(database_names)} has another SHA-256)")
database_name = matching[0]

# configuration and limits

try:
    config = tomllib.loads(config_path.read_text())
except tomllib.TOMLDecodeError as error:
    fail(f"{config_path}: {error}")
power_config = config.get("power")
if power_config is None:
    fail(f"{config_path} has no [power] section")
limits_path = need(config_path.parent.parent / config["include"]) if "include" in config else config_path
try:
    limits = tomllib.loads(limits_path.read_text())
except tomllib.TOMLDecodeError as error:
    fail(f"{limits_path}: {error}")
configured_limit = limits.get("limits", {}).get("ir_drop_pct")

# power check

total_text = item("power", "total")["text"]
found = re.fullmatch(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total_text)
if not found:
    fail(f"cannot read the power total '{total_text}'")
workload, power_mode, power_corner = found.group(2), found.group(3), found.group(4)
power_mw = figure("power_mw")
workload_ns = figure("workload_ns")
energy_nj = figure("workload_energy_nj")
window = [figures.get("bench_peak_start_ns"), figures.get("bench_peak_end_ns")]

log_text = power_log.read_text()
if "SCRIPT FINISHED" not in log_text:
    fail(f"{power_log} did not finish")
found = re.search(r"^PINS (\d+)$", log_text, re.MULTILINE)
if not found:
    fail(f"{power_log} has no PINS line")
annotated_pins = int(found.group(1))

instance_power = {}
with open(instances_path) as stream:
    header = stream.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{instances_path} has an unexpected header {header}")
    for line_number, line in enumerate(stream, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{instances_path} line {line_number} has {len(fields)} fields")
        instance_power[fields[0]] = (fields[1], number(fields[5], f"{instances_path} line {line_number}"))
instances_mw = sum(value for _, value in instance_power.values()) * 1e3

# analysis logs and scripts of each rail

rails = {}
for rail in RAILS:
    files = rail_files[rail]
    text = files["log"].read_text()
    if "SCRIPT FINISHED" not in text:
        fail(f"{files['log']} did not finish")
    values = {}
    for key in ("Total power", "Supply voltage", "Worstcase IR drop", "Average IR drop"):
        found = re.search(rf"^{key}\s*: ([-+.\de]+) [WV]$", text, re.MULTILINE)
        if not found:
            fail(f"{files['log']} has no '{key}' line")
        values[key] = number(found.group(1), files["log"])

    script = files["tcl"].read_text()
    found = re.search(r'^set ::so::volts "([\d.]+)"$', script, re.MULTILINE)
    if not found:
        fail(f"{files['tcl']} sets no voltage")
    volts = float(found.group(1))
    found = re.search(r"^set ::so::sources \[list (.*)\]$", script, re.MULTILINE)
    if not found:
        fail(f"{files['tcl']} sets no sources")
    sources = []
    for layer, *corners in re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', found.group(1)):
        sources.append((layer, [int(value) for value in corners]))
    if not sources:
        fail(f"cannot read the sources of {files['tcl']}")

    entry = item("ir", f"drop/{rail}")
    found = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", entry["text"])
    if not found:
        fail(f"cannot read the ir item '{entry['text']}'")
    rails[rail] = {"log": values, "volts": volts, "sources": sources, "status": entry["status"],
                   "reported_pct": float(found.group(1)), "limit_pct": float(found.group(2)),
                   "reported_mv": float(found.group(3)), "reported_at": found.group(4)}

limit_pct = rails["VDD"]["limit_pct"]
if rails["VSS"]["limit_pct"] != limit_pct:
    fail("the ir check applied different limits to VDD and VSS")
supply = rails["VDD"]["volts"]
if rails["VSS"]["volts"] != supply:
    fail(f"VDD and VSS were analysed at {supply} and {rails['VSS']['volts']} V")

# voltage and current files


def read_voltages(path):
    names, points = [], []
    with open(path) as stream:
        reader = csv.reader(stream)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} has an unexpected header")
        layers = []
        for line_number, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{path} line {line_number} has {len(row)} fields")
            where = f"{path} line {line_number}"
            names.append(row[0].replace("\\", ""))
            layers.append(row[2])
            points.append((number(row[3], where), number(row[4], where), number(row[5], where)))
    if not points:
        fail(f"{path} holds no node")
    return names, layers, numpy.array(points)


def read_currents(path):
    layers, segments = [], []
    with open(path) as stream:
        reader = csv.reader(stream)
        if next(reader, None) != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                                  "Node1 X location", "Node1 Y location", "Current"]:
            fail(f"{path} has an unexpected header")
        for line_number, row in enumerate(reader, 2):
            if len(row) != 7:
                fail(f"{path} line {line_number} has {len(row)} fields")
            where = f"{path} line {line_number}"
            layers.append((row[0], row[3]))
            segments.append([number(row[index], where) for index in (1, 2, 4, 5, 6)])
    if not segments:
        fail(f"{path} holds no segment")
    return numpy.array(layers), numpy.array(segments)


for rail in RAILS:
    data = rails[rail]
    data["names"], data["layers"], data["nodes"] = read_voltages(rail_files[rail]["voltage.csv"])
    voltages = data["nodes"][:, 2]
    data["drop"] = (supply - voltages if rail == "VDD" else voltages) * 1e3
    data["segment_layers"], data["segments"] = read_currents(rail_files[rail]["current.csv"])
    data["segments"][:, 4] = numpy.abs(data["segments"][:, 4])
    worst = data["drop"].max()
    if abs(worst - data["reported_mv"]) > 0.05:
        fail(f"{rail}: the worst drop of the voltage file, {worst:.3f} mV, is not the {data['reported_mv']} mV "
             "that the ir check reported")
    data["worst_mv"] = worst

# database

database = odb.dbDatabase.create()
odb.read_db(database, str(database_path))
chip = database.getChip()
if chip is None:
    fail(f"{database_path} holds no design")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


die = microns(block.getDieArea())
core = microns(block.getCoreArea())
tech_layers = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]

# keep-out: one box obstructed on every routing layer below the top, at the
# core's south-east corner
below_top = set(tech_layers[:-1])
obstructed = {}
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    obstructed.setdefault(tuple(microns(box)), set()).add(box.getTechLayer().getName())
keepouts = [box for box, layers in obstructed.items()
            if below_top <= layers and abs(box[2] - core[2]) < 0.01 and abs(box[1] - core[1]) < 0.01]
if len(keepouts) != 1:
    fail(f"found {len(keepouts)} boxes obstructed below {tech_layers[-1]} at the core's south-east corner, "
         "expected one")
keepout = list(keepouts[0])
placement_blocked = any(microns(blockage.getBBox()) == keepout for blockage in block.getBlockages())

# grid from the special wires
grid_rows = []
for rail in RAILS:
    net = block.findNet(rail)
    if net is None:
        fail(f"{database_path} has no net {rail}")
    wires = {}
    for special in net.getSWires():
        for wire in special.getWires():
            if wire.isVia() or wire.getWireShapeType() == "DRCFILL":
                continue
            box = microns(wire)
            horizontal = box[2] - box[0] >= box[3] - box[1]
            width = round(box[3] - box[1] if horizontal else box[2] - box[0], 3)
            kind = wire.getWireShapeType()
            if kind == "STRIPE":
                outside = box[2] <= core[0] or box[0] >= core[2] or box[3] <= core[1] or box[1] >= core[3]
                kind = "PAD" if outside else "STRIPE"
            centre = (box[1] + box[3]) / 2 if horizontal else (box[0] + box[2]) / 2
            key = (wire.getTechLayer().getName(), kind, width, horizontal)
            wires.setdefault(key, []).append(centre)
    for (layer, kind, width, horizontal), centres in wires.items():
        steps = numpy.round(numpy.diff(numpy.unique(numpy.round(centres, 3))), 2)
        pitch = None
        if kind in ("STRIPE", "FOLLOWPIN") and len(steps):
            values, counts = numpy.unique(steps, return_counts=True)
            pitch = values[counts.argmax()]
        grid_rows.append((rail, layer, kind, width, horizontal, len(centres), pitch))

ring_boxes = [microns(wire) for rail in RAILS for special in block.findNet(rail).getSWires()
              for wire in special.getWires() if not wire.isVia() and wire.getWireShapeType() == "RING"]
if not ring_boxes:
    fail(f"{database_path} has no core ring")
ring = [min(box[0] for box in ring_boxes), min(box[1] for box in ring_boxes),
        max(box[2] for box in ring_boxes), max(box[3] for box in ring_boxes)]

# pads, macros and placed instances
instances = []
pads = []
macros = []
pad_count = 0
for instance in block.getInsts():
    master = instance.getMaster()
    box = microns(instance.getBBox())
    name = instance.getName().replace("\\", "")
    kind = master.getType()
    instances.append((name, master.getName(), kind, box))
    if kind.startswith("PAD") and kind != "PAD_SPACER":
        pad_count += 1
    if kind == "PAD_POWER":
        nets = {term.getMTerm().getName(): term.getNet().getName() for term in instance.getITerms() if term.getNet()}
        pads.append((name, master.getName(), box, nets))
    if kind == "BLOCK":
        macros.append((name, box))
instance_boxes = numpy.array([entry[3] for entry in instances])


def distance(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def edge(box):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(gaps, key=gaps.get)


# supply pads and their current

for rail in RAILS:
    data = rails[rail]
    segments, layers = data["segments"], data["segment_layers"]
    data["pads"] = []
    for layer, corners in data["sources"]:
        box = [value / dbu for value in corners]
        ranked = sorted(pads, key=lambda pad: distance(pad[2], box))
        if not ranked or distance(ranked[0][2], box) > 1.0 or (len(ranked) > 1 and distance(ranked[1][2], box) <= 1.0):
            fail(f"{rail}: the source {layer} {box} abuts no single supply pad")
        pad = ranked[0]

        # The bond pad's own stack joins every metal layer under the source,
        # so the segments that leave its outline on any layer carry the current.
        first = (segments[:, 0] >= box[0]) & (segments[:, 0] <= box[2]) \
            & (segments[:, 1] >= box[1]) & (segments[:, 1] <= box[3])
        second = (segments[:, 2] >= box[0]) & (segments[:, 2] <= box[2]) \
            & (segments[:, 3] >= box[1]) & (segments[:, 3] <= box[3])
        leaving = first ^ second
        if not leaving.any():
            fail(f"{rail}: no grid segment leaves the source at {box}")
        data["pads"].append({"name": pad[0], "master": pad[1], "box": pad[2], "bond": box, "layer": layer,
                             "edge": edge(pad[2]), "current_ma": segments[leaving, 4].sum() * 1e3,
                             "segments": int(leaving.sum())})
    data["load_ma"] = data["log"]["Total power"] / supply * 1e3
    data["pad_sum_ma"] = sum(pad["current_ma"] for pad in data["pads"])
    if abs(data["pad_sum_ma"] - data["load_ma"]) > 0.02 * data["load_ma"]:
        fail(f"{rail}: the pads' currents add up to {data['pad_sum_ma']:.2f} mA, not the {data['load_ma']:.2f} mA "
             f"of {data['log']['Total power']} W at {supply} V")

# power by group

group_figures = [f"{group}_power_mw" for group in GROUPS]
if all(name in figures for name in group_figures):
    group_source = "figures"
    groups = {group: figure(f"{group}_power_mw") for group in GROUPS}
else:
    group_source = "instances"
    groups = dict.fromkeys(GROUPS, 0.0)
    kinds = {entry[0]: (entry[1], entry[2]) for entry in instances}
    for name, (cell, watts) in instance_power.items():
        master, kind = kinds.get(name, (cell, ""))
        if kind.startswith("PAD") or kind == "COVER":
            group = "pad"
        elif kind == "BLOCK":
            group = "macro"
        elif name.startswith(("clkbuf_", "clkload")) or "slgcp" in master:
            group = "clock"
        elif SEQUENTIAL.match(master):
            group = "sequential"
        else:
            group = "combinational"
        groups[group] += watts * 1e3
pad_mw = sum(watts for name, (cell, watts) in instance_power.items()
             if cell.startswith("sg13g2_IOPad") or cell.startswith("bondpad")) * 1e3

# worst nodes, each in its own area, and what sits around them

# Fill cells share the rails, so one often holds the worst node; a logic cell
# within a microvolt of it is named instead.
spacers = {entry[0] for entry in instances if entry[2] in ("CORE_SPACER", "CORE_ANTENNACELL")}
masters = {entry[0]: entry[1] for entry in instances}


def worst_nodes(data, count=3, apart_um=100.0):
    chosen = []
    spacer = numpy.array([name in spacers for name in data["names"]])
    for index in numpy.lexsort((spacer, -numpy.round(data["drop"], 3))):
        x, y = data["nodes"][index, :2]
        if all(abs(x - data["nodes"][other, 0]) + abs(y - data["nodes"][other, 1]) >= apart_um for other in chosen):
            chosen.append(index)
        if len(chosen) == count:
            break
    return chosen


def surroundings(x, y):
    half = arguments.near_um
    inside = (instance_boxes[:, 0] <= x + half) & (instance_boxes[:, 2] >= x - half) \
        & (instance_boxes[:, 1] <= y + half) & (instance_boxes[:, 3] >= y - half)
    logic = []
    for index in numpy.flatnonzero(inside):
        name, master, kind, _ = instances[index]
        if kind in ("CORE_SPACER", "CORE_ANTENNACELL", "COVER"):
            continue
        logic.append((instance_power.get(name, (master, 0.0))[1] * 1e3, name, master))
    logic.sort(reverse=True)
    nearest = min(macros, key=lambda macro: distance(macro[1], [x, y, x, y])) if macros else None
    return logic, nearest


for rail in RAILS:
    data = rails[rail]
    data["worst"] = []
    for index in worst_nodes(data):
        x, y = data["nodes"][index, :2]
        logic, nearest = surroundings(x, y)
        name = data["names"][index]
        if name not in masters:
            fail(f"{rail}: the worst node's instance {name} is not in {database_path}")
        data["worst"].append({"drop": data["drop"][index], "x": x, "y": y, "layer": data["layers"][index],
                              "name": name, "cell": masters[name], "logic": logic,
                              "macro": nearest, "macro_um": distance(nearest[1], [x, y, x, y]) if nearest else 0.0})

# cells around the keep-out against the rest

band = arguments.band_um
x1, y1, x2, y2 = keepout
for rail in RAILS:
    data = rails[rail]
    x, y = data["nodes"][:, 0], data["nodes"][:, 1]
    west = (x >= x1 - band) & (x < x1) & (y >= y1) & (y <= y2 + band)
    north = (y > y2) & (y <= y2 + band) & (x >= x1 - band) & (x <= x2)
    bordering = west | north
    if not bordering.any():
        fail(f"{rail}: no cell node within {band:g} um of the keep-out")
    rest = ~bordering
    data["band"] = (int(bordering.sum()), data["drop"][bordering].max(), data["drop"][bordering].mean())
    data["rest"] = (int(rest.sum()), data["drop"][rest].max(), data["drop"][rest].mean())


# current across lines through and beside the keep-out

def path_of(x, y):
    if core[0] <= x <= core[2] and core[1] <= y <= core[3]:
        return "core grid"
    if ring[0] <= x <= ring[2] and ring[1] <= y <= ring[3]:
        return "core ring"
    return "pad ring"


def across(data, vertical, position, low, high):
    segments, layers = data["segments"], data["segment_layers"]
    a, b = (segments[:, 0], segments[:, 2]) if vertical else (segments[:, 1], segments[:, 3])
    along = (segments[:, 1] + segments[:, 3]) / 2 if vertical else (segments[:, 0] + segments[:, 2]) / 2
    crossing = (numpy.minimum(a, b) < position) & (numpy.maximum(a, b) >= position) & (along >= low) & (along <= high)
    result = {}
    for index in numpy.flatnonzero(crossing):
        x = position if vertical else along[index]
        y = along[index] if vertical else position
        layers_found, current = result.get(path_of(x, y), (set(), 0.0))
        result[path_of(x, y)] = (layers_found | {str(layers[index, 0])}, current + segments[index, 4] * 1e3)
    return result


middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
cuts = [
    ("south of the keep-out, across x = {:,.1f} um".format(middle_x), True, middle_x, die[1], y1),
    ("through the keep-out, across x = {:,.1f} um".format(middle_x), True, middle_x, y1, y2),
    ("east of the keep-out, across y = {:,.1f} um".format(middle_y), False, middle_y, x2, die[2]),
    ("north of the keep-out, across y = {:,.1f} um".format(y2 + band / 2), False, y2 + band / 2, x1, x2),
    ("west of the keep-out, across x = {:,.1f} um".format(x1 - band / 2), True, x1 - band / 2, y1, y2),
]
cut_rows = []
cut_totals = {}
for label, vertical, position, low, high in cuts:
    found = {rail: across(rails[rail], vertical, position, low, high) for rail in RAILS}
    for path in ("core grid", "core ring", "pad ring"):
        if path not in found["VDD"] and path not in found["VSS"]:
            continue
        layers_found = found["VDD"].get(path, (set(), 0.0))[0] | found["VSS"].get(path, (set(), 0.0))[0]
        currents = [found[rail].get(path, (set(), 0.0))[1] for rail in RAILS]
        cut_totals[(label.split(",")[0], path)] = currents
        cut_rows.append([label, path, ", ".join(sorted(layers_found, key=tech_layers.index)),
                         f"{currents[0]:.2f}", f"{currents[1]:.2f}"])
        label = ""

changes = []
if arguments.changes:
    try:
        changes = tomllib.loads(need(arguments.changes).read_text()).get("change", [])
    except tomllib.TOMLDecodeError as error:
        fail(f"{arguments.changes}: {error}")
    for change in changes:
        for key in ("change", "reason", "before", "after"):
            if key not in change:
                fail(f"a change in {arguments.changes} has no {key}")
        for key in ("before", "after"):
            need(change[key])

# drop maps, drawn afresh and compared with the committed ones

scale_mv = limit_pct / 100 * supply * 1e3
map_folder = Path(arguments.maps) if arguments.maps else None
committed = Path("runs")
with tempfile.TemporaryDirectory() as scratch:
    for rail in RAILS:
        drawn = Path(scratch) / MAP_NAMES[rail]
        command = ["python3", str(Path(__file__).with_name("drop_map.py")), str(rail_files[rail]["voltage.csv"]),
                   str(drawn), "--supply", f"{supply if rail == 'VDD' else 0.0:g}", "--scale-mv", f"{scale_mv:g}",
                   "--die-um", f"{die[2] - die[0]:g}"]
        done = subprocess.run(command, capture_output=True, text=True)
        if done.returncode != 0:
            fail(f"drop_map.py failed on {rail}: {done.stderr.strip() or done.stdout.strip()}")
        if map_folder:
            map_folder.mkdir(parents=True, exist_ok=True)
            (map_folder / MAP_NAMES[rail]).write_bytes(drawn.read_bytes())
        reference = committed / MAP_NAMES[rail]
        if not reference.is_file() or reference.read_bytes() != drawn.read_bytes():
            fail(f"{reference} was not drawn from this run; run with --maps runs")

# document

run_words = f"the sign-off of the {arguments.run}" if arguments.run else "the sign-off"
stamp = [f"{key} {report[key]}" for key in ("commit", "time", "date", "started") if report.get(key)]
if stamp:
    identity = f"Its report.json records {', '.join(stamp)}."
else:
    identity = ("Its report.json records no commit or time, so the run is named here by its database, "
                f"whose SHA-256 begins {database_hash[:12]}.")
virus_mw = rails["VDD"]["log"]["Total power"] * 1e3
applied_mv = limit_pct / 100 * supply * 1e3

out = []
out.append(".. generated by scripts/ir_report.py (make ir-report), edit the script rather than this file\n")
out.append("Troon-ROC power integrity at the power virus\n"
           "============================================\n")
out.append(
    f"This page is generated by ``scripts/ir_report.py`` through ``make ir-report``. Every figure on it "
    f"comes from {run_words}, read from the folder ``{source}`` (signoff {report.get('version', '?')}, "
    f"overall verdict {report.get('verdict', '?')}), and from the database ``{database_name}`` that the sign-off "
    f"read. {identity} Coordinates are in micrometres from the die's south-west corner.\n")

out.append("Design and supply\n-----------------\n")
out.append(
    f"Troon-ROC is a 32-channel readout chip for GEM strips in IHP SG13G2, implemented flat with a ring of "
    f"{pad_count} pads. The core runs from VDD at {supply:g} V nominal against VSS. The pad ring has its own "
    f"IOVDD and IOVSS, which feed no core cell and are not analysed. The sign-off computed the power at the "
    f"corner ``{power_corner}`` in mode ``{power_mode}`` and solved the static drop of each core rail at "
    f"{supply:g} V with the kit's layer resistances.\n")
areas = [["die", f"{die[0]:.2f}, {die[1]:.2f}", f"{die[2]:.2f}, {die[3]:.2f}"],
         ["core", f"{core[0]:.2f}, {core[1]:.2f}", f"{core[2]:.2f}, {core[3]:.2f}"],
         ["south-east keep-out", f"{x1:.2f}, {y1:.2f}", f"{x2:.2f}, {y2:.2f}"]]
out.append(table(["Area", "Lower left (um)", "Upper right (um)"], areas))
out.append(
    f"The keep-out is {x2 - x1:g} by {y2 - y1:g} um, in the corner next to the uplink pads. The database "
    f"obstructs it on every layer from {tech_layers[0]} to {tech_layers[-2]}"
    f"{' and blocks it for placement' if placement_blocked else ''}, so only {tech_layers[-1]} crosses it.\n")

out.append("Grid\n~~~~\n")
roles = {"FOLLOWPIN": "cell rails", "STRIPE": "straps", "RING": "core ring", "PAD": "pad connections"}
order = {"FOLLOWPIN": 0, "STRIPE": 1, "RING": 2, "PAD": 3}
merged = {}
for rail, layer, kind, width, horizontal, count, pitch in grid_rows:
    direction = "horizontal" if horizontal else "vertical"
    if kind == "RING":
        direction = "around the core"
    if kind == "PAD":
        direction, pitch = "ring to pads", None
    key = (layer, kind, direction, pitch)
    entry = merged.setdefault(key, {"widths": set(), "VDD": 0, "VSS": 0})
    entry["widths"].add(width)
    entry[rail] += count
rows = []
for (layer, kind, direction, pitch), entry in sorted(
        merged.items(), key=lambda item: (tech_layers.index(item[0][0]), order[item[0][1]])):
    widths = sorted(entry["widths"])
    rows.append([layer, roles[kind], direction, " to ".join(f"{width:g}" for width in (widths[0], widths[-1]))
                 if len(widths) > 1 else f"{widths[0]:g}", f"{pitch:g}" if pitch else "",
                 str(entry["VDD"]), str(entry["VSS"])])
out.append(
    "The grid is read from the special wires of the database, leaving out fill on the supply nets. Rails "
    "follow the rows, straps cross the core, Metal5 straps over the SRAMs reach their Metal4 supply pins, "
    "and the core ring joins the straps to the pads. The pitch is the most common spacing between wires of "
    "one net.\n")
out.append(table(["Layer", "Role", "Direction", "Width (um)", "Pitch (um)", "VDD wires", "VSS wires"], rows))

out.append("Supply pads\n~~~~~~~~~~~\n")
out.append(
    f"The sign-off fed each rail as an ideal source at the {rails['VDD']['sources'][0][0]} bond pads of its "
    f"{WORDS.get(len(rails['VDD']['pads']), len(rails['VDD']['pads']))} core supply pads. Each source is matched to the pad cell that its bond pad "
    "abuts.\n")
rows = []
for rail in RAILS:
    for pad in sorted(rails[rail]["pads"], key=lambda pad: pad["name"]):
        box, bond = pad["box"], pad["bond"]
        rows.append([f"``{pad['name']}``", pad["master"], pad["edge"],
                     f"{(box[0] + box[2]) / 2:.1f}, {(box[1] + box[3]) / 2:.1f}",
                     f"{bond[0]:.0f}, {bond[1]:.0f} to {bond[2]:.0f}, {bond[3]:.0f}"])
out.append(table(["Pad", "Cell", "Edge", "Pad centre (um)", "Bond pad (um)"], rows))

out.append("Power virus\n-----------\n")
throughput = ""
if "bench_input_msps" in figures and "bench_dropped_samples" in figures:
    throughput = (f" The bench of this run measured {figure('bench_input_msps'):g} MS/s with "
                  f"{figure('bench_dropped_samples'):g} samples dropped.")
out.append(
    "The power virus is the workload run of the testbench (``+test=workload``). It drives all 32 channels "
    "with back-to-back full-scale pulses of 11 samples, a pulse every 16 samples (17 on every fourth "
    "channel). All four ADC ports deliver 160 MS/s together, every bank fills and drops hits, and the "
    f"uplink runs saturated.{throughput}\n")
from_name, to_name = power_config.get("from_ns"), power_config.get("to_ns")
if from_name and to_name:
    out.append(
        f"The workload prints the start and end of its peak as the figures ``{from_name}`` and ``{to_name}``, "
        f"which the ``[power]`` section of ``{config_path}`` names as the window of the power check "
        "(``from_ns`` and ``to_ns``).\n")
else:
    out.append(f"The ``[power]`` section of ``{config_path}`` names no window (``from_ns`` and ``to_ns``).\n")
if all(value is not None for value in window):
    start, end = float(window[0]), float(window[1])
    text = (f"This run reported the window from {start:,.1f} ns to {end:,.1f} ns (``bench_peak_start_ns`` and "
            f"``bench_peak_end_ns``), {end - start:,.1f} ns long. The power check averaged over "
            f"{workload_ns:,.1f} ns (``workload_ns``)")
    if abs((end - start) - workload_ns) > 0.01 * (end - start):
        text += ", which is not the window's length"
    out.append(text + ".\n")
else:
    out.append(
        "The report.json of this run carries no ``bench_peak_start_ns`` or ``bench_peak_end_ns`` figure, so "
        "the window was not yet applied. Its power check reports a span of "
        f"{workload_ns:,.0f} ns (``workload_ns``) and {energy_nj:,.0f} nJ (``workload_energy_nj``), "
        f"{energy_nj / workload_ns * 1e3:.2f} mW on average over the whole span rather than over the peak.\n")

out.append("Power\n-----\n")
rows = [[group, f"{groups[group]:.2f}"] for group in GROUPS]
rows.append(["total", f"{power_mw:.2f}"])
out.append(
    f"The power of the workload (run ``{workload}``, {annotated_pins:,} pins annotated) at ``{power_corner}`` "
    f"in mode ``{power_mode}`` is given by group.\n")
out.append(table(["Group", "Power (mW)"], rows))
if group_source == "figures":
    out.append(
        "The groups are the power check's own figures (``clock_power_mw`` and the like). Internal power "
        f"is {figure('internal_power_mw'):.2f} mW, switching {figure('switching_power_mw'):.2f} mW and "
        f"leakage {figure('leakage_power_mw'):.3f} mW.\n")
else:
    out.append(
        "The report carries no group figures, so the groups are summed from ``power/instances.tsv`` by cell "
        "class: pad cells and bond pads as pad, SRAMs as macro, clock tree buffers (``clkbuf_`` and "
        "``clkload`` instances) and clock gates as clock, flip-flops and latches as sequential, and every "
        "other cell as combinational.\n")
out.append(
    f"The instances in ``power/instances.tsv`` add up to {instances_mw:.2f} mW, of which the pad cells and "
    f"bond pads draw {pad_mw:.2f} mW. The IR analysis leaves the pads' own current out and loads each rail "
    f"with the rest, {virus_mw:.2f} mW by its logs, which is {rails['VDD']['load_ma']:.2f} mA at "
    f"{supply:g} V. This load is called the virus power below.\n")

out.append("Static drop\n-----------\n")
limit_text = (f"The ir check of this run applied a limit of {limit_pct:g}% of {supply:g} V ({applied_mv:.1f} mV) "
              "at the virus power")
if configured_limit is None:
    limit_text += f", while ``{limits_path}`` sets no ``ir_drop_pct``"
elif configured_limit != limit_pct:
    limit_text += f", while ``{limits_path}`` now sets ``ir_drop_pct`` to {configured_limit:g}"
else:
    limit_text += f", the ``ir_drop_pct`` of ``{limits_path}``"
out.append(
    limit_text + f". The specification's limit is {limit_pct * 1.25:g}% at 1.25 times the virus power. "
    "The sign-off did not solve the grid at 1.25 times the power. That drop is computed here by scaling the "
    "solved drop by 1.25, which holds because the static drop is linear in the load current on a fixed "
    "grid.\n")
rows = []
for rail in RAILS:
    data = rails[rail]
    worst = data["worst_mv"]
    rows.append([rail, f"{worst:.2f}", f"{worst / supply / 10:.3f}", f"{data['log']['Average IR drop'] * 1e3:.2f}",
                 f"{applied_mv - worst:.2f}", f"{worst * 1.25:.2f}", f"{worst * 1.25 / supply / 10:.3f}",
                 f"{applied_mv * 1.25 - worst * 1.25:.2f}", data["status"]])
out.append(table(["Rail", "Worst (mV)", "Worst (%)", "Average (mV)", f"Margin to {applied_mv:.1f} mV",
                  "At 1.25x (mV)", "At 1.25x (%)", f"Margin to {applied_mv * 1.25:.1f} mV", "ir check"], rows))
out.append(
    "The worst and average drops are those of the analysis logs and the voltage files. The ir check itself "
    "names " + " and ".join(f"``{rails[rail]['reported_at']}`` for {rail}" for rail in RAILS) + ".\n")

out.append("Worst nodes\n~~~~~~~~~~~\n")
out.append(
    "The worst node of each rail is listed with the next worst nodes that lie at least 100 um away, so each "
    "row is a separate area. A node is the supply pin of the cell named. The instances around a node are "
    f"those whose outline reaches within {arguments.near_um:g} um of it, fill, antenna and bond pad cells "
    "left out, with their power from ``power/instances.tsv``.\n")
rows = []
for rail in RAILS:
    for node in rails[rail]["worst"]:
        logic = node["logic"]
        largest = [f"``{name}`` ({master}, {mw:.3f} mW)" for mw, name, master in logic[:2] if mw >= 0.001]
        around = f"{len(logic)} instances drawing {sum(entry[0] for entry in logic):.2f} mW"
        around += f", most {' and '.join(largest)}" if largest else ""
        if node["macro"] and node["macro_um"] > arguments.near_um:
            around += f". The nearest SRAM, ``{node['macro'][0]}``, is {node['macro_um']:.0f} um away"
        rows.append([rail, f"{node['drop']:.2f}", f"{node['x']:.2f}, {node['y']:.2f}", node["layer"],
                     f"``{node['name']}`` ({node['cell']})", around])
out.append(table(["Rail", "Drop (mV)", "Node (um)", "Layer", "Cell", "Around it"], rows))

out.append("Pad currents\n~~~~~~~~~~~~\n")
out.append(
    "The current of a pad is the sum of the currents in the grid segments that leave the outline of its bond "
    "pad on any layer, as listed in ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``. The bond pad's own "
    "stack joins the layers under the source, so current also leaves on the lower metals. The sum over the "
    "pads of each rail is compared with the rail's load.\n")
rows = []
for rail in RAILS:
    data = rails[rail]
    for pad in sorted(data["pads"], key=lambda pad: -pad["current_ma"]):
        rows.append([rail, f"``{pad['name']}``", pad["edge"], f"{pad['current_ma']:.2f}",
                     f"{pad['current_ma'] / data['pad_sum_ma'] * 100:.1f}"])
    rows.append([rail, "all pads", "", f"{data['pad_sum_ma']:.2f}", f"load {data['load_ma']:.2f} mA"])
out.append(table(["Rail", "Pad", "Edge", "Current (mA)", "Share (%)"], rows))

out.append("South-east keep-out\n-------------------\n")
out.append(
    f"The cells that border the keep-out are those within {band:g} um of its west and north edges. Their "
    "drop is compared with that of every other cell node of the core.\n")
rows = []
for rail in RAILS:
    data = rails[rail]
    rows.append([rail, "bordering the keep-out", str(data["band"][0]), f"{data['band'][1]:.2f}",
                 f"{data['band'][2]:.2f}"])
    rows.append([rail, "rest of the core", str(data["rest"][0]), f"{data['rest'][1]:.2f}",
                 f"{data['rest'][2]:.2f}"])
out.append(table(["Rail", "Cells", "Nodes", "Worst (mV)", "Mean (mV)"], rows))
lower = [rail for rail in RAILS if rails[rail]["band"][2] < rails[rail]["rest"][2]]
if len(lower) == len(RAILS):
    out.append("On both rails the bordering cells drop less on average than the rest of the core.\n")
elif lower:
    out.append(f"Only on {lower[0]} do the bordering cells drop less on average than the rest of the core.\n")
else:
    out.append("On both rails the bordering cells drop more on average than the rest of the core.\n")
out.append(
    f"Only {tech_layers[-1]} crosses the keep-out, so the current for its neighbourhood arrives over the "
    f"{tech_layers[-1]} straps that run through it to the core ring, over the core ring and the pad ring "
    f"south and east of it, and over the {tech_layers[-2]} straps that end at its north edge. The table gives "
    "the current in the segments that cross a line through or beside the keep-out, summed by path. The core "
    "ring is the area between the core and the ring's outer edge, and the pad ring lies outside it, where the "
    "pad cells' own supply rails carry core current from pad to pad. The current files give magnitudes only, "
    "so the direction is not shown.\n")
out.append(table(["Line", "Path", "Layers", "VDD (mA)", "VSS (mA)"], cut_rows))
through = cut_totals.get(("through the keep-out", "core grid"), [0.0, 0.0])
out.append(
    "The straps through the keep-out carry " + " and ".join(
        f"{through[index]:.2f} mA of {rail} ({through[index] / rails[rail]['load_ma'] * 100:.1f}% of its load)"
        for index, rail in enumerate(RAILS)) + ".\n")

out.append("Drop maps\n---------\n")
out.append(
    "The maps were drawn by ``scripts/drop_map.py`` from the voltage files of this run and are identical to "
    "``runs/ir-vdd.png`` and ``runs/ir-vss.png``. Each pixel shows the worst cell node under it, on a scale "
    f"from no drop (blue) to the {scale_mv:.1f} mV limit (red). Places without a cell node, such as the SRAMs, "
    "the keep-out and the pad ring, are grey.\n")
for rail in RAILS:
    out.append(f".. figure:: ../runs/{MAP_NAMES[rail]}\n\n   Static drop of {rail} at the virus power.\n")

out.append("Grid changes\n------------\n")
worst_rail = max(RAILS, key=lambda rail: rails[rail]["worst_mv"])
worst = rails[worst_rail]["worst_mv"]
if changes:
    rows = [[change["change"], change["reason"], f"``{change['before']}``", f"``{change['after']}``"]
            for change in changes]
    out.append(table(["Change", "Reason", "Map before", "Map after"], rows))
    for change in changes:
        for key in ("before", "after"):
            out.append(f".. figure:: ../{change[key]}\n\n   {change['change']}, {key}.\n")
elif worst <= applied_mv:
    out.append(
        f"The grid has not been changed for the power virus, and no change is needed. The worse rail, {worst_rail}, drops {worst:.2f} mV at "
        f"the virus power against {applied_mv:.1f} mV, a margin of {applied_mv - worst:.2f} mV "
        f"({(applied_mv - worst) / applied_mv * 100:.0f}% of the limit), and {worst * 1.25:.2f} mV at 1.25 "
        f"times the power against {applied_mv * 1.25:.1f} mV.\n")
else:
    out.append(
        f"The grid has not been changed for the power virus, and {worst_rail} misses the limit with {worst:.2f} mV at the virus power "
        f"against {applied_mv:.1f} mV.\n")

output = Path(arguments.output)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("\n".join(out))
print(f"ir-report wrote {output}: VDD {rails['VDD']['worst_mv']:.2f} mV, VSS {rails['VSS']['worst_mv']:.2f} mV "
      f"against {applied_mv:.1f} mV")
