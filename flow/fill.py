import multiprocessing
import time

import klayout.db as db

# Metal fill by layer: number, routing direction, open-area square and its
# pitch, and the gap between strips along a track. Metal3 to Metal5 drawn
# alone reach about 30 % with the pad ring and the SRAMs, so their fill is
# thinned to stay under the global 60 % maximum.
metals = [
    ("Metal1", 8, "horizontal", 4.0, 5.0, 0.42),
    ("Metal2", 10, "vertical", 4.0, 5.0, 0.42),
    ("Metal3", 30, "horizontal", 3.5, 5.0, 1.5),
    ("Metal4", 50, "vertical", 3.0, 5.0, 2.0),
    ("Metal5", 67, "horizontal", 3.0, 5.0, 2.0),
]

# Fill rules of the kit's deck
metal_width = 1.0
metal_space = 0.42
metal_piece = 5.0
trans_space = 1.0
grid = 0.005
feol_margin = 1.5

# TopMetal2 alone falls short of the global 25 %, so only it gets fill
top_metals = [("TopMetal2", 134, 5.0, 10.0, 8.05, 13.05, 3.0, 4.9)]

# Activ square under a GatPoly square 0.2 um larger on each side, which
# meets the 0.18 um GatPoly end cap over Activ fill
activ_size = 4.2
gatpoly_size = 4.6
feol_pitch = 5.8

macro_prefixes = ("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")

tile_size = 200.0

layout = None
top = None
inner = None
outlines = None
blocks = None


def um(value):
    return int(round(value / layout.dbu))


def flat(box, layers):
    found = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            found.insert(db.RecursiveShapeIterator(layout, top, index, box))
    found.merge()

    # Fill cut against a 45 degree edge would be off grid, so such shapes
    # keep out their bounding boxes
    slanted = found.non_rectilinear()
    if not slanted.is_empty():
        found = found.rectilinear() + db.Region([polygon.bbox() for polygon in slanted.each()])
        found.merge()
    return found


def opened(region, width):
    return region.sized(-um(width / 2)).sized(um(width / 2))


