#!/usr/bin/env python3
"""Usage: flow/views_spef.py EXTRACTED.spef OUT.spef [CAPACITANCE_SCALE]"""
import re
import sys
from pathlib import Path

# The router joins some wires through the pin of an antenna diode, so the
# diode's pin is a node inside its net's network. The netlist without physical
# cells has no diodes, and each such pin becomes an internal node of its net,
# which keeps the network whole. The diode's own junction capacitance is lost.
DIODE = "sg13g2_antennanp"

source, target = sys.argv[1:3]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 1.0

# Diode pins, and the highest internal node number in use
diodes = {}
highest = 0
net = None
for line in open(source):
    if line.startswith("*D_NET "):
        net = line.split()[1]
    elif line.startswith("*I ") and line.split()[-1] == DIODE:
        diodes[line.split()[1]] = net
    elif line[:1].isdigit():
        for node in re.findall(r"\*\d+:(\d+)\b", line):
            highest = max(highest, int(node))
if not diodes:
    sys.exit(f"FAIL no {DIODE} pin in {source}")

# Each diode pin becomes a new internal node of its net
renamed = {pin: f"{net}:{highest + 1 + index}" for index, (pin, net) in enumerate(diodes.items())}
instances = {pin.split(":")[0] for pin in diodes}

# Copy with the diodes left out
scaled = False
with open(source) as lines, open(target, "w") as out:
    section = None
    for line in lines:
        words = line.split()
        if line.startswith("*SPEF "):
            out.write(line)
            out.write(f"// Written by flow/views_spef.py from {Path(source).name}, with {len(instances)} antenna diodes "
                      f"folded into their nets and capacitance times {scale:g}\n")
            continue
        if line.startswith("*C_UNIT "):
            value, unit = words[1:3]
            out.write(f"*C_UNIT {float(value) * scale:g} {unit}\n")
            scaled = True
            continue
        if re.match(r"\*[A-Z]", line):
            section = words[0]
        if section == "*NAME_MAP" and words and words[0] in instances:
            continue
        if line.startswith("*I ") and words[1] in renamed:
            continue
        if words and words[0].isdigit() and section in ("*CAP", "*RES"):
            words[1:3] = [renamed.get(word, word) for word in words[1:3]]
            line = " ".join(words) + "\n"
        out.write(line)

if not scaled:
    sys.exit(f"FAIL no *C_UNIT line in {source}")
print(f"{len(instances)} antenna diodes folded into their nets as internal nodes from {highest + 1}, capacitance times {scale:g}")
