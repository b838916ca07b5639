import sys
import time

import klayout.db as db

input_file = globals()["input"]
output_file = globals()["output"]


def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


def um(value):
    return round(value / layout.dbu)


def area(region):
    return region.area() * layout.dbu * layout.dbu


start = time.time()
layout = db.Layout()
layout.read(input_file)
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells in {input_file}")
top = layout.top_cell()

# FILL AREA

# Fill stays inside the seal ring, 5 um off its inner edge (Seal.b asks
# 4.9 um of every Activ from the ring).
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
inside = seal.holes()
if inside.is_empty():
    fail("no seal ring (EdgeSeal 39/0) round the die")
inside = inside.sized(-um(5.0))


def is_fill(cell):
    return cell.child_cells() == 0 and all(
        layout.get_info(index).datatype == 22 for index in layout.layer_indexes() if not cell.shapes(index).is_empty())


# Pads, their fillers, bond pads and macros are blocks, told from standard
# cells by their size, and no fill enters them. Standard cells only keep the
# front-end fill out, while metal fill may pass over them at its spacing to
# their own shapes.
blocks = db.Region()
cells = db.Region()
block_cells = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA") or is_fill(cell):
        continue
    box = instance.bbox()
    if inside.bbox().inside(box):
        continue
    cells.insert(box)
    if min(box.width(), box.height()) > um(10.0) or max(box.width(), box.height()) > um(50.0):
        blocks.insert(box)
        block_cells.add(cell.cell_index())
cells.merge()
blocks.merge()
print(f"fill: {len(block_cells)} block masters, cells cover {area(cells) / 1e6:.3f} mm2")


def fill_cell(name, boxes):
    if layout.cell(name) is not None:
        fail(f"cell {name} exists already")
    cell = layout.create_cell(name)
    for (layer, datatype), box in boxes:
        cell.shapes(layout.layer(layer, datatype)).insert(box)
    return cell


def place(region, cell, footprint, step_x, step_y, margin):
    top.fill_region_multi(region, cell.cell_index(), footprint,
                          db.Vector(step_x, 0), db.Vector(0, step_y),
                          db.Vector(margin, margin), None, db.Box())
    return sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())


# ACTIV AND GATPOLY

# One tile holds an Activ square under a GatPoly square that overlaps it
# by 0.2 um all round (GFil.j asks 0.18). Tiles keep 1.2 um from every cell
# outline, which covers the 1.1 um that Activ and GatPoly fill need from the
# cells' Activ, GatPoly, Cont, pSD and NWell.
activ_size = um(3.6)
poly_size = um(4.0)
tile_pitch = um(5.0)
overhang = (poly_size - activ_size) // 2
front_tile = fill_cell("fill_activ_gatpoly", [
    ((1, 22), db.Box(overhang, overhang, overhang + activ_size, overhang + activ_size)),
    ((5, 22), db.Box(0, 0, poly_size, poly_size)),
])
front_area = inside - cells.sized(um(1.2))
count = place(front_area, front_tile, db.Box(0, 0, poly_size, poly_size), tile_pitch, tile_pitch, um(1.0))
print(f"fill: {count} Activ and GatPoly tiles, {count * activ_size * activ_size * layout.dbu ** 2 / 1e6:.3f} mm2 of Activ")

# METAL1 TO METAL5

# The routing leaves gaps between wires, and the fill takes every part of
# them where 1 um of metal fits at 0.42 um (MFil.c) from the layer's own
# shapes and 2 um from blocks. A grid of cuts breaks it into pieces below
# the 5 um that MFil.a2 allows. The pads and SRAMs carry much Metal3 to
# Metal5 and little Metal2, so Metal1 and Metal2 get 0.6 um cuts on a 4 um
# pitch (72% of an open area, 85% of a channel between wires) to reach the
# global minimum, and Metal3 to Metal5 get 0.9 um cuts on 3.5 um (55% and
# 74%) to stay below the global maximum. Pieces that end up narrower than
# 1 um (MFil.a1) or closer than 0.42 um to each other (MFil.b) are dropped.
metals = [(1, 8, 4.0, 0.6), (2, 10, 4.0, 0.6), (3, 30, 3.5, 0.9), (4, 50, 3.5, 0.9), (5, 67, 3.5, 0.9)]
fill_width = um(1.0)
fill_space = um(0.42)
half = fill_width // 2
die = inside.bbox()
for level, number, pitch, width in metals:
    cuts = db.Region()
    for x in range(die.left, die.right, um(pitch)):
        cuts.insert(db.Box(x, die.bottom, x + um(width), die.top))
    for y in range(die.bottom, die.top, um(pitch)):
        cuts.insert(db.Box(die.left, y, die.right, y + um(width)))

    shapes = db.RecursiveShapeIterator(layout, top, [layout.layer(info) for info in layout.layer_infos() if info.layer == number])
    shapes.unselect_cells(list(block_cells))
    metal = db.Region(shapes)
    free = inside - blocks.sized(um(2.0)) - metal.sized(fill_space)
    pieces = (free.sized(-half).sized(half) - cuts).sized(-half).sized(half)

    # A check between two corners gives an edge pair of two points, whose
    # polygon is empty and selects nothing, so each marker is grown by one
    # database unit before it picks its pieces.
    crowded = pieces.space_check(fill_space).polygons(1)
    pieces -= pieces.interacting(crowded)

    # The opening leaves necks under 1 um where a gap narrows at an angle,
    # so every piece that still has one is dropped whole.
    narrow = pieces.width_check(fill_width).polygons(1)
    pieces -= pieces.interacting(narrow)
    top.shapes(layout.layer(number, 22)).insert(pieces)
    print(f"fill: Metal{level}: {pieces.count()} pieces, {area(pieces) / 1e6:.3f} mm2 ({time.time() - start:.0f} s)")

writer = db.SaveLayoutOptions()
writer.write_context_info = False
layout.write(output_file, writer)
print(f"fill: wrote {output_file} in {time.time() - start:.0f} s")
