#!/usr/bin/env python3
"""Usage: scripts/ir_maps.py [IR_DIR] [--def FILE | --die X0,Y0,X1,Y1] [--vdd VOLTS] [--out DIR] [--tag TAG] [--top-mv MV]"""
import argparse
import csv
import os
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

PROJECT = Path(__file__).resolve().parent.parent
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
MAP_SIZE = 320
BAR_WIDTH = 16
TEXT_SCALE = 2
BACKGROUND = (40, 40, 40)
PAD_RING = (70, 70, 70)
OUTLINE = (255, 255, 255)
MACRO = (200, 200, 200)
MARK = (255, 0, 255)

# 5 x 7 glyphs, one string a row
GLYPHS = {
    " ": ["00000"] * 7,
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01111", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def colour(fraction):
    """Blue at no drop through green and yellow to red at the top of the scale."""
    stops = np.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return stops[low] * (1 - weight) + stops[low + 1] * weight


def text_width(text):
    return len(text) * 6 * TEXT_SCALE - TEXT_SCALE


def draw_text(image, text, left, top, ink=OUTLINE):
    for index, char in enumerate(text):
        glyph = GLYPHS.get(char)
        if glyph is None:
            fail(f"no glyph for {char!r} in the map labels")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * TEXT_SCALE
                    x = left + (index * 6 + column) * TEXT_SCALE
                    image[max(y, 0):max(y + TEXT_SCALE, 0), max(x, 0):max(x + TEXT_SCALE, 0)] = ink


def draw_box(image, box, ink, fill=None):
    top, left, bottom, right = box
    height, width, _ = image.shape
    top, bottom = max(top, 0), min(bottom, height - 1)
    left, right = max(left, 0), min(right, width - 1)
    if top > bottom or left > right:
        return
    if fill is not None:
        image[top:bottom + 1, left:right + 1] = fill
    image[top, left:right + 1] = image[bottom, left:right + 1] = ink
    image[top:bottom + 1, left] = image[top:bottom + 1, right] = ink


def read_rail(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        points = []
        names = []
        for number, row in enumerate(reader, start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                fail(f"{path} line {number} is not a number: {row}")
            names.append(f"{row['Instance']}/{row['Terminal']}")
    if not points:
        fail(f"{path} holds no voltages")
    return np.array(points), names


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            if size and kind:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return sizes


def default_lefs():
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref"
    return sorted(kit.glob("sg13g2_sram/lef/*.lef")) + sorted(kit.glob("sg13g2_io/lef/sg13g2_io.lef"))


def read_def(path, lefs):
    """Die, core rows, macro outlines and supply pads, in um."""
    if not path.is_file():
        fail(f"cannot read {path}")
    text = path.read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        fail(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in area.groups()]

    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        fail(f"{path} has no ROW, so the core is unknown")
    # Core rows are those of the commonest site, which leaves out any pad rows
    sites = [row[0] for row in rows]
    core_site = max(set(sites), key=sites.count)
    core = [np.inf, np.inf, -np.inf, -np.inf]
    heights = {}
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site != core_site:
            continue
        x, y = int(x) / scale, int(y) / scale
        right = x + int(count_x) * int(step_x) / scale
        core = [min(core[0], x), min(core[1], y), max(core[2], right), max(core[3], y)]
        heights[y] = site
    # Top row's height from the row pitch
    levels = sorted(heights)
    core[3] += levels[-1] - levels[-2] if len(levels) > 1 else 0.0

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS")
    sizes = lef_sizes(lefs)
    macros = []
    pads = {net: [] for net in SUPPLY_PADS}
    statement = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    for item in section.group(1).split(";"):
        found = statement.search(item)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        wanted = [net for net, pad in SUPPLY_PADS.items() if master == pad]
        if not wanted and not master.startswith("RM_IHPSG13"):
            continue
        if master not in sizes:
            fail(f"no LEF gives the size of {master} ({name}); add --lef")
        width, height, kind = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
        if wanted:
            pads[wanted[0]].append((name, box))
        elif kind == "BLOCK":
            macros.append((name, box))
    for net, found in pads.items():
        if not found:
            fail(f"{path} has no {SUPPLY_PADS[net]} pad feeding {net}")
    return die, core, macros, pads


def worst_point(drop_mv, names):
    order = np.argsort(-drop_mv)
    for index in order[:50]:
        if drop_mv[index] < drop_mv[order[0]] - 0.005:
            break
        if not re.match(r"(FILLER|FILL|ANTENNA|TAP)", names[index]):
            return int(index)
    return int(order[0])


def nice_top(value):
    """Top of the colour scale: the next round step at or above the value."""
    exponent = np.floor(np.log10(max(value, 1e-6)))
    for step in (1.0, 1.2, 1.6, 2.0, 2.4, 3.0, 4.0, 5.0, 6.0, 8.0, 10.0):
        if step * 10 ** exponent >= value - 1e-12:
            return step * 10 ** exponent
    return 10 ** (exponent + 1)


def render(net, points, drop_mv, at, layout, top_mv, path):
    die, core, macros, pads = layout
    x0, y0, x1, y1 = die
    scale = (MAP_SIZE - 1) / max(x1 - x0, y1 - y0)
    width = int(round((x1 - x0) * scale)) + 1
    height = int(round((y1 - y0) * scale)) + 1

    def column(x):
        return int(np.clip(round((x - x0) * scale), 0, width - 1))

    def row(y):
        return int(np.clip(round((y1 - y) * scale), 0, height - 1))

    def pixels(box):
        return row(box[3]), column(box[0]), row(box[1]), column(box[2])

    columns = np.clip(np.round((points[:, 0] - x0) * scale).astype(int), 0, width - 1)
    rows = np.clip(np.round((y1 - points[:, 1]) * scale).astype(int), 0, height - 1)

    # Worst drop in each pixel, grown into empty pixels of the core only, so
    # that the rows under a macro read as the area around them
    worst = np.full((height, width), -np.inf)
    np.maximum.at(worst, (rows, columns), drop_mv)
    inside = np.zeros((height, width), bool)
    core_top, core_left, core_bottom, core_right = pixels(core)
    inside[core_top:core_bottom + 1, core_left:core_right + 1] = True
    for _ in range(30):
        if not np.isinf(worst[inside]).any():
            break
        padded = np.pad(worst, 1, constant_values=-np.inf)
        grown = worst.copy()
        for dy in (0, 1, 2):
            for dx in (0, 1, 2):
                grown = np.maximum(grown, padded[dy:dy + height, dx:dx + width])
        worst = np.where(np.isinf(worst) & inside, grown, worst)

    field = np.where(np.isinf(worst)[..., None], np.array(BACKGROUND, float), colour(worst / top_mv))
    pad_ring = np.zeros((height, width), bool)
    pad_ring[row(core[3] + 250):row(core[1] - 250) + 1, column(core[0] - 250):column(core[2] + 250) + 1] = True
    pad_ring[core_top - 4:core_bottom + 5, core_left - 4:core_right + 5] = False
    field[pad_ring & np.isinf(worst)] = PAD_RING

    # Outlines: die, core, macros, and the rail's supply pads filled. The
    # macros' own supply pins are not in the table, so their area stays grey.
    draw_box(field, (0, 0, height - 1, width - 1), OUTLINE)
    draw_box(field, pixels(core), OUTLINE)
    for name, box in macros:
        draw_box(field, pixels(box), MACRO, fill=PAD_RING)
    for name, box in pads[net]:
        draw_box(field, pixels(box), OUTLINE, fill=OUTLINE)

    # Worst point
    mark_row, mark_column = rows[at], columns[at]
    for offset in range(-7, 8):
        for side in (-1, 0, 1):
            for r, c in ((mark_row + offset, mark_column + side), (mark_row + side, mark_column + offset)):
                if 0 <= r < height and 0 <= c < width:
                    field[r, c] = MARK
    label = f"{drop_mv[at]:.2f} mV"
    label_left = mark_column + 10 if mark_column + 10 + text_width(label) < width else mark_column - 10 - text_width(label)
    label_top = max(mark_row - 20, 2)
    draw_box(field, (label_top - 2, label_left - 2, label_top + 7 * TEXT_SCALE + 1, label_left + text_width(label) + 1),
             BACKGROUND, fill=BACKGROUND)
    draw_text(field, label, label_left, label_top, MARK)

    # Title above, colour scale in mV on the right
    title_height = 7 * TEXT_SCALE + 10
    ticks = [top_mv * fraction for fraction in (1.0, 0.75, 0.5, 0.25, 0.0)]
    tick_labels = [f"{value:g}" for value in ticks]
    legend_width = BAR_WIDTH + 8 + max(text_width(text) for text in tick_labels + ["mV"]) + 6
    image = np.zeros((title_height + height + 8, width + 10 + legend_width, 3))
    image[:] = BACKGROUND
    image[title_height:title_height + height, :width] = field
    draw_text(image, f"{net} worst {drop_mv[at]:.2f} mV", 2, 4)

    bar_left = width + 10
    bar_top = title_height + 7 * TEXT_SCALE + 8
    bar_height = height - (bar_top - title_height) - 4
    levels = np.linspace(1.0, 0.0, bar_height)
    image[bar_top:bar_top + bar_height, bar_left:bar_left + BAR_WIDTH] = colour(levels)[:, None, :]
    draw_text(image, "mV", bar_left, title_height)
    for value, text in zip(ticks, tick_labels):
        y = bar_top + int(round((1.0 - value / top_mv) * (bar_height - 1)))
        image[y, bar_left + BAR_WIDTH:bar_left + BAR_WIDTH + 4] = OUTLINE
        draw_text(image, text, bar_left + BAR_WIDTH + 8, min(max(y - 7, title_height), image.shape[0] - 16))
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", nargs="?", default=str(PROJECT / "build/signoff/fluke_rx/ir"))
    parser.add_argument("--die", help="die area in um, for a map without outlines")
    parser.add_argument("--def", dest="def_file", default=str(PROJECT / "build/fluke_rx/fluke_rx.def"))
    parser.add_argument("--lef", action="append", help="LEF with the macro and pad sizes; default: the kit's SRAM and I/O LEFs")
    parser.add_argument("--vdd", type=float, default=1.2, help="supply of the power rail at the corner")
    parser.add_argument("--top-mv", type=float, help="top of the colour scale, to compare maps on one scale")
    parser.add_argument("--tag", help="maps named ir_vdd_TAG.png and ir_vss_TAG.png; default VDD.png and VSS.png")
    parser.add_argument("--out", default=str(PROJECT / "build/own/ir"))
    args = parser.parse_args()

    folder = Path(args.ir_dir)
    if args.die:
        values = [float(value) for value in args.die.split(",")]
        if len(values) != 4 or values[2] <= values[0] or values[3] <= values[1]:
            fail(f"--die needs X0,Y0,X1,Y1 in um, not {args.die}")
        layout = (values, values, [], {net: [] for net in SUPPLY_PADS})
    else:
        lefs = args.lef or default_lefs()
        if not lefs:
            fail("no LEF for the macro and pad sizes: set PDK_ROOT or give --lef")
        layout = read_def(Path(args.def_file), lefs)
    die = layout[0]

    rails = {}
    for net, ground in (("VDD", False), ("VSS", True)):
        points, names = read_rail(folder / f"{net}.voltage.csv")
        drop = points[:, 2] if ground else args.vdd - points[:, 2]
        if (drop < -1e-6).any():
            fail(f"{net}: {np.sum(drop < -1e-6)} points lie beyond the supply of {args.vdd if not ground else 0.0} V")
        outside = ((points[:, 0] < die[0]) | (points[:, 0] > die[2]) | (points[:, 1] < die[1]) | (points[:, 1] > die[3])).sum()
        if outside:
            fail(f"{net}: {outside} points lie outside the die {die}")
        rails[net] = (points, names, drop * 1e3)

    # Both rails on one scale
    top_mv = args.top_mv or nice_top(max(drop_mv.max() for points, names, drop_mv in rails.values()))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for net, (points, names, drop_mv) in rails.items():
        if drop_mv.max() > top_mv * 1.0001:
            print(f"note: {net} worst drop {drop_mv.max():.2f} mV lies above the scale's {top_mv:g} mV")
        png = out / (f"ir_{net.lower()}_{args.tag}.png" if args.tag else f"{net}.png")
        # Fillers share the worst spot with the cells that draw its current, so a cell names it
        at = worst_point(drop_mv, names)
        render(net, points, drop_mv, at, layout, top_mv, png)
        print(f"PASS {net} map {png}: {len(points)} points, worst drop {drop_mv[at]:.2f} mV "
              f"({drop_mv[at] / 10 / args.vdd:.2f} % of {args.vdd} V) at ({points[at, 0]:.1f}, {points[at, 1]:.1f}) um, "
              f"{names[at]}; {len(layout[3][net])} supply pads; scale 0 to {top_mv:g} mV")

if __name__ == "__main__":
    main()
