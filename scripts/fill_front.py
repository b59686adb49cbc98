import sys
import time
from itertools import product

import klayout.db as db

mode = sys.argv[1] if sys.argv[1] in ("--check", "--metal") else "--front"
arguments = sys.argv[2:] if mode != "--front" else sys.argv[1:]
checking = mode == "--check"
source = arguments[0]
target = None if checking else arguments[1]
started = time.time()
threads = 4

layout = db.Layout()
layout.read(source)
if len(layout.top_cells()) != 1:
    sys.exit(f"{source} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return round(value / dbu)


def layer(number, datatype):
    return layout.layer(number, datatype)


# fill patterns
# Both front-end fills share one lattice of 5.0 x 11.2 um: a row of Activ
# squares, then a row of GatPoly squares 1.1 um above and below, the
# AFil.c and GFil.d distance. Any subset of the sites is then clean.
lattice = (5.0, 11.2)
fills = {
    "Activ": {
        "layer": (1, 22),
        "box": (0.0, 0.0, 4.5, 4.5),  # AFil.a, AFil.a1, AFil.b
        "lattice": lattice,
        "near": {
            (1, 0): 0.42,  # AFil.c1
            (1, 22): 0.42,  # AFil.b
            (5, 0): 1.1,  # AFil.c
            (6, 0): 1.1,  # AFil.c
            (5, 22): 1.1,
            (31, 0): 1.0,  # AFil.d
            (32, 0): 1.0,  # AFil.d
            (26, 0): 1.0,  # AFil.e
            (46, 21): 1.5,  # AFil.i
        },
    },
    "GatPoly": {
        "layer": (5, 22),
        "box": (0.0, 5.6, 4.1, 10.1),  # GFil.a, GFil.b, GFil.c
        "lattice": lattice,
        "near": {
            (1, 0): 1.1,  # GFil.d
            (5, 0): 1.1,  # GFil.d
            (6, 0): 1.1,  # GFil.d
            (14, 0): 1.1,  # GFil.d
            (7, 21): 1.1,  # GFil.d
            (28, 0): 1.1,  # GFil.d
            (1, 22): 1.1,
            (5, 22): 0.8,  # GFil.c
            (31, 0): 1.1,  # GFil.e
            (32, 0): 1.1,  # GFil.e
            (26, 0): 1.1,  # GFil.f
        },
    },
    "Metal1": {
        "layer": (8, 22),
        "box": (0.0, 0.0, 4.0, 4.0),  # M1Fil.a1, M1Fil.a2
        "lattice": (5.0, 5.0),  # M1Fil.b
        "near": {
            (8, 0): 0.42,  # M1Fil.c
            (8, 2): 0.42,  # M1Fil.c
            (8, 22): 0.42,  # M1Fil.b
            (26, 0): 1.0,  # M1Fil.d
        },
    },
}

# metal top-up
# The kit's metal fill places its squares on a fixed grid, which misses most
# of the gaps between routed wires in the core. These fills run after it and
# take only what it left, so open areas keep the kit's sparser pattern.
# The distance to other fill is 0.6 um rather than the 0.42 um of MFil.b to
# leave the 2.0 um gaps of the kit's pattern on Metal3 to Metal5 empty.
metals = {
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
}
metal_pitch = 5.0
metal_piece = 4.58  # MFil.a2, MFil.b
metal_width = 1.0  # MFil.a1
metal_near = {
    0: 0.42,  # MFil.c
    2: 0.42,  # MFil.c
    22: 0.6,
    24: 0.42,
}
trans_distance = 1.0  # MFil.d

# density limits
window_size, window_step = 800.0, 400.0
limits = {
    ("Activ", "global"): ("AFil.g", 0.35, "AFil.g1", 0.55),
    ("Activ", "window"): ("AFil.g2", 0.25, "AFil.g3", 0.65),
    ("GatPoly", "global"): ("GFil.g", 0.15, None, 1.0),
    ("Metal1", "global"): ("M1.j", 0.35, "M1.k", 0.60),
    ("Metal1", "window"): ("M1Fil.h", 0.25, "M1Fil.k", 0.75),
}
for name in metals:
    limits[(name, "window")] = (f"M{name[-1]}Fil.h", 0.25, f"M{name[-1]}Fil.k", 0.75)

# Metal1 fill stays out of the rows like the other fills. The rows alone
# carry too little Metal1 for M1.j and, where filler cells prevail, for
# M1Fil.h, but the kit's metal fill covers them after this script, so these
# rules are judged on the finished layout only.
deferred = set()
if mode == "--front":
    deferred = {"M1.j", "M1Fil.h"} | {limits[(name, "window")][0] for name in metals}


class FillReceiver(db.TileOutputReceiver):
    def __init__(self, fill):
        self.scratch = db.Layout()
        self.scratch.dbu = dbu
        self.holder = self.scratch.create_cell("holder")
        self.site = self.scratch.create_cell("site")
        x1, y1, x2, y2 = (to_dbu(value) for value in fill["box"])
        self.box = db.Box(0, 0, x2 - x1, y2 - y1)
        self.site.shapes(self.scratch.layer(1, 0)).insert(self.box)
        pitch_x, pitch_y = (to_dbu(value) for value in fill["lattice"])
        self.steps = (db.Vector(pitch_x, 0), db.Vector(0, pitch_y))
        self.origin = db.Point(x1, y1)
        self.placed = db.Region()

    # A site belongs to the tile that holds its lower-left corner, so the
    # room reaches past the tile by one fill box.
    def put(self, ix, iy, tile, room, dbu, clip):
        self.holder.fill_region(room, self.site.cell_index(), self.box, *self.steps, self.origin)
        for instance in self.holder.each_inst():
            for trans in instance.cell_inst.each_trans():
                placed = self.box.transformed(trans)
                corner = placed.p1
                if tile.left <= corner.x < tile.right and tile.bottom <= corner.y < tile.top:
                    self.placed.insert(placed)
        self.holder.clear_insts()


class AreaReceiver(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, areas, dbu, clip):
        self.areas[(tile.left, tile.bottom)] = areas


added = {name: 0.0 for name in list(fills) + list(metals)}
if mode == "--front":

    # cells, seal ring and keep-out
    seal = None
    outlines = db.Region()
    logic = db.Region()
    masters = set()
    fillers = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA_"):
            continue
        if not cell.bbox(layer(39, 0)).empty():
            seal = cell
            continue
        outlines.insert(instance.bbox())
        masters.add(cell.cell_index())
        if cell.name.startswith("sg13g2_fill_"):
            fillers.add(cell.cell_index())
        else:
            logic.insert(instance.bbox())
    if seal is None:
        sys.exit("no seal ring (EdgeSeal 39/0) in the top cell")

    inner = db.Region(top.begin_shapes_rec(layer(39, 0))).merged().holes()

    # Every nofill mark blocks all three fills, because the keep-out carries
    # the marks of the metal layers only.
    nofill = db.Region()
    for info in layout.layer_infos():
        if info.datatype == 23 or (info.layer, info.datatype) == (160, 0):
            nofill.insert(top.begin_shapes_rec(layout.layer(info)))

    # Room for each fill, in tiles. A cell outline keeps the largest distance
    # of the fill, since any of those layers can reach the cell's edge.
    reach = 6.0
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.frame = top.dbbox()
    processor.tile_size(200.0, 200.0)
    processor.tile_border(reach + 2.0, reach + 2.0)
    processor.input("inner", inner)
    processor.input("nofill", nofill)
    processor.input("cells", outlines)
    processor.var("reach", to_dbu(reach))

    for number, datatype in sorted({key for fill in fills.values() for key in fill["near"]}):
        shapes = top.begin_shapes_rec(layer(number, datatype))
        shapes.unselect_cells(list(masters))
        processor.input(f"l{number}_{datatype}", shapes)

    receivers = {}
    for name, fill in fills.items():
        by_distance = {}
        for (number, datatype), distance in fill["near"].items():
            by_distance.setdefault(to_dbu(distance), []).append(f"l{number}_{datatype}")
        blocked = [f"cells.sized({to_dbu(max(fill['near'].values()))})", "nofill"]
        blocked += [f"({' + '.join(inputs)}).sized({distance})" for distance, inputs in sorted(by_distance.items())]
        receivers[name] = FillReceiver(fill)
        processor.output(name, receivers[name])
        processor.queue(f"_output({name}, (inner & _tile.sized(reach)) - {' - '.join(blocked)}, false)")
    processor.execute("front-end and Metal1 fill")

    for name, fill in fills.items():
        shapes = receivers[name].placed
        added[name] = shapes.area() * dbu * dbu
        top.shapes(layer(*fill["layer"])).insert(shapes)
        print(f"{name:8s} {shapes.count():8d} fill shapes, {added[name]:10.0f} um2")
    print(f"fill placed after {time.time() - started:.0f} s")

    # Metal1 between the rails
    # The window round the keep-out held 22.6% of Metal1 on the fourth
    # layout (M1Fil.h), since its rows are thin in logic and the 4 um squares
    # fit nowhere in a row. Boxes of 4.0 x 2.2 um go between the rails of the
    # rows, over filler cells, whose only Metal1 is those rails, and in the
    # core ring, placed after the squares and kept from them. Other cells
    # keep them 1 um away, as from the squares.
    rows = {"layer": (8, 22), "box": (0.0, 0.79, 4.0, 2.99), "lattice": (5.0, 3.78), "near": fills["Metal1"]["near"]}
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.frame = top.dbbox()
    processor.tile_size(200.0, 200.0)
    processor.tile_border(reach + 2.0, reach + 2.0)
    processor.input("inner", inner)
    processor.input("nofill", nofill)
    processor.input("cells", logic)
    rails = top.begin_shapes_rec(layer(8, 0))
    rails.unselect_all_cells()
    rails.select_cells(list(fillers))
    processor.input("rails", rails)
    for number, datatype in sorted(rows["near"]):
        shapes = top.begin_shapes_rec(layer(number, datatype))
        shapes.unselect_cells(list(masters))
        processor.input(f"l{number}_{datatype}", shapes)
    blocked = [f"cells.sized({to_dbu(max(rows['near'].values()))})", "nofill",
               f"rails.sized({to_dbu(rows['near'][(8, 0)])})"]
    blocked += [f"l{number}_{datatype}.sized({to_dbu(distance)})" for (number, datatype), distance in sorted(rows["near"].items())]
    receiver = FillReceiver(rows)
    processor.output("rows", receiver)
    processor.var("reach", to_dbu(reach))
    processor.queue(f"_output(rows, (inner & _tile.sized(reach)) - {' - '.join(blocked)}, false)")
    processor.execute("Metal1 fill between rails")
    shapes = receiver.placed
    added["Metal1"] += shapes.area() * dbu * dbu
    top.shapes(layer(*rows["layer"])).insert(shapes)
    print(f"{'Metal1':8s} {shapes.count():8d} fill shapes between rails, {shapes.area() * dbu * dbu:10.0f} um2")


class PieceReceiver(db.TileOutputReceiver):
    def __init__(self):
        self.placed = db.Region()

    def put(self, ix, iy, tile, pieces, dbu, clip):
        self.placed.insert(pieces)


if mode == "--metal":

    # Only cells drawn on Metal2 or above keep the metal fill out. Cells
    # confined to Metal1 cover nearly the whole core, and the kit's fill
    # already runs across them. The kit's fill cells (datatype 22) never count.
    upper = [index for index in layout.layer_indexes()
             if layout.get_info(index).layer in (10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134)
             and layout.get_info(index).datatype in (0, 2)]
    outlines = db.Region()
    masters = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA_") or not cell.bbox(layer(39, 0)).empty():
            continue
        if any(not cell.bbox(index).empty() for index in upper):
            outlines.insert(instance.bbox())
            masters.add(cell.cell_index())

    inner = db.Region(top.begin_shapes_rec(layer(39, 0))).merged().holes()
    trans = db.Region(top.begin_shapes_rec(layer(26, 0)))
    no_metal = db.Region(top.begin_shapes_rec(layer(160, 0)))

    # The opening can leave pieces that touch at a corner, and those pieces
    # are dropped because they fail MFil.a1 and MFil.b.
    # The lattice has the tile size as a multiple of its pitch, so no piece
    # crosses a tile edge and the clipped output is exact.
    tile = 200.0
    chip_box = top.dbbox()
    lattice_region = db.Region()
    pitch, piece = to_dbu(metal_pitch), to_dbu(metal_piece)
    for column in range(int(chip_box.right // metal_pitch) + 1):
        for row in range(int(chip_box.top // metal_pitch) + 1):
            lattice_region.insert(db.Box(column * pitch, row * pitch, column * pitch + piece, row * pitch + piece))

    reach = metal_pitch + 2.0
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.frame = chip_box
    processor.tile_origin(0.0, 0.0)
    processor.tile_size(tile, tile)
    processor.tile_border(reach, reach)
    processor.input("inner", inner)
    processor.input("cells", outlines)
    processor.input("trans", trans)
    processor.input("no_metal", no_metal)
    processor.input("lattice", lattice_region)
    processor.var("reach", to_dbu(reach))
    processor.var("half", to_dbu(metal_width / 2))
    processor.var("width", to_dbu(metal_width))
    processor.var("space", to_dbu(metal_near[2]))
    processor.var("outline_distance", to_dbu(trans_distance))
    processor.var("trans_distance", to_dbu(trans_distance))

    receivers = {}
    for name, number in metals.items():
        near = []
        for datatype, distance in metal_near.items():
            shapes = top.begin_shapes_rec(layer(number, datatype))
            shapes.unselect_cells(list(masters))
            processor.input(f"l{number}_{datatype}", shapes)
            near.append(f"l{number}_{datatype}.sized({to_dbu(distance)})")
        processor.input(f"l{number}_23", top.begin_shapes_rec(layer(number, 23)))
        blocked = ["cells.sized(outline_distance)", "trans.sized(trans_distance)", "no_metal",
                   f"l{number}_23"] + near
        receivers[name] = PieceReceiver()
        processor.output(name, receivers[name])
        processor.queue(f"var room = (inner & _tile.sized(reach)) - {' - '.join(blocked)}; "
                        f"var pieces = (room.sized(-half).sized(half) & lattice).sized(-half).sized(half); "
                        f"var pinched = pieces.width_check(width).polygons(1) + pieces.space_check(space).polygons(1); "
                        f"_output({name}, (pieces - pieces.interacting(pinched)) & _tile, true)")
    processor.execute("metal top-up")

    for name, number in metals.items():
        shapes = receivers[name].placed.merged()
        added[name] = shapes.area() * dbu * dbu
        top.shapes(layer(number, 22)).insert(shapes)
        print(f"{name:8s} {shapes.count():8d} fill shapes, {added[name]:10.0f} um2")
    print(f"metal fill placed after {time.time() - started:.0f} s")


# chip area as the deck takes it
chip = top.dbbox()
for key in ((189, 0), (39, 4)):
    index = layout.find_layer(*key)
    if index is not None and not top.dbbox(index).empty():
        chip = top.dbbox(index)
        break

# The processor keeps a reference to a region input only, so the region
# must outlive it.
chip_region = db.Region(chip.to_itype(dbu))


def tile_areas(origin, frame):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.frame = frame
    processor.tile_origin(*origin)
    processor.tile_size(window_step, window_step)
    numbers = [(1, 0), (1, 20), (1, 22), (5, 0), (5, 22), (8, 0), (8, 22), (8, 24)]
    numbers += [(number, datatype) for number in metals.values() for datatype in (0, 22, 24)]
    for number, datatype in numbers:
        processor.input(f"l{number}_{datatype}", layout, top.cell_index(), layer(number, datatype))
    processor.input("chip", chip_region)
    receiver = AreaReceiver()
    processor.output("areas", receiver)
    metal_areas = "".join(f", (((l{number}_0 + l{number}_22) - l{number}_24) & window).area"
                          for number in metals.values())
    processor.queue("var window = _tile & chip; "
                    "_output(areas, [window.area, "
                    "((l1_0 + l1_20 + l1_22) & window).area, "
                    "((l5_0 + l5_22) & window).area, "
                    f"(((l8_0 + l8_22) - l8_24) & window).area{metal_areas}], false)")
    processor.execute("density tiles")
    return receiver.areas


# Windows follow the deck: 800 um squares on a 400 um step from the
# lower-left corner, and one more row and column flush with the top and
# right edges where the step does not reach them. Tiles of one step are
# measured on both grids and summed four to a window.
starts = {}
for axis, low, high in (("x", chip.left, chip.right), ("y", chip.bottom, chip.top)):
    count = max(1 + int((high - low - window_size) // window_step), 1)
    starts[axis] = [low + index * window_step for index in range(count)]
    if high > starts[axis][-1] + window_size:
        starts[axis].append(max(high - window_size, low))

tiles = {}
for x_start, y_start in {(starts["x"][0], starts["y"][0]), (starts["x"][-1], starts["y"][0]),
                         (starts["x"][0], starts["y"][-1]), (starts["x"][-1], starts["y"][-1])}:
    tiles.update(tile_areas((x_start, y_start), db.DBox(x_start, y_start, chip.right, chip.top)))

step = to_dbu(window_step)
base = [areas for (x, y), areas in tiles.items()
        if (x - to_dbu(chip.left)) % step == 0 and (y - to_dbu(chip.bottom)) % step == 0]
measured = {}
layers = list(fills) + list(metals)
for position, name in enumerate(layers, 1):
    measured[(name, "global")] = [(chip, sum(areas[position] for areas in base) / sum(areas[0] for areas in base))]
    measured[(name, "window")] = []
for x_start, y_start in product(starts["x"], starts["y"]):
    corners = [(to_dbu(x_start) + dx, to_dbu(y_start) + dy) for dx, dy in product((0, step), (0, step))]
    parts = [tiles[corner] for corner in corners if corner in tiles]
    box = db.DBox(x_start, y_start, x_start + window_size, y_start + window_size) & chip
    for position, name in enumerate(layers, 1):
        ratio = sum(part[position] for part in parts) / sum(part[0] for part in parts)
        measured[(name, "window")].append((box, ratio))

failures = []
for (name, scope), values in measured.items():
    ratios = [ratio for _, ratio in values]
    line = f"{name:8s} {scope:6s} density {min(ratios):6.1%} to {max(ratios):6.1%}"
    if scope == "global" and added[name]:
        line += f", {ratios[0] - added[name] / chip.area():.1%} before fill"
    print(line)
    low_rule, low, high_rule, high = limits.get((name, scope), (None, 0.0, None, 1.0))
    for box, ratio in values:
        if low_rule and ratio < low:
            message = f"{low_rule}: {name} density {ratio:.2%} below {low:.0%} in {box}"
            if low_rule in deferred:
                print(f"note  {message}, left to the metal fill")
            else:
                failures.append(message)
        if high_rule and ratio > high:
            failures.append(f"{high_rule}: {name} density {ratio:.2%} above {high:.0%} in {box}")
print(f"density measured after {time.time() - started:.0f} s")

if failures:
    for line in failures:
        print(f"FAIL  {line}")
    sys.exit(f"{source}: {len(failures)} density limits missed")

if target:
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(target, options)
    print(f"{target} written after {time.time() - started:.0f} s")
