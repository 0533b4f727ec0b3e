# Per-layer wire resistance and capacitance fitted from a routed, extracted layout
# Run as: ODB=final.odb SPEF=slow.spef OUT=flow/wire_rc.tcl openroad -python -no_init -exit scripts/fit_wire_rc.py
# TABLE=file also writes each net's routed lengths, vias and extracted totals.
import os
import re
import sys

import numpy
import odb

odb_path = os.environ["ODB"]
spef_path = os.environ["SPEF"]
out_path = os.environ["OUT"]
table_path = os.environ.get("TABLE")
fitted_on = os.environ.get("FITTED_ON", f"{odb_path} and {spef_path}")

layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
cuts = ["Via1", "Via2", "Via3", "Via4"]

# Routed length per layer and cuts per via layer of every signal and clock net
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def cut_count(via):
    counts = {}
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            counts[layer.getName()] = counts.get(layer.getName(), 0) + 1
    return counts


via_cuts = {}
nets = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lengths = dict.fromkeys(layers, 0.0)
    vias = dict.fromkeys(cuts, 0.0)
    other = 0.0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            x, y = point[0], point[1]
            if last is not None:
                length = (abs(x - last[0]) + abs(y - last[1])) / dbu
                if layer in lengths:
                    lengths[layer] += length
                else:
                    other += length
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            key = (opcode, via.getName())
            if key not in via_cuts:
                via_cuts[key] = cut_count(via)
            for cut, count in via_cuts[key].items():
                if cut in vias:
                    # Parallel cuts: n cuts count as 1/n of a single cut
                    vias[cut] += 1.0 / count
                else:
                    other += 1.0
            layer = decoder.getLayer().getName()
    nets[net.getName()] = {"lengths": lengths, "vias": vias, "other": other,
                           "clock": net.getSigType() == "CLOCK"}

# Extracted totals per net: wire capacitance (ground and coupling) and the sum of
# every resistor, in ohm and fF
units = {"OHM": 1.0, "KOHM": 1e3, "FF": 1.0, "PF": 1e3}
r_unit = 1.0
c_unit = 1.0
names = {}
extracted = {}
current = None
section = None
with open(spef_path) as spef:
    for line in spef:
        if line.startswith("*R_UNIT"):
            value, unit = line.split()[1:3]
            r_unit = float(value) * units[unit.upper()]
        elif line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            c_unit = float(value) * units[unit.upper()]
        elif line.startswith("*D_NET"):
            fields = line.split()
            name = names.get(fields[1], fields[1]).replace("\\", "")
            current = {"cap": float(fields[2]) * c_unit, "res": 0.0}
            extracted[name] = current
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            section = None
        elif line.startswith("*END"):
            current = None
            section = None
        elif section == "res" and current is not None:
            fields = line.split()
            if len(fields) >= 4:
                current["res"] += float(fields[3]) * r_unit
        elif line.startswith("*") and current is None and section is None:
            match = re.match(r"^(\*\d+)\s+(\S+)", line)
            if match:
                names[match.group(1)] = match.group(2)

# Nets in the fit: some wire, nothing above Metal5, annotated by the extraction
rows = []
for name, net in nets.items():
    if name not in extracted or net["other"] > 0:
        continue
    total = sum(net["lengths"].values())
    if total < 10.0:
        continue
    rows.append((name, net, extracted[name]))
if len(rows) < 100:
    sys.exit(f"only {len(rows)} nets matched between {odb_path} and {spef_path}")


# Least squares with no negative coefficient: columns that come out negative
# are dropped and the rest solved again
def fit(matrix, target):
    keep = list(range(matrix.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, keep], target, rcond=None)
        if all(value >= 0 for value in solution):
            break
        keep = [column for column, value in zip(keep, solution) if value >= 0]
    full = numpy.zeros(matrix.shape[1])
    full[keep] = solution
    return full


length_matrix = numpy.array([[net["lengths"][layer] for layer in layers] for _, net, _ in rows])
via_matrix = numpy.array([[net["vias"][cut] for cut in cuts] for _, net, _ in rows])
capacitance = numpy.array([values["cap"] for _, _, values in rows])
resistance = numpy.array([values["res"] for _, _, values in rows])

