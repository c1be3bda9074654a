# ============================================================================
# chip_fill.py  --  density fill of the chip GDS, in tiles
# ============================================================================
# The kit's filler works on the whole die at once and derives its Activ
# keep-out from every device layer, which is slow at this size. Fill is drawn
# here tile by tile, with cell outlines as the Activ keep-out.
import os
import time

import klayout.db as db

in_file = os.environ["GDS_IN"]
out_file = os.environ["GDS"]
tile_um = float(os.environ.get("TILE", "250"))

layout = db.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# ----------------------------------------------------------------------------
# Fill shapes and rules (um)
# ----------------------------------------------------------------------------
# name: (GDS layer, datatypes that block fill, space to them, style).
# Square fill is drawn twice, large squares first and small ones in what is
# left. Metal2 takes cut fill instead, because the block's routing leaves it
# below the density limits with squares.
metals = {
    "Metal1": (8, [0, 2, 4], 0.5, "squares"),
    "Metal2": (10, [0, 2, 4], 0.5, "cut"),
    "Metal3": (30, [0, 2, 4], 0.5, "squares"),
    "Metal4": (50, [0, 2, 4], 0.5, "squares"),
    "Metal5": (67, [0, 2, 4], 0.5, "squares"),
}
# square size, pitch
metal_large = (3.5, 5.0)
metal_small = (1.0, 1.42)
metal_gap = 0.42

# cut fill: the free area in 5 um cells, 0.42 um apart
cut_cell = 5.0
cut_width = 1.0
cut_space = 0.42

tops = {
    "TopMetal1": (126, [0, 2, 4], 3.05),
    "TopMetal2": (134, [0, 2, 4], 3.05),
}
top_box = (5.0, 10.0)
top_pitch = (8.05, 13.05)

# One Activ block and one GatPoly strip per 5.0 x 6.9 um cell, 1.1 um apart.
# The strip is 1.7 um high at the cost of 0.4 um of Activ, because with
# 1.3 um run R9b's chip had 14.77% GatPoly against the 15% minimum (GFil.g)
# and Activ had two points to spare.
front_cell = (5.0, 6.9)
activ_box = (0.8, 0.0, 4.2, 3.0)
poly_box = (0.4, 4.1, 4.6, 5.8)
front_space = 1.1

tile_edge = 0.3
fill_datatype = 22
nofill_datatype = 23
seal_layer = layout.find_layer(39, 0)
no_metal_fill = layout.find_layer(160, 0)

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------
holder = layout.create_cell("fill_holder")


def pattern(name, shapes):
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(layer, fill_datatype)).insert(db.DBox(*box))
    return cell


large_cells = {}
small_cells = {}
for name, (number, _, _, style) in metals.items():
    if style != "squares":
        continue
    large_cells[name] = pattern(f"fill_{name}_large", [(number, (0, 0, metal_large[0], metal_large[0]))])
    small_cells[name] = pattern(f"fill_{name}_small", [(number, (0, 0, metal_small[0], metal_small[0]))])
top_cells = {name: pattern(f"fill_{name}", [(number, (0, 0) + top_box)]) for name, (number, _, _) in tops.items()}
front = pattern("fill_front", [(1, activ_box), (5, poly_box)])

# ----------------------------------------------------------------------------
# Areas kept free
# ----------------------------------------------------------------------------
# Fill lies inside the seal ring. Pads, bond pads and corner cells get none.
# Activ and GatPoly also stay clear of every cell outline, so they never meet
# a device layer.
die = top.bbox()
seal = db.Region(top.begin_shapes_rec(seal_layer)).merged()
inside = seal.holes() if not seal.is_empty() else db.Region(die)

# A hardened block's outlines are those of its own cells once its GDS is
# merged, so Activ and GatPoly fill can use its halos and channels.
blocks = os.environ.get("BLOCKS", "bbrx_core").split()

pads = db.Region()
cells = db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA_"):
        continue
    children = [child for child in inst.cell.each_inst() if not child.cell.name.startswith("VIA_")]
    if name in blocks and children:
        for child in children:
            cells.insert(child.bbox().transformed(inst.trans))
        continue
    cells.insert(inst.bbox())
    if name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Filler") \
            or name.startswith("sg13g2_Corner") or name.startswith("bondpad"):
        pads.insert(inst.bbox())
pads = pads.merged()
cells = cells.merged().sized(um(front_space)) + seal.sized(um(front_space))


