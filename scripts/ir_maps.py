#!/usr/bin/env python3
"""Usage: scripts/ir_maps.py [IR_DIR] [--die X0,Y0,X1,Y1 | --def FILE] [--vdd VOLTS] [--out DIR]"""
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

PROJECT = Path(__file__).resolve().parent.parent
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
SIZE = 256
BACKGROUND = (40, 40, 40)
OUTLINE = (255, 255, 255)
MARK = (255, 0, 255)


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
    """Blue at no drop through green and yellow to red at the worst."""
    stops = np.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return stops[low] * (1 - weight) + stops[low + 1] * weight


def read_rail(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        points = []
        for number, row in enumerate(reader, start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                fail(f"{path} line {number} is not a number: {row}")
    if not points:
        fail(f"{path} holds no voltages")
    return np.array(points)


def die_area(args):
    if args.die:
        values = [float(value) for value in args.die.split(",")]
        if len(values) != 4 or values[2] <= values[0] or values[3] <= values[1]:
            fail(f"--die needs X0,Y0,X1,Y1 in um, not {args.die}")
        return values
    path = Path(args.def_file)
    if not path.is_file():
        fail(f"cannot read {path} for the die area; give --die")
    text = path.read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        fail(f"{path} has no UNITS or DIEAREA")
    return [int(value) / int(units.group(1)) for value in area.groups()]


def render(points, drop, die, path):
    x0, y0, x1, y1 = die
    scale = (SIZE - 1) / max(x1 - x0, y1 - y0)
    width = int(round((x1 - x0) * scale)) + 1
    height = int(round((y1 - y0) * scale)) + 1
    columns = np.clip(np.round((points[:, 0] - x0) * scale).astype(int), 0, width - 1)
    rows = np.clip(np.round((y1 - points[:, 1]) * scale).astype(int), 0, height - 1)

    # Worst drop in each pixel, then grow into empty pixels so that sparse grids read as areas
    worst = np.full((height, width), -np.inf)
    np.maximum.at(worst, (rows, columns), drop)
    for _ in range(12):
        padded = np.pad(worst, 1, constant_values=-np.inf)
        grown = worst.copy()
        for dy in (0, 1, 2):
            for dx in (0, 1, 2):
                grown = np.maximum(grown, padded[dy:dy + height, dx:dx + width])
        worst = np.where(np.isinf(worst), grown, worst)

    top = max(drop.max(), 1e-12)
    image = np.where(np.isinf(worst)[..., None], np.array(BACKGROUND, float), colour(worst / top))

    # Die outline and the worst point
    image[0, :] = image[-1, :] = OUTLINE
    image[:, 0] = image[:, -1] = OUTLINE
    at = int(np.argmax(drop))
    row, column = rows[at], columns[at]
    for offset in range(-8, 9):
        for width_offset in (-1, 0, 1):
            for r, c in ((row + offset, column + width_offset), (row + width_offset, column + offset)):
                if 0 <= r < height and 0 <= c < width:
                    image[r, c] = MARK
    write_png(path, image)
    return at


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", nargs="?", default=str(PROJECT / "build/signoff/fluke_rx/ir"))
    parser.add_argument("--die", help="die area in um")
    parser.add_argument("--def", dest="def_file", default=str(PROJECT / "build/fluke_rx/fluke_rx.def"))
    parser.add_argument("--vdd", type=float, default=1.2, help="supply of the power rail at the corner")
    parser.add_argument("--out", default=str(PROJECT / "build/own/ir"))
    args = parser.parse_args()

    folder = Path(args.ir_dir)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    die = die_area(args)
    for net, ground in (("VDD", False), ("VSS", True)):
        points = read_rail(folder / f"{net}.voltage.csv")
        drop = points[:, 2] if ground else args.vdd - points[:, 2]
        if (drop < -1e-6).any():
            fail(f"{net}: {np.sum(drop < -1e-6)} points lie beyond the supply of {args.vdd if not ground else 0.0} V")
        outside = ((points[:, 0] < die[0]) | (points[:, 0] > die[2]) | (points[:, 1] < die[1]) | (points[:, 1] > die[3])).sum()
        if outside:
            fail(f"{net}: {outside} points lie outside the die {die}")
        png = out / f"{net}.png"
        at = render(points, drop, die, png)
        print(f"PASS {net} map {png}: {len(points)} points, worst drop {drop[at] * 1e3:.2f} mV "
              f"({100 * drop[at] / args.vdd:.2f} % of {args.vdd} V) at ({points[at, 0]:.1f}, {points[at, 1]:.1f}) um")


if __name__ == "__main__":
    main()
