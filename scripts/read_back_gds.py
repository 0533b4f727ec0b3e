#!/usr/bin/env python3
"""Usage: scripts/read_back_gds.py [VIEWS_DIR]"""
import re
import sys
from pathlib import Path

import klayout.db as db

views = Path(sys.argv[1] if len(sys.argv) > 1 else Path(__file__).resolve().parent.parent / "build/fluke_rx/views")
faults = []

# Die size from the abstract
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", (views / "fluke_rx.lef").read_text(), re.M)
if not size:
    sys.exit(f"FAIL no SIZE in {views / 'fluke_rx.lef'}")
width, height = (float(value) for value in size.groups())

layout = db.Layout()
layout.read(str(views / "fluke_rx.gds"))
tops = [cell.name for cell in layout.top_cells()]
if tops != ["fluke_rx"]:
    sys.exit(f"FAIL top cells of fluke_rx.gds are {tops}, not fluke_rx alone")
box = layout.top_cell().dbbox()

# The seal ring lies on the die edge, so the layout is exactly the abstract's size
if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
    faults.append(f"layout is {box.width():.3f} x {box.height():.3f} um, the abstract {width:.3f} x {height:.3f} um")

# Pads, SRAMs and seal ring present
names = [cell.name for cell in layout.each_cell()]
for pattern, what in ((r"^sg13g2_IOPad", "pad cells"), (r"^RM_IHPSG13_1P_", "SRAMs"), (r"(?i)seal", "seal ring")):
    if not any(re.search(pattern, name) for name in names):
        faults.append(f"no {what} in fluke_rx.gds")

for fault in faults:
    print(f"FAULT {fault}")
print(f"fluke_rx.gds: {box.width():.3f} x {box.height():.3f} um, {len(names)} cells")
if faults:
    sys.exit(f"FAIL read-back of fluke_rx.gds: {len(faults)} faults")
print("PASS read-back of fluke_rx.gds")
