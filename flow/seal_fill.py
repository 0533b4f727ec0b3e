"""Seal ring and fill on the streamed Fluke-RX layout."""
import os
import re
import subprocess
import sys
import time

import klayout.db as db

definition, unfilled, sealed, filled = sys.argv[1:5]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")

# Die from the DEF
with open(definition) as text:
    header = text.read(20000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
corners = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", header).groups()
x_low, y_low, x_high, y_high = (int(value) / units for value in corners)

# Seal ring from the kit's generator, at the die edge
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech", "klayout"))
subprocess.run(
    ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit, "libs.tech", "klayout", "tech", "scripts", "sealring.py"),
     "-rd", f"width={x_high - x_low}", "-rd", f"height={y_high - y_low}",
     "-rd", f"offset_x={x_low}", "-rd", f"offset_y={y_low}",
     "-rd", f"input={unfilled}", "-rd", f"output={sealed}"],
    check=True, env=environment)

layout = db.Layout()
layout.read(sealed)
top = layout.top_cell()
dbu = layout.dbu


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def shapes_in(box, layers, margin):
    """Merged shapes of the layers, flat, in the box grown by the margin, grown by the margin."""
    found = db.Region()
    search = box.enlarged(round(margin / dbu) + 1)
    for index in layers:
        iterator = db.RecursiveShapeIterator(layout, top, index, search)
        found.insert(iterator)
    found.merge()
    return found.sized(round(margin / dbu))


# Fill patterns: layer, box width and height, pitch in x and y, spacing to the
# layer's own shapes, whether the pattern stays out of every cell outline, and
# a second, smaller pattern (width, height, pitch in x and y) for what the
# first leaves. Activ and GatPoly fill never goes inside a cell, because a row's
# wells and diffusions leave no legal room, so both are packed closer than in
# the kit's script (GatPoly to 1 um apart, its filler spacing being 0.8 um).
# Between routed wires the second pattern is a short strip along the layer's
# routing direction, since squares do not fit between tracks.
patterns = [
    ("Activ", 1, 4.2, 4.2, 5.8, 5.8, 0.42, True, None),
    ("GatPoly", 5, 5.0, 1.4, 6.0, 2.5, 1.1, True, None),
    ("Metal1", 8, 4.0, 4.0, 6.0, 6.0, 0.42, False, (1.0, 1.0, 2.0, 2.0)),
    ("Metal2", 10, 4.0, 4.0, 6.0, 6.0, 0.42, False, (0.5, 2.0, 1.0, 2.5)),
    ("Metal3", 30, 4.0, 4.0, 6.0, 6.0, 0.42, False, (2.0, 0.5, 2.5, 1.0)),
    ("Metal4", 50, 4.0, 4.0, 6.0, 6.0, 0.42, False, (0.5, 2.0, 1.0, 2.5)),
    ("Metal5", 67, 4.0, 4.0, 6.0, 6.0, 0.42, False, (2.0, 0.5, 2.5, 1.0)),
    ("TopMetal1", 126, 5.0, 10.0, 8.05, 13.05, 3.0, False, None),
    ("TopMetal2", 134, 5.0, 10.0, 8.05, 13.05, 3.0, False, None),
]

# Layers that stop every fill: TRANS, NoMetFiller and each layer's own nofill
blocking = [layer(26), layer(160)]

# Cell outlines, the Activ and GatPoly keep-out. Cells of the kit's I/O ring and
# the SRAMs also keep Metal1 to Metal4 fill out, since their own metal is dense
# and is not worth flattening.
outlines = db.Region()
large = db.Region()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith("sealring"):
        continue
    box = instance.bbox()
    outlines.insert(box)
    if cell.name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        large.insert(box)
outlines.merge()
large.merge()

# Fill area inside the seal ring, which the kit draws 60 um wide at the die edge
inner = db.Box(round((x_low + 60.0) / dbu), round((y_low + 60.0) / dbu), round((x_high - 60.0) / dbu), round((y_high - 60.0) / dbu))

def fill_cell(name, number, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layer(number, 22)).insert(db.Box(0, 0, round(width / dbu), round(height / dbu)))
    return cell


fill_cells = {}
for name, number, width, height, step_x, step_y, spacing, outside_cells, small in patterns:
    fill_cells[name] = fill_cell(f"fluke_rx_fill_{name}", number, width, height)
    if small:
        fill_cells[name + "_small"] = fill_cell(f"fluke_rx_fill_{name}_small", number, small[0], small[1])

tile = round(250.0 / dbu)
origin = db.Point(inner.left, inner.bottom)
started = time.time()
for y in range(inner.bottom, inner.top, tile):
    for x in range(inner.left, inner.right, tile):
        box = db.Box(x, y, min(x + tile, inner.right), min(y + tile, inner.top))
        area = db.Region(box)
        for name, number, width, height, step_x, step_y, spacing, outside_cells, small in patterns:
            keep_out = shapes_in(box, [layer(number, 0), layer(number, 2), layer(number, 22)], spacing)
            keep_out += shapes_in(box, blocking + [layer(number, 23)], 1.0)
            if outside_cells:
                keep_out += (outlines & db.Region(box.enlarged(round(2.0 / dbu)))).sized(round(1.1 / dbu))
            elif number in (8, 10, 30, 50):
                keep_out += large & db.Region(box.enlarged(round(2.0 / dbu)))
            free = area - keep_out
            if free.is_empty():
                continue
            # A global grid keeps the pitch across tile edges. The remaining
            # parts come back empty where no large square fits at all, and the
            # small squares then take the whole free area.
            remaining = db.Region()
            before = top.child_instances()
            top.fill_region(free, fill_cells[name].cell_index(),
                            db.Box(0, 0, round(width / dbu), round(height / dbu)),
                            db.Vector(round(step_x / dbu), 0), db.Vector(0, round(step_y / dbu)), origin,
                            remaining, db.Vector(round((step_x - width) / dbu), round((step_y - height) / dbu)))
            if top.child_instances() == before:
                remaining = free
            if small and not remaining.is_empty():
                small_width, small_height, small_x, small_y = small
                top.fill_region(remaining, fill_cells[name + "_small"].cell_index(),
                                db.Box(0, 0, round(small_width / dbu), round(small_height / dbu)),
                                db.Vector(round(small_x / dbu), 0), db.Vector(0, round(small_y / dbu)), origin)
    print(f"fill row at y = {y * dbu:.0f} um done after {time.time() - started:.0f} s", flush=True)

# Fill shapes by layer
placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("fluke_rx_fill_"):
        placed[name] = placed.get(name, 0) + instance.size()
for name in sorted(placed):
    print(f"{name:34s} {placed[name]:9d}")
layout.write(filled)
