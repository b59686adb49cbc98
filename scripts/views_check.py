import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as klayout

DESIGN = "troon_roc"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "bist", "shift")
MESSAGE = re.compile(r"^\[?(WARNING|ERROR)\b|^Error:|^Warning:", re.IGNORECASE)

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--record", required=True)
parser.add_argument("--timeout", type=int, default=1200)
arguments = parser.parse_args()

views = Path(arguments.views)
work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
results = []


def judge(name, ok, text):
    results.append((name, ok, text))
    print(f"{'PASS' if ok else 'FAIL'}  {name:34s} {text}")


def session(label, step, **settings):
    log = work / f"{label}.log"
    environment = dict(os.environ, VIEWS=str(views), STEP=step, BUILD_DIR=str(work / "build"), **settings)
    try:
        with open(log, "w") as output:
            code = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", "scripts/views_check.tcl"],
                                  stdout=output, stderr=subprocess.STDOUT, env=environment,
                                  timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        return [], [f"timed out after {arguments.timeout} s"], {}
    lines = log.read_text(errors="replace").splitlines()
    problems = [] if code == 0 else [f"openroad exited with {code}"]
    facts = {}
    inside = False
    for line in lines:
        if line == "views-check begin":
            inside = True
        elif line == "views-check end":
            inside = False
        elif line.startswith("views-check error"):
            problems.append(line[len("views-check "):])
        elif line.startswith("views-check "):
            key, _, value = line[len("views-check "):].partition(" ")
            facts[key] = value
        elif inside and MESSAGE.search(line.strip()):
            problems.append(line.strip())
        elif re.search(r"\[ERROR ", line):
            problems.append(line.strip())
    if "views-check begin" not in lines or "views-check end" not in lines:
        problems.append("the read-back did not run to its end")
    return lines, problems, facts


def named_list(value):
    count, _, names = value.partition(" ")
    return int(count), sorted(names.split())


# files, sizes and hashes

files = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v"]
files += [f"{DESIGN}_{name}.lib" for name in CORNERS.values()]
files += [f"{DESIGN}_{name}.spef" for name in CORNERS.values()]
files += [f"{DESIGN}_{mode}.sdc" for mode in MODES]
inventory = []
contents = {}
for name in files:
    path = views / name
    if not path.is_file() or path.stat().st_size == 0:
        judge(name, False, "missing or empty")
        inventory.append((name, 0, "", "missing"))
        continue
    digest = hashlib.sha256()
    content = hashlib.sha256()
    with open(path, "rb") as file:
        for number, line in enumerate(file):
            digest.update(line)
            if not (number < 10 and line.startswith(b"*DATE")):
                content.update(line)
    contents[name] = content.hexdigest()
    inventory.append((name, path.stat().st_size, digest.hexdigest(), ""))
shown = {}


def present(name):
    return any(entry[0] == name and not entry[3] for entry in inventory)


# LEF abstract

lef_pins = None
lef_signals = None
if present(f"{DESIGN}.lef"):
    _, problems, facts = session("lef", "lef")
    if "macro" in facts and "pins" in facts:
        kind, width, height = facts["macro"].split()
        count, lef_pins = named_list(facts["pins"])
        lef_signals = named_list(facts.get("signals", "0"))[1]
        text = f"macro {DESIGN}, {kind}, {float(width):.3f} x {float(height):.3f} um, {count} pins, " \
               f"{facts.get('obstructions', '?')} obstruction shapes"
    else:
        text = "no macro read"
        problems.append("no macro read")
    judge(f"{DESIGN}.lef", not problems, "; ".join([text] + problems))
    shown[f"{DESIGN}.lef"] = "; ".join([text] + problems)

# Liberty models

for corner, name in CORNERS.items():
    file = f"{DESIGN}_{name}.lib"
    if not present(file):
        continue
    _, problems, facts = session(f"liberty_{corner}", "liberty", FILE=str(views / file))
    text = "no cell read"
    if "pins" in facts:
        _, pins = named_list(facts["pins"])
        buses = {name for name in pins if any(other.startswith(name + "[") for other in pins)}
        pins = [name for name in pins if name not in buses]
        text = f"library {facts.get('library', '?')}, cell {DESIGN} with {len(pins)} pins ({len(buses)} buses expanded)"
        if lef_pins is not None and pins != lef_pins:
            problems.append(f"pins differ from the LEF: {sorted(set(pins) ^ set(lef_pins))[:6]}")
    else:
        problems.append(text)
    judge(file, not problems, "; ".join([text] + problems))
    shown[file] = "; ".join([text] + problems)

# netlist and parasitics, each SPEF on the netlist linked at its own corner

