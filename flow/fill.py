import argparse
import fnmatch
import multiprocessing
import sys
import time

import klayout.db as db

# cells that take no fill of any kind inside their outline
BLOCKS = ["RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Filler*", "sg13g2_Corner", "bondpad_*"]
SEAL_RING = "sealring"

# margins, um
SEAL_MARGIN = 10.0
KEEPOUT_MARGIN = 1.0
BLOCK_MARGIN = 1.0
DEVICE_MARGIN = 1.5

GRID = 0.005
TILE = 100.0

# layers of the devices that Activ and GatPoly fill keeps off
DEVICE_LAYERS = [(1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                 (31, 0), (32, 0), (44, 0), (46, 21)]

# Activ square with a GatPoly bar across it and 0.2 um end caps, on a 5 um pitch
FEOL_PITCH = (5.0, 5.0)
ACTIV_FILL = (0.7, 0.5, 4.3, 4.5)
POLY_FILL = (0.5, 1.0, 4.5, 4.0)

# metal fill by layer
#
# The first pass lays squares on the pitch and takes the smallest side that
# brings a tile to its target density, so that open ground keeps the global
# density under 60%. Later passes fill what is left with the shapes listed.
THIN_METAL = dict(target=0.4, space=0.42, pitch=5.0, squares=[2.5, 2.8, 3.1, 3.4, 3.7, 4.0, 4.3, 4.58],
                  shapes=[(1.0, 4.58), (4.58, 1.0), (2.0, 2.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)])
THICK_METAL = dict(target=0.4, space=3.0, pitch=13.0, squares=[5.0, 6.0, 7.0, 8.0, 9.0, 10.0],
                   shapes=[(5.0, 10.0), (10.0, 5.0), (5.0, 5.0)])

# Metal2 carries few wires over the cells, so it gets a higher target to keep
# its global density clear of the 35% minimum. TopMetal2 is drawn over 24% of
# the die, under its 25% minimum, so the top metals are filled as well.
METALS = [(8, THIN_METAL), (10, dict(THIN_METAL, target=0.5)), (30, THIN_METAL), (50, THIN_METAL),
          (67, THIN_METAL), (126, THICK_METAL), (134, THICK_METAL)]
TRANS = (26, 0)
TRANS_SPACE = 4.9
NO_METAL_FILL = (160, 0)
NO_FILL_DATATYPES = (23, 24)
FILL_DATATYPE = 22


def log(text):
    print(f"[{time.strftime('%H:%M:%S')}] {text}", flush=True)


def find_layers(layout, specs):
    indexes = [layout.find_layer(layer, datatype) for layer, datatype in specs]
    return [index for index in indexes if index is not None]


def flat(layout, top, layers, area=None, skip=()):
    region = db.Region()
    for index in layers:
        shapes = db.RecursiveShapeIterator(layout, top, index, area) if area else top.begin_shapes_rec(index)
        shapes.unselect_cells(list(skip))
        region.insert(shapes)
    return region


def fill_cell(layout, name, shapes):
    cell = layout.cell(name) or layout.create_cell(name)
    for (layer, datatype), corners in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*corners))
    return cell.cell_index()


def metal_cells(layout, layer, rule):
    margin = [(rule["pitch"] - side) / 2 for side in rule["squares"]]
    boxes = [(f"square{side:g}", (edge, edge, edge + side, edge + side)) for side, edge in zip(rule["squares"], margin)]
    boxes += [(f"{width:g}x{height:g}", (0, 0, width, height)) for width, height in rule["shapes"]]
    cells = []
    for name, corners in boxes:
        cell = fill_cell(layout, f"fill_metal{layer}_{name}", [((layer, FILL_DATATYPE), corners)])
        cells.append((cell, db.DBox(*corners).to_itype(layout.dbu)))
    return cells


