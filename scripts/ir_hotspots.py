#!/usr/bin/env python3
"""Usage: scripts/ir_hotspots.py [IR_DIR] [--def FILE] [--power FILE] [--tile UM] [--tiles N] [--vdd VOLTS]"""
import argparse
import csv
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

PROJECT = Path(__file__).resolve().parent.parent
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")

# Instance groups, first match wins
GROUPS = [
    ("clock trunk", r"^clk_core_(trunk|early)\d*$"),
    ("clock tree", r"^(clkbuf_|clkload|clk_core_balance|clk_sram_delay|clock_gate_clone_)|\.u_clk_gate\.|u_clk_rst\."),
    ("SRAM", r"\.u_macro$"),
    ("FFT", r"^u_core\.u_fft\."),
    ("frame FIFO", r"^u_core\.u_frame_fifo\."),
    ("burst buffers", r"^u_core\.g_ch\\?\[\d\\?\]\.u_bb\."),
    ("decimators", r"^u_core\.g_ch\\?\[\d\\?\]\.u_dec\."),
    ("demodulator", r"^u_core\.u_(nco|mf|vit)\."),
    ("hold and fanout buffers", r"^(hold|fanout_split|input|output|rebuffer|split|place)\d*|^clone\d+"),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def group_of(name):
    for group, pattern in GROUPS:
        if re.search(pattern, name):
            return group
    return "other logic" if re.match(r"^u_core\.", name) else "unnamed logic"


def read_rail(path, ground, vdd):
    """Worst drop at each instance's supply pin, in mV, with its place."""
    if not path.is_file():
        fail(f"cannot read {path}")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        pins = {}
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{path} line {number} is not a number: {row}")
            drop = 1e3 * (volts if ground else vdd - volts)
            name = unescape(row["Instance"])
            if name not in pins or drop > pins[name][2]:
                pins[name] = (x, y, drop)
    if not pins:
        fail(f"{path} holds no voltages")
    return pins


def read_power(path):
    """Total power of each instance in mW."""
    if not path.is_file():
        fail(f"cannot read {path}")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if len(rows) < 2:
        fail(f"{path} holds no instances")
    header = [column.strip().lower() for column in rows[0]]
    name_column = next((index for index, column in enumerate(header) if column in ("instance", "name")), None)
    total_column = next((index for index, column in enumerate(header) if column.startswith("total")), None)
    if name_column is None or total_column is None:
        fail(f"{path} has no instance or total column: {rows[0]}")
    scale = 1e3 if header[total_column] in ("total", "total_w") else 1.0
    power = {}
    for number, row in enumerate(rows[1:], start=2):
        try:
            power[unescape(row[name_column])] = float(row[total_column]) * scale
        except (IndexError, ValueError):
            fail(f"{path} line {number} is not an instance and a power: {row}")
    return power


def unescape(name):
    return name.replace("\\", "")


def macro_sizes():
    """Sizes of the kit's SRAMs in um, by master."""
    sizes = {}
    for path in sorted((Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef").glob("*.lef")):
        text = path.read_text(errors="replace")
        for name, width, height in re.findall(r"^\s*MACRO\s+(\S+).*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    """Die in um, and the place and master of each placed instance."""
    if not path.is_file():
        fail(f"cannot read {path}")
    text = path.read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not units or not area or not section:
        fail(f"{path} has no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)
    if not rows:
        fail(f"{path} has no ROW, so the core is unknown")
    sites = [row[0] for row in rows]
    core_rows = [row for row in rows if row[0] == max(set(sites), key=sites.count)]
    levels = sorted({int(row[2]) for row in core_rows})
    core = (min(int(row[1]) for row in core_rows) / scale, levels[0] / scale,
            max(int(row[1]) + int(row[3]) * int(row[4]) for row in core_rows) / scale,
            (2 * levels[-1] - levels[-2]) / scale)
    statement = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    places = {}
    for item in section.group(1).split(";"):
        found = statement.search(item)
        if found:
            name, master, x, y, orient = found.groups()
            places[unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)
    if not places:
        fail(f"{path} has no placed instance")
    return [int(value) / scale for value in area.groups()], core, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", nargs="?", default=str(PROJECT / "build/signoff/fluke_rx/ir"))
    parser.add_argument("--def", dest="def_file", default=str(PROJECT / "build/fluke_rx/fluke_rx.def"))
    parser.add_argument("--power", help="instance power; default: power/instances.tsv beside IR_DIR")
    parser.add_argument("--tile", type=float, default=75.6, help="tile side in um; default one strap pitch")
    parser.add_argument("--tiles", type=int, default=6, help="hottest tiles listed per rail")
    parser.add_argument("--instances", type=int, default=8, help="instances listed per tile")
    parser.add_argument("--vdd", type=float, default=1.2)
    args = parser.parse_args()

    folder = Path(args.ir_dir)
    power = read_power(Path(args.power) if args.power else folder.parent / "power" / "instances.tsv")
    die, core, places = read_def(Path(args.def_file))
    sizes = macro_sizes()
    if not any(master in sizes for master, *rest in places.values()):
        fail("no SRAM of the DEF has a size in the kit's LEFs; set PDK_ROOT")
    unplaced = [name for name in power if name not in places]
    if len(unplaced) > 0.01 * len(power):
        fail(f"{len(unplaced)} of {len(power)} instances with power are not in the DEF, e.g. {unplaced[:3]}")
    rails = {net: read_rail(folder / f"{net}.voltage.csv", ground, args.vdd) for net, ground in (("VDD", False), ("VSS", True))}
    for net, pins in rails.items():
        missing = [name for name, value in power.items() if value > 0.0 and name not in pins
                   and not places.get(name, ("",))[0].startswith(("sg13g2_IOPad", "RM_IHPSG13"))]
        if len(missing) > 0.01 * len(power):
            fail(f"{net}: {len(missing)} instances that draw current have no voltage, e.g. {missing[:3]}")
    total_mw = sum(power.values())
    print(f"instance power {total_mw:.2f} mW over {len(power)} instances; die {die[2] - die[0]:.0f} um square")

    # Power by group over the chip
    by_group = defaultdict(float)
    for name, value in power.items():
        by_group[group_of(name)] += value
    print("\npower by group (mW):")
    for group, value in sorted(by_group.items(), key=lambda item: -item[1]):
        print(f"  {group:26s} {value:8.2f}  {100 * value / total_mw:5.1f} %")

    for net, pins in rails.items():
        # Pad ring cells stand outside the core and near the sources, so they are left out
        pins = {name: value for name, value in pins.items()
                if core[0] <= value[0] <= core[2] and core[1] <= value[1] <= core[3]}

        # Tiles on the strap pitch, from the die origin
        def tile_of(x, y):
            return int((x - die[0]) // args.tile), int((y - die[1]) // args.tile)

        tile_drop = defaultdict(float)
        tile_sum = defaultdict(float)
        tile_count = defaultdict(int)
        for name, (x, y, drop) in pins.items():
            key = tile_of(x, y)
            tile_drop[key] = max(tile_drop[key], drop)
            tile_sum[key] += drop
            tile_count[key] += 1
        tile_power = defaultdict(float)
        tile_members = defaultdict(list)
        for name, value in power.items():
            if name in pins:
                x, y = pins[name][:2]
            elif name in places:
                x, y = places[name][1:3]
            else:
                continue
            key = tile_of(x, y)
            tile_power[key] += value
            tile_members[key].append(name)

        # Excess over the eight neighbours tells a local spot from the broad bowl
        def excess(key):
            around = [tile_drop[(key[0] + dx, key[1] + dy)] for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                      if (dx or dy) and (key[0] + dx, key[1] + dy) in tile_drop]
            return tile_drop[key] - np.median(around) if len(around) >= 4 else 0.0

        area_mm2 = (args.tile / 1e3) ** 2
        occupied = [key for key in tile_power if tile_power[key] > 0.0]
        core_density = sum(tile_power.values()) / (len(occupied) * area_mm2)
        # Fillers share the worst spot, so the worst is named by the worst instance that draws current
        worst_name, (worst_x, worst_y, worst_drop) = max(((name, value) for name, value in pins.items()
                                                           if power.get(name, 0.0) > 0.0), key=lambda item: item[1][2])
        drops = np.array([value[2] for value in pins.values()])
        print(f"\n{net}: worst {worst_drop:.2f} mV at ({worst_x:.1f}, {worst_y:.1f}) um, {worst_name} "
              f"({group_of(worst_name)}); median {np.median(drops):.2f} mV, "
              f"{np.mean(drops > 0.8 * worst_drop) * 100:.1f} % of pins within 80 % of the worst")
        print(f"hottest {args.tiles} tiles of {args.tile:g} um (corner at x, y in um):")
        print(f"  {'tile':>14s} {'worst mV':>9s} {'mean mV':>8s} {'local mV':>9s} {'mW':>7s} {'mW/mm2':>7s}  groups")
        hottest = sorted(tile_drop, key=lambda key: -tile_drop[key])[:args.tiles]
        for key in hottest:
            corner = (die[0] + key[0] * args.tile, die[1] + key[1] * args.tile)
            groups = defaultdict(float)
            for name in tile_members[key]:
                groups[group_of(name)] += power[name]
            shares = ", ".join(f"{group} {value:.2f}" for group, value in sorted(groups.items(), key=lambda item: -item[1])[:4])
            print(f"  ({corner[0]:6.0f},{corner[1]:6.0f}) {tile_drop[key]:9.2f} {tile_sum[key] / tile_count[key]:8.2f} "
                  f"{excess(key):9.2f} {tile_power[key]:7.3f} {tile_power[key] / area_mm2:7.1f}  {shares}")
        print(f"  (local: the tile's worst above the median of its eight neighbours; "
              f"mean density over tiles with cells {core_density:.1f} mW/mm2)")

        # Hot regions: tiles within 5 and 10 % of the worst drop
        for share in (0.95, 0.9):
            hot = [key for key in tile_drop if tile_drop[key] >= share * worst_drop]
            low_x = die[0] + min(key[0] for key in hot) * args.tile
            high_x = die[0] + (max(key[0] for key in hot) + 1) * args.tile
            low_y = die[1] + min(key[1] for key in hot) * args.tile
            high_y = die[1] + (max(key[1] for key in hot) + 1) * args.tile
            hot_power = sum(tile_power[key] for key in hot)
            print(f"hot region at {share:.0%} of the worst drop or more: {len(hot)} tiles, x {low_x:.0f} to {high_x:.0f}, "
                  f"y {low_y:.0f} to {high_y:.0f} um, {hot_power:.2f} mW, {hot_power / (len(hot) * area_mm2):.1f} mW/mm2")

        for key in hottest[:2]:
            corner = (die[0] + key[0] * args.tile, die[1] + key[1] * args.tile)
            members = sorted((name for name in tile_members[key] if power[name] > 0.0), key=lambda name: -power[name])[:args.instances]
            print(f"instances of tile ({corner[0]:.0f}, {corner[1]:.0f}) by power:")
            for name in members:
                drop = pins[name][2] if name in pins else float("nan")
                print(f"  {power[name]:7.4f} mW {drop:6.2f} mV  {places.get(name, ('?',))[0]:22s} {name}")

        worst_tile = tile_of(worst_x, worst_y)
        print(f"local part: the worst pin lies {worst_drop - tile_sum[worst_tile] / tile_count[worst_tile]:.2f} mV above "
              f"the mean of its tile and {excess(worst_tile):.2f} mV of the tile's worst above its eight neighbours")

        # Each group's worst, and the cells around each SRAM, whose own supply pins the table leaves out
        print("by group:    worst mV  mean mV  worst instance")
        members = defaultdict(list)
        for name, (x, y, drop) in pins.items():
            if power.get(name, 0.0) > 0.0:
                members[group_of(name)].append((drop, name))
        for group, items in sorted(members.items(), key=lambda item: -max(item[1])[0]):
            worst = max(items)
            print(f"  {group:24s} {worst[0]:6.2f} {sum(drop for drop, name in items) / len(items):8.2f}  {worst[1]}")
        print("around each SRAM (cells within 45 um of its outline): worst mV, mean mV, SRAM power mW")
        for name, (master, x, y, orient) in sorted(places.items()):
            if master not in sizes:
                continue
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            near = [drop for x_pin, y_pin, drop in pins.values()
                    if x - 45 <= x_pin <= x + width + 45 and y - 45 <= y_pin <= y + height + 45]
            if not near:
                fail(f"no cell pin within 45 um of {name}")
            print(f"  {max(near):6.2f} {sum(near) / len(near):6.2f} {power.get(name, 0.0):7.3f}  {name}")


if __name__ == "__main__":
    main()
