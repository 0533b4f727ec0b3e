"""Seal ring and fill on the streamed Fluke-RX layout."""
import os
import re
import subprocess
import sys
import time

import klayout.db as db

import fill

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

# Fill inside the seal ring, whose inner edge lies 36.4 um from the die edge
margin = 40.0
inner = db.DBox(x_low + margin, y_low + margin, x_high - margin, y_high - margin).to_itype(layout.dbu)

started = time.time()
areas = fill.add_fill(layout, top, inner, threads=6)
print(f"fill done after {time.time() - started:.0f} s", flush=True)

die_area = (x_high - x_low) * (y_high - y_low)
for number in sorted(areas):
    print(f"fill on layer {number:3d}: {areas[number]:12.0f} um2, {100 * areas[number] / die_area:5.2f} % of the die")
layout.write(filled)