def fill_column(task):
    layer, rule, x = task
    dbu = design.dbu
    drawn = find_layers(design, [(layer, 0), (layer, 2)] + [(layer, datatype) for datatype in NO_FILL_DATATYPES])
    holder = db.Layout()
    holder.dbu = dbu
    column = holder.create_cell("column")
    half = round(rule["space"] / 2 / dbu)
    pitch = round(rule["pitch"] / dbu)
    cells = metal_cells(holder, layer, rule)
    count = len(rule["squares"])
    squares = [(cell, db.Box(0, 0, pitch, pitch), shape.area() / pitch ** 2) for cell, shape in cells[:count]]
    others = [(cell, shape.enlarged(db.Vector(half, half)), None) for cell, shape in cells[count:]]
    step = round(TILE / dbu)
    open_area = allowed - blocks.sized(2 * half)
    for y in range(die.bottom, die.top, step):
        tile = db.Box(x, y, x + step, y + step)
        free = open_area & db.Region(tile)
        if free.is_empty():
            continue
        metal = flat(design, top, drawn, tile.enlarged(db.Vector(step // 10, step // 10)), blocked_cells)
        need = rule["target"] * tile.area() - (metal & db.Region(tile)).area()
        free -= metal.sized(half)
        free -= no_metal
        if need <= 0 or free.is_empty():
            continue
        first = next((square for square in squares if square[2] * free.area() >= need), squares[-1])
        for cell, footprint, _ in [first] + others:
            if free.is_empty() or need <= 0:
                break
            before = free.area()
            column.fill_region(free, cell, footprint, None, free, db.Vector(), free)
            need -= (before - free.area()) * holder.cell(cell).bbox().area() / footprint.area()
    arrays = []
    for instance in column.each_inst():
        array = instance.cell_inst
        arrays.append((instance.cell.name, array.trans.disp.x, array.trans.disp.y,
                       array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
    return arrays


parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--keepout", action="append", default=[], help="x0 y0 x1 y1 in um, kept free of all fill")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
keepouts = [[float(value) for value in text.split()] for text in args.keepout]
if any(len(corners) != 4 for corners in keepouts):
    sys.exit(f"a keep-out needs four coordinates in um: {args.keepout}")

design = db.Layout()
design.read(args.input)
top = design.top_cell()
dbu = design.dbu
die = top.bbox()
log(f"read {args.input}, top cell {top.name}")

# seal ring, blocks and cells
seal, blocks, cells, blocked_cells = db.Region(), db.Region(), db.Region(), set()
devices = find_layers(design, DEVICE_LAYERS)
for instance in top.each_inst():
    child = instance.cell
    if child.name == SEAL_RING:
        for index in design.layer_indexes():
            if design.get_info(index).datatype == 0:
                seal.insert(db.Region(child.begin_shapes_rec(index)).transformed(instance.cplx_trans))
    elif any(fnmatch.fnmatch(child.name, pattern) for pattern in BLOCKS):
        blocks.insert(instance.bbox())
        blocked_cells.add(child.cell_index())
    elif any(not child.bbox(index).empty() for index in devices):
        cells.insert(instance.bbox())
blocks.merge()
cells.merge()

# area open to fill, inside the seal ring's innermost hole
holes = [db.Polygon(list(polygon.each_point_hole(hole))) for polygon in seal.merged().each() for hole in range(polygon.holes())]
inside = db.Region(min(holes, key=lambda hole: hole.area()) if holes else die).sized(-round(SEAL_MARGIN / dbu))
keepout = db.Region()
for corners in keepouts:
    keepout.insert(db.DBox(*corners).to_itype(dbu))
allowed = inside - keepout.sized(round(KEEPOUT_MARGIN / dbu)) - blocks.sized(round(BLOCK_MARGIN / dbu))
allowed -= flat(design, top, find_layers(design, [TRANS]), skip=blocked_cells).sized(round(TRANS_SPACE / dbu))
no_metal = flat(design, top, find_layers(design, [NO_METAL_FILL]), skip=blocked_cells)
log(f"{allowed.area() * dbu * dbu / 1e6:.3f} of {die.area() * dbu * dbu / 1e6:.3f} mm2 open to fill")

# Activ and GatPoly between the cells and the blocks
margin = round(DEVICE_MARGIN / dbu)
feol = allowed - blocks.sized(margin) - cells.sized(margin)
for index in devices:
    feol -= db.Region(top.shapes(index)).sized(margin)
feol_cell = fill_cell(design, "fill_activ", [((1, FILL_DATATYPE), ACTIV_FILL), ((5, FILL_DATATYPE), POLY_FILL)])
top.fill_region(feol, feol_cell, db.DBox(0, 0, *FEOL_PITCH).to_itype(dbu), None, None, db.Vector(), None)
tiles = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == feol_cell)
die_area = die.to_dtype(dbu).area()
log(f"Activ fill {tiles * db.DBox(*ACTIV_FILL).area() / die_area:.2%} "
    f"and GatPoly fill {tiles * db.DBox(*POLY_FILL).area() / die_area:.2%} of the die")

# metals, one column of tiles per task
tasks = [(layer, rule, x) for layer, rule in METALS for x in range(die.left, die.right, round(TILE / dbu))]
with multiprocessing.get_context("fork").Pool(args.threads) as pool:
    results = pool.map(fill_column, tasks, chunksize=1)
indexes, shape_area = {}, {}
for layer, rule in METALS:
    for index, shape in metal_cells(design, layer, rule):
        indexes[design.cell(index).name] = index
        shape_area[index] = shape.area()

# Instances go in between start_changes and end_changes, since an update of
# the hierarchy after each one would take hours.
area = {layer: 0 for layer, _ in METALS}
design.start_changes()
for (layer, _, _), arrays in zip(tasks, results):
    for name, x, y, ax, ay, bx, by, na, nb in arrays:
        array = db.CellInstArray(indexes[name], db.Trans(db.Vector(x, y)), db.Vector(ax, ay), db.Vector(bx, by), na, nb)
        top.insert(array)
        area[layer] += array.size() * shape_area[indexes[name]]
design.end_changes()
for layer, _ in METALS:
    log(f"Metal {layer}/{FILL_DATATYPE} fill {area[layer] / die.area():.2%} of the die")

# fill_region places a pattern freely, so check that it kept to the grid
grid = round(GRID / dbu)
fill_cells = set(indexes.values()) | {feol_cell}
off_grid = 0
for instance in top.each_inst():
    array = instance.cell_inst
    if instance.cell_index in fill_cells:
        off_grid += any(value % grid for value in (array.trans.disp.x, array.trans.disp.y, array.a.x, array.a.y, array.b.x, array.b.y))
if off_grid:
    sys.exit(f"{off_grid} fill arrays lie off the {GRID} um grid")

for index in indexes.values():
    if design.cell(index).parent_cells() == 0:
        design.delete_cell(index)
design.write(args.output)
log(f"wrote {args.output}")