def blocking(number, datatypes, box):
    region = db.Region()
    for datatype in datatypes + [nofill_datatype]:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_touching(index, box))
    return region.merged()


def fill(cell, region, size, pitch_x, pitch_y, origin=db.Point(0, 0)):
    if region.is_empty():
        return
    holder.fill_region(region, cell.cell_index(), db.Box(0, 0, um(size[0]), um(size[1])),
                       db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)), origin)


def opened(region):
    half = um(cut_width / 2)
    return region.sized(-half).sized(half)


def cut_lines(box, vertical):
    pitch = um(cut_cell + cut_space)
    lines = db.Region()
    low, high = (box.left, box.right) if vertical else (box.bottom, box.top)
    for start in range(low // pitch * pitch + um(cut_cell), high, pitch):
        if vertical:
            lines.insert(db.Box(start, box.bottom, start + um(cut_space), box.top))
        else:
            lines.insert(db.Box(box.left, start, box.right, start + um(cut_space)))
    return lines


def cut_fill(number, free, box):
    # Rows of the die-wide 5 um grid first, then columns only where a piece
    # is still too wide, so that narrow gaps between routes stay whole.
    # Opening after each cut drops slivers under the minimum width.
    rows = opened(free) - cut_lines(box, False)
    # with_bbox_width needs all three arguments: given two, it takes the
    # second as the inverse flag and keeps every piece
    narrow = rows.with_bbox_width(0, um(cut_cell) + 1, False)
    wide = rows.with_bbox_width(0, um(cut_cell) + 1, True)
    pieces = opened(narrow + (wide - cut_lines(box, True))).rectilinear()
    holder.shapes(layout.layer(number, fill_datatype)).insert(pieces)


# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
start = time.time()
tile = um(tile_um)
count = 0
for x in range(die.left, die.right, tile):
    for y in range(die.bottom, die.top, tile):
        box = db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
        # Fill of two tiles is not spaced against each other, so each keeps
        # clear of its tile's edges.
        area = (inside & db.Region(box.enlarged(-um(tile_edge), -um(tile_edge)))) - pads
        if area.is_empty():
            continue
        count += 1
        search = box.enlarged(um(5), um(5))
        metal_free = area
        if no_metal_fill is not None:
            metal_free = area - db.Region(top.begin_shapes_rec_touching(no_metal_fill, search))

        for name, (number, datatypes, space, style) in metals.items():
            free = metal_free - blocking(number, datatypes, search).sized(um(space))
            if style == "cut":
                cut_fill(number, free, box)
                continue
            fill(large_cells[name], free, (metal_large[0],) * 2, metal_large[1], metal_large[1])
            placed = db.Region(holder.begin_shapes_rec_touching(layout.layer(number, fill_datatype), search))
            left = free - placed.sized(um(metal_gap))
            # small squares find their own grid in each gap
            fill(small_cells[name], left, (metal_small[0],) * 2, metal_small[1], metal_small[1], None)

        for name, (number, datatypes, space) in tops.items():
            free = metal_free - blocking(number, datatypes, search).sized(um(space))
            fill(top_cells[name], free, top_box, *top_pitch)

        fill(front, area - cells, front_cell, *front_cell)

# flat in the top cell, as the sign-off decks expect (flatten drops the
# pattern cells)
holder.flatten(True)
for index in layout.layer_indexes():
    shapes = holder.shapes(index)
    if shapes.size():
        top.shapes(index).insert(shapes)
holder.delete()

# Gaps that touch at a corner get squares of their own, and an opening can
# leave two pieces where a narrow neck joined them, so fill can come closer
# than the fill space or touch: both shapes are dropped.
fill_space = 0.42
dropped = 0
for name, (number, _, _, _) in metals.items():
    index = layout.layer(number, fill_datatype)
    shapes = db.Region(top.shapes(index))
    shapes.merged_semantics = False
    errors = shapes.space_check(um(fill_space)).polygons(1) + shapes.width_check(um(cut_width)).polygons(1)
    if errors.is_empty():
        continue
    close = shapes.interacting(errors)
    dropped += close.count()
    print(f"{name}: {close.count()} fill shapes dropped")
    kept = shapes.not_interacting(errors)
    top.shapes(index).clear()
    top.shapes(index).insert(kept)
print(f"dropped {dropped} fill shapes closer than {fill_space} um or narrower than {cut_width} um")

layout.write(out_file)
print(f"filled {count} tiles of {tile_um:.0f} um in {time.time() - start:.0f} s, wrote {out_file}")