def cut_lines(box, across, pitch, width):
    lines = db.Region()
    if across == "x":
        for x in range(box.left // pitch * pitch, box.right, pitch):
            lines.insert(db.Box(x, box.bottom, x + width, box.top))
    else:
        for y in range(box.bottom // pitch * pitch, box.top, pitch):
            lines.insert(db.Box(box.left, y, box.right, y + width))
    return lines


def grid_boxes(free, width, height, step_x, step_y):
    """Boxes of a grid at the origin that lie wholly inside the free area."""
    placed = db.Region()
    for polygon in free.each():
        area = polygon.bbox()
        for x in range(-(-area.left // um(step_x)) * um(step_x), area.right - um(width) + 1, um(step_x)):
            for y in range(-(-area.bottom // um(step_y)) * um(step_y), area.top - um(height) + 1, um(step_y)):
                placed.insert(db.Box(x, y, x + um(width), y + um(height)))
    return placed.inside(free)


def legal(fill, width, space, largest):
    # Opening leaves diagonal necks and, where it cuts one, a gap under the
    # minimum space. We cut a strip at each fault, open again, and drop what
    # is still at fault after two rounds.
    for _ in range(2):
        faults = fill.width_check(um(width)).polygons() + fill.space_check(um(space)).polygons()
        if faults.is_empty():
            break
        cuts = db.Region([polygon.bbox().enlarged(um(grid)) for polygon in faults.each()]).snapped(um(grid), um(grid))
        fill = opened(fill - cuts.sized(um(space / 2)), width)
    faults = fill.width_check(um(width)).polygons() + fill.space_check(um(space)).polygons()
    fill = (fill - fill.interacting(faults)).rectilinear()
    return fill - fill.with_bbox_max(um(largest) + 1, um(largest) * 1000, False)


def metal_tile(box, number, direction, size, pitch, gap):
    search = box.enlarged(um(2 * trans_space))
    keep_out = flat(search, [(number, 0), (number, 2), (number, 22)]).sized(um(metal_space))
    keep_out += flat(search, [(26, 0)]).sized(um(trans_space))
    keep_out += flat(search, [(number, 23), (160, 0)])
    keep_out += blocks & db.Region(search)

    # Tiles stop half a space short of each other
    free = opened(db.Region(box.enlarged(-um(metal_space / 2))) - keep_out, metal_width)
    fill = grid_boxes(free, size, size, pitch, pitch)

    # Strips between wires, cut along the routing direction and, where wider
    # than a fill piece may be, across it. They keep the squares' own gap from
    # the squares, so that open areas stay at the square density.
    rest = opened(free - fill.sized(um(max(metal_space, pitch - size))), metal_width)
    lines = box.enlarged(um(10))
    along, across = ("y", "x") if direction == "vertical" else ("x", "y")
    pieces = rest - cut_lines(lines, along, um(metal_piece), um(gap))
    if direction == "vertical":
        wide = pieces.with_bbox_width(um(metal_piece) + 1, um(metal_piece) * 1000, False)
    else:
        wide = pieces.with_bbox_height(um(metal_piece) + 1, um(metal_piece) * 1000, False)
    pieces = (pieces - wide) + (wide - cut_lines(lines, across, um(metal_piece), um(metal_space)))
    pieces = legal(opened(pieces, metal_width), metal_width, metal_space, metal_piece)
    return fill + pieces


def top_metal_tile(box, number, width, height, step_x, step_y, space, trans):
    search = box.enlarged(um(2 * trans))
    keep_out = flat(search, [(number, 0), (number, 2), (number, 22)]).sized(um(space))
    keep_out += flat(search, [(26, 0)]).sized(um(trans))
    keep_out += flat(search, [(number, 23), (160, 0)])
    keep_out += blocks & db.Region(search)
    free = db.Region(box.enlarged(-um(space / 2))) - keep_out
    return grid_boxes(free, width, height, step_x, step_y)


def feol_tile(box):
    search = box.enlarged(um(2 * feol_margin))
    keep_out = (outlines & db.Region(search)).sized(um(feol_margin))
    keep_out += flat(search, [(1, 0), (5, 0), (6, 0), (14, 0), (31, 0), (26, 0), (7, 21), (28, 0), (46, 21)]).sized(um(feol_margin))
    keep_out += flat(search, [(1, 23), (5, 23)])
    free = db.Region(box.enlarged(-um(feol_margin))) - keep_out
    gatpoly = grid_boxes(free, gatpoly_size, gatpoly_size, feol_pitch, feol_pitch)
    activ = gatpoly.sized(-um((gatpoly_size - activ_size) / 2))
    return activ, gatpoly


def run_tile(box):
    results = {}
    for name, number, direction, size, pitch, gap in metals:
        results[number] = metal_tile(box, number, direction, size, pitch, gap)
    for name, number, width, height, step_x, step_y, space, trans in top_metals:
        results[number] = top_metal_tile(box, number, width, height, step_x, step_y, space, trans)
    results[1], results[5] = feol_tile(box)

    # A cut at a check marker can leave a vertex off the 5 nm grid, so such
    # pieces are dropped
    on_grid = {}
    for number, region in results.items():
        on_grid[number] = [polygon.to_s() for polygon in region.each()
                           if all(edge.p1.x % um(grid) == 0 and edge.p1.y % um(grid) == 0 for edge in polygon.each_edge())]
    return on_grid


def add_fill(target, cell, area, threads=6):
    """Adds metal, TopMetal2, Activ and GatPoly fill inside the area to the cell."""
    global layout, top, inner, outlines, blocks
    layout, top, inner = target, cell, area

    # Keep-outs from instances: every cell outline for Activ and GatPoly, the
    # macros and pads for metal. The seal ring spans the die and stays out of
    # both, since the fill area ends inside it.
    outlines = db.Region()
    blocks = db.Region()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.upper().startswith(("VIA", "SEALRING")):
            continue
        outlines.insert(instance.bbox())
        if name.startswith(macro_prefixes):
            blocks.insert(instance.bbox())
    outlines.merge()
    blocks.merge()

    step = um(tile_size)
    boxes = [db.Box(x, y, min(x + step, inner.right), min(y + step, inner.top))
             for y in range(inner.bottom, inner.top, step) for x in range(inner.left, inner.right, step)]

    # Workers share the layout by fork
    started = time.time()
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        tiles = pool.map(run_tile, boxes, chunksize=1)
    print(f"fill of {len(boxes)} tiles done after {time.time() - started:.0f} s", flush=True)

    fill_cell = layout.create_cell(f"{top.name}_fill")
    area_by_layer = {}
    for tile in tiles:
        for number, polygons in tile.items():
            shapes = fill_cell.shapes(layout.layer(number, 22))
            for text in polygons:
                polygon = db.Polygon.from_s(text)
                shapes.insert(polygon)
                area_by_layer[number] = area_by_layer.get(number, 0) + polygon.area()
    top.insert(db.CellInstArray(fill_cell.cell_index(), db.Trans()))
    return {number: area * layout.dbu ** 2 for number, area in area_by_layer.items()}