cap_per_um = fit(length_matrix, capacitance)
res_fit = fit(numpy.hstack([length_matrix, via_matrix]), resistance)
res_per_um = res_fit[:len(layers)]
res_per_cut = res_fit[len(layers):]


def spread(model, target):
    relative = (model - target) / numpy.maximum(target, 1e-9)
    return numpy.sqrt(numpy.mean(relative ** 2))


cap_error = spread(length_matrix @ cap_per_um, capacitance)
res_error = spread(numpy.hstack([length_matrix, via_matrix]) @ res_fit, resistance)

# Averages for estimates without layers, weighted by where each class of net
# runs. Vias stay out of them, because most cuts sit at pin drops, which carry
# little of the load. Spread over the wire they put long nets' wire delay at
# four to six times the extracted one.
averages = {}
for kind in ("signal", "clock"):
    lengths = numpy.zeros(len(layers))
    for net in nets.values():
        if net["clock"] == (kind == "clock"):
            lengths += [net["lengths"][layer] for layer in layers]
    total = lengths.sum()
    if total <= 0:
        sys.exit(f"no routed {kind} nets in {odb_path}")
    averages[kind] = {
        "res": lengths @ res_per_um / total,
        "cap": lengths @ cap_per_um / total,
        "usage": lengths / total,
        "length": total,
    }
routed = length_matrix.sum(axis=0) > 0

# Tcl in the units of the kit's Liberty: kohm and pF per um, kohm per cut
with open(out_path, "w") as out:
    out.write(f"# Generated by scripts/fit_wire_rc.py from {fitted_on}; do not edit\n")
    out.write(f"# {len(rows)} nets, rms error per net {100 * res_error:.1f}% in resistance and "
              f"{100 * cap_error:.1f}% in capacitance\n")
    for layer, res, cap, used in zip(layers, res_per_um, cap_per_um, routed):
        if used:
            out.write(f"set_layer_rc -layer {layer} -resistance {res * 1e-3:.5E} -capacitance {cap * 1e-3:.5E}\n")
        else:
            out.write(f"# {layer} carries no routed wire in the fitted layout\n")
    for kind in ("signal", "clock"):
        usage = " ".join(f"{layer} {100 * share:.0f}%" for layer, share, used in
                         zip(layers, averages[kind]["usage"], routed) if used)
        out.write(f"# {kind} nets by length: {usage}\n")
        out.write(f"set_wire_rc -{kind} -resistance {averages[kind]['res'] * 1e-3:.5E} "
                  f"-capacitance {averages[kind]['cap'] * 1e-3:.5E}\n")
    out.write("\n")
    for cut, res in zip(cuts, res_per_cut):
        out.write(f"set_layer_rc -via {cut} -resistance {res * 1e-3:.5E}\n")

if table_path:
    with open(table_path, "w") as table:
        table.write("net clock " + " ".join(layers) + " " + " ".join(cuts) + " res_ohm cap_ff\n")
        for name, net, values in rows:
            table.write(f"{name} {int(net['clock'])} "
                        + " ".join(f"{net['lengths'][layer]:.2f}" for layer in layers) + " "
                        + " ".join(f"{net['vias'][cut]:.2f}" for cut in cuts)
                        + f" {values['res']:.2f} {values['cap']:.3f}\n")

print(f"fitted {len(rows)} nets: resistance rms {100 * res_error:.1f}%, capacitance rms {100 * cap_error:.1f}%")
for layer, res, cap in zip(layers, res_per_um, cap_per_um):
    print(f"{layer:7s} {res:8.4f} ohm/um {cap:8.5f} fF/um")
for cut, res in zip(cuts, res_per_cut):
    print(f"{cut:7s} {res:8.3f} ohm/cut")
for kind, values in averages.items():
    print(f"{kind:7s} {values['res']:8.4f} ohm/um {values['cap']:8.5f} fF/um over {values['length']:.0f} um")
