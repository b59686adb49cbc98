"""Fit the flow's layer and via RC to the sign-off's extraction of a routed design.

Run inside OpenROAD's Python (openroad -python -no_init -exit scripts/calibrate_rc.py)
with ODB, SPEF (the slow corner's, whose C_UNIT carries the corner's scaling),
OUTPUT (the Tcl file to write) and optional DETOUR_SIGNAL / DETOUR_CLOCK.
"""

import os
import re
import sys

import numpy
import odb

odb_path = os.environ["ODB"]
spef_path = os.environ["SPEF"]
output = os.environ["OUTPUT"]
detour_signal = float(os.environ.get("DETOUR_SIGNAL", "1.0"))
detour_clock = float(os.environ.get("DETOUR_CLOCK", "1.0"))

# the sign-off's cut resistances in ohms, and its capacitance scaling
cut_ohms = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}
fast_over_slow = 0.88 / 1.12
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# routed length per layer and series via resistance of each net
routed = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lengths = dict.fromkeys(layers, 0.0)
    via_ohms = 0.0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape.getBox()
            if shape.shape.isVia():
                via = shape.shape.getTechVia()
                if via is None:
                    via = shape.shape.getVia()
                cuts = [b for b in via.getBoxes() if b.getTechLayer() is not None
                        and b.getTechLayer().getType() == "CUT"]
                if not cuts:
                    sys.exit(f"via without cuts on {net.getName()}")
                name = cuts[0].getTechLayer().getName()
                if name not in cut_ohms:
                    sys.exit(f"unknown cut layer {name} on {net.getName()}")
                via_ohms += cut_ohms[name] / len(cuts)
            else:
                layer = shape.layer.getName()
                if layer not in lengths:
                    sys.exit(f"signal wire on {layer} ({net.getName()})")
                width = min(box.dx(), box.dy())
                lengths[layer] += (max(box.dx(), box.dy()) - width) / dbu
    routed[net.getName().replace("\\", "")] = (net.getSigType() == "CLOCK", lengths, via_ohms)

# total wire capacitance (fF) and resistance (ohm) of each net in the SPEF, names
# compared without escapes, which the SPEF and the database place differently
names = {}
extracted = {}
c_unit = None
with open(spef_path) as spef:
    section = None
    net = None
    for line in spef:
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            c_unit = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            section = "names"
        elif line.startswith("*D_NET"):
            fields = line.split()
            net = names.get(fields[1], fields[1]).replace("\\", "")
            extracted[net] = [float(fields[2]) * c_unit, 0.0]
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            section = None
        elif line.startswith("*END"):
            section = None
            net = None
        elif section == "names" and re.match(r"\*\d+\s", line):
            key, value = line.split()[:2]
            names[key] = value
        elif section == "res" and line.strip():
            extracted[net][1] += float(line.split()[3])
if c_unit is None:
    sys.exit("no C_UNIT in the SPEF")

# least-squares fit per layer, nets with routed wire on both sides
rows = []
capacitance = []
resistance = []
clock = []
missing = 0
for name, (is_clock, lengths, via_ohms) in routed.items():
    if name not in extracted:
        missing += 1
        continue
    total = sum(lengths.values())
    if total < 1.0:
        continue
    rows.append([lengths[layer] for layer in layers])
    capacitance.append(extracted[name][0])
    resistance.append(extracted[name][1] - via_ohms)
    clock.append(is_clock)
if missing > 0.01 * len(routed):
    sys.exit(f"{missing} of {len(routed)} routed nets not in the SPEF, such as {[n for n in routed if n not in extracted][:5]}")

matrix = numpy.array(rows)
capacitance = numpy.array(capacitance)
resistance = numpy.array(resistance)
clock = numpy.array(clock)
used = matrix.sum(axis=0) > 100.0


def fit(values):
    solution = numpy.zeros(len(layers))
    solution[used] = numpy.linalg.lstsq(matrix[:, used], values, rcond=None)[0]
    return solution


cap_per_um = fit(capacitance)
res_per_um = fit(resistance)
if (cap_per_um[used] <= 0).any() or (res_per_um[used] <= 0).any():
    sys.exit(f"fit gave a non-positive value: C {cap_per_um}, R {res_per_um}")

predicted = matrix @ cap_per_um
error = numpy.abs(predicted - capacitance).sum() / capacitance.sum()
print(f"nets fitted: {len(rows)} ({clock.sum()} clock), capacitance fit error {100 * error:.1f}% of total")
for index, layer in enumerate(layers):
    print(f"{layer}: {matrix[:, index].sum() / 1000:.0f} mm routed, "
          f"{cap_per_um[index]:.4f} fF/um, {res_per_um[index]:.4f} ohm/um")


# average over the routed length of each class, for the placement estimate
def mean_rc(selected, detour):
    share = matrix[selected].sum(axis=0)
    share = share / share.sum()
    return (detour * (share * res_per_um).sum(), detour * (share * cap_per_um).sum())


signal_rc = mean_rc(~clock, detour_signal)
clock_rc = mean_rc(clock, detour_clock)

# OpenROAD takes kohm/um and pF/um
with open(output, "w") as tcl:
    tcl.write(f"# generated by scripts/calibrate_rc.py (make calibrate-rc) from {os.path.basename(spef_path)}\n")
    tcl.write(f"# of {os.path.basename(odb_path)}: {len(rows)} nets, capacitance fit error {100 * error:.1f}%\n")
    tcl.write(f"# placement estimate detour: signal {detour_signal:.3f}, clock {detour_clock:.3f}\n")
    for corner, scale in (("slow", 1.0), ("fast", fast_over_slow)):
        tcl.write(f"\nproc calibrated_rc_{corner} {{corner}} {{\n")
        for index, layer in enumerate(layers):
            if used[index]:
                tcl.write(f"  set_layer_rc -corner $corner -layer {layer} "
                          f"-resistance {res_per_um[index] / 1000:.6e} "
                          f"-capacitance {scale * cap_per_um[index] / 1000:.6e}\n")
        for via, ohms in cut_ohms.items():
            tcl.write(f"  set_layer_rc -corner $corner -via {via} -resistance {ohms / 1000:.4e}\n")
        tcl.write(f"  set_wire_rc -corner $corner -signal -resistance {signal_rc[0] / 1000:.6e} "
                  f"-capacitance {scale * signal_rc[1] / 1000:.6e}\n")
        tcl.write(f"  set_wire_rc -corner $corner -clock -resistance {clock_rc[0] / 1000:.6e} "
                  f"-capacitance {scale * clock_rc[1] / 1000:.6e}\n")
        tcl.write("}\n")
print(f"wrote {output}")
