"""Wire capacitance and resistance per routing layer, fitted from a routed database and its extracted SPEF.

Run inside OpenROAD: openroad -python -exit flow/reports/layer_fit.py ROUTED.odb CORNER.spef OUT_DIR
"""
import csv
import re
import sys
from pathlib import Path

import numpy
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
spef_file = Path(sys.argv[2])
out_dir = Path(sys.argv[3])
out_dir.mkdir(parents=True, exist_ok=True)


def layer_lengths(net):
    lengths = dict.fromkeys(LAYERS + ["Metal1"], 0.0)
    vias = 0
    wire = net.getWire()
    if wire is None:
        return lengths, vias
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            x, y = point[0], point[1]
            layer = decoder.getLayer().getName()
            if last is not None and last[2] == layer and layer in lengths:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
            last = (x, y, layer)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            vias += 1
            last = (last[0], last[1], decoder.getLayer().getName()) if last else None
    return lengths, vias


# Totals per net from the SPEF, in pF and ohm
names = {}
totals = {}
resistance = {}
unit = 1.0
current = None
section = None
with open(spef_file) as spef:
    for line in spef:
        if line.startswith("*C_UNIT"):
            unit = float(line.split()[1])
        elif line.startswith("*D_NET"):
            _, name, cap = line.split()[:3]
            name = names.get(name, name)
            current = name
            totals[name] = float(cap) * unit
            resistance[name] = 0.0
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith(("*CAP", "*CONN", "*END")):
            section = None
        elif section == "res" and current is not None:
            fields = line.split()
            if len(fields) == 4:
                resistance[current] += float(fields[3])
        elif line.startswith("*") and current is None:
            match = re.match(r"^\*(\d+) (\S+)$", line.strip())
            if match:
                names["*" + match.group(1)] = match.group(2).replace("\\", "")

rows = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    name = net.getName().replace("\\", "")
    if name not in totals:
        continue
    lengths, vias = layer_lengths(net)
    rows.append((name, "clock" if net.getSigType() == "CLOCK" else "signal", lengths, vias, totals[name],
                 resistance[name]))

with open(out_dir / "layer_lengths.csv", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["net", "type", *LAYERS, "Metal1", "vias", "cap_pf", "res_ohm"])
    for name, kind, lengths, vias, cap, res in rows:
        writer.writerow([name, kind, *(f"{lengths[layer]:.2f}" for layer in LAYERS), f"{lengths['Metal1']:.2f}",
                         vias, f"{cap:.6f}", f"{res:.1f}"])

# Least squares without an intercept, on nets longer than 20 um so that pin and via shapes matter little
matrix = numpy.array([[lengths[layer] for layer in LAYERS] + [vias] for _, _, lengths, vias, _, _ in rows])
caps = numpy.array([cap for *_, cap, _ in rows])
ohms = numpy.array([res for *_, res in rows])
long_nets = matrix[:, :4].sum(axis=1) > 20
cap_fit = numpy.linalg.lstsq(matrix[long_nets], caps[long_nets], rcond=None)[0]
res_fit = numpy.linalg.lstsq(matrix[long_nets], ohms[long_nets], rcond=None)[0]

# Single-layer nets as a check on the joint fit
with open(out_dir / "layer_fit.txt", "w") as report:
    report.write(f"{spef_file}: {len(rows)} routed nets, {int(long_nets.sum())} over 20 um fitted\n")
    report.write(f"{'layer':8} {'C pF/um':>10} {'R ohm/um':>10} {'length um':>12} {'single C':>10} {'nets':>6}\n")
    for index, layer in enumerate(LAYERS):
        length = matrix[:, index].sum()
        single = (matrix[:, index] > 0.9 * matrix[:, :4].sum(axis=1)) & (matrix[:, index] > 100)
        single_c = (caps[single].sum() / matrix[single, index].sum()) if single.any() else float("nan")
        report.write(f"{layer:8} {cap_fit[index]:10.3e} {res_fit[index]:10.3e} {length:12.0f} {single_c:10.3e} "
                     f"{int(single.sum()):6d}\n")
    report.write(f"{'via':8} {cap_fit[4]:10.3e} {res_fit[4]:10.3e} (per via)\n")
    predicted = matrix @ cap_fit
    error = (predicted[long_nets] - caps[long_nets]) / caps[long_nets]
    report.write(f"capacitance fit error on fitted nets: median {numpy.median(error) * 100:.1f}%, "
                 f"5th {numpy.percentile(error, 5) * 100:.1f}%, 95th {numpy.percentile(error, 95) * 100:.1f}%\n")
print((out_dir / "layer_fit.txt").read_text())