netlist_text = None
netlist_problems = []
for corner, name in CORNERS.items():
    file = f"{DESIGN}_{name}.spef"
    if not present(file) or not present(f"{DESIGN}.v"):
        continue
    _, problems, facts = session(f"spef_{corner}", "spef", CORNER=corner, FILE=str(views / file))
    if "ports" in facts and netlist_text is None:
        count, ports = named_list(facts["ports"])
        netlist_text = f"linked with the kit's cells at {name}, {facts.get('instances', '?')} instances, {count} ports"
        if lef_signals is not None and ports != lef_signals:
            netlist_problems.append(f"ports differ from the LEF's signal pins: "
                                    f"{sorted(set(ports) ^ set(lef_signals))[:6]}")
    if "unannotated" in facts:
        count, names = named_list(facts["unannotated"])
        ports, _ = named_list(facts.get("port_nets", "0"))
        unloaded, _ = named_list(facts.get("unloaded", "0"))
        text = (f"{count} nets unannotated, {ports} port nets (bond pad to pad cell, no wire), "
                f"{unloaded} nets without a load and {facts.get('unconnected', '?')} driver pins without a net "
                f"left aside")
        if "port_nets" not in facts:
            problems.append("port nets not reported")
        if "unloaded" not in facts:
            problems.append("nets without a load not reported")
        if count:
            problems.append(f"not every net annotated ({', '.join(names[:4])}{', ...' if count > 4 else ''})")
    else:
        text = "annotation not reported"
        problems.append(text)
    judge(file, not problems, "; ".join([text] + problems))
    shown[file] = "; ".join([text] + problems)

# The corners are extracted in sessions of their own, and a SPEF that equals
# the other one apart from its date carries one RC corner under two names.
spef_files = [f"{DESIGN}_{name}.spef" for name in CORNERS.values()]
if all(present(name) for name in spef_files):
    same = contents[spef_files[0]] == contents[spef_files[1]]
    judge("SPEF corners", not same, "the two SPEF files differ only in *DATE" if same else "the two SPEF files differ")
    if same:
        for name in spef_files:
            shown[name] += "; same parasitics as the other RC corner"

if present(f"{DESIGN}.v"):
    if netlist_text is None:
        netlist_problems.append("the netlist did not link")
    judge(f"{DESIGN}.v", not netlist_problems, "; ".join([netlist_text or "not linked"] + netlist_problems))
    shown[f"{DESIGN}.v"] = "; ".join([netlist_text or "not linked"] + netlist_problems)

# constraints, each mode on the netlist

for mode in MODES:
    file = f"{DESIGN}_{mode}.sdc"
    if not present(file) or not present(f"{DESIGN}.v"):
        continue
    _, problems, facts = session(f"sdc_{mode}", "sdc", FILE=str(views / file))
    text = f"clocks {facts['clocks']}" if "clocks" in facts else "no clocks reported"
    if "clocks" not in facts:
        problems.append(text)
    elif not problems:
        text = "read without a message, " + text
    judge(file, not problems, "; ".join([text] + problems))
    shown[file] = "; ".join([text] + problems)

# layout

file = f"{DESIGN}.gds"
if present(file):
    try:
        layout = klayout.Layout()
        layout.read(str(views / file))
        tops = [cell.name for cell in layout.top_cells()]
        box = layout.top_cells()[0].dbbox() if tops else None
        text = f"top cells {', '.join(tops)}; {layout.cells()} cells, {layout.layers()} layers"
        problems = [] if tops == [DESIGN] else [f"top cells {tops}, expected only {DESIGN}"]
        if box is not None:
            text += f", bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um"
    except Exception as failure:
        text = "not read"
        problems = [str(failure)]
    judge(file, not problems, "; ".join([text] + problems))
    shown[file] = "; ".join([text] + problems)

# record

failed = list(dict.fromkeys(name for name, ok, _ in results if not ok))
lines = [
    ".. generated by scripts/views_check.py (make views-check), edit the script rather than this file",
    "",
    "Hand-off views read back",
    "========================",
    "",
    f"This record is generated by ``scripts/views_check.py`` through ``make views-check`` from the views in "
    f"``{arguments.views}``. Each view was read back by the tool named in the table.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - File",
    "     - Bytes",
    "     - SHA-256",
    "     - Read back",
]
readers = {".gds": "KLayout", ".lef": "OpenROAD", ".lib": "OpenSTA", ".v": "OpenROAD", ".spef": "OpenSTA",
           ".sdc": "OpenSTA"}
for name, size, digest, missing in inventory:
    lines += [f"   * - ``{name}``", f"     - {size}", f"     - ``{digest}``" if digest else "     - none",
              f"     - {readers[Path(name).suffix]}: {missing or shown.get(name, 'not read')}"]
lines.append("")
if failed:
    lines.append(f"The check failed on {', '.join(failed)}.")
else:
    lines.append(f"Every one of the {len(files)} views was read back without a failure.")
Path(arguments.record).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.record).write_text("\n".join(lines) + "\n")

if failed:
    print(f"views-check FAIL  {len(failed)} of {len(files)} views")
    sys.exit(1)
print(f"views-check PASS  {len(files)} views read back, record in {arguments.record}")
