"""Pin order of the block for its neighbours: one CSV per edge, pins in order along the edge.

Run inside OpenROAD: openroad -python -exit flow/pin_order.py FINAL.odb OUT_DIR
South faces the memory controller, north the link block, west the sequencer, APB and test.
"""
import csv
import sys
from pathlib import Path

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
out_dir = Path(sys.argv[2])
out_dir.mkdir(parents=True, exist_ok=True)
die = block.getDieArea()
scale = block.getDbUnitsPerMicron()

edges = {"south": [], "north": [], "west": [], "east": []}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            distances = {"south": y - die.yMin(), "north": die.yMax() - y, "west": x - die.xMin(), "east": die.xMax() - x}
            edge = min(distances, key=distances.get)
            along = x if edge in ("south", "north") else y
            edges[edge].append((along / scale, bterm.getName(), box.getTechLayer().getName(), x / scale, y / scale))

for edge, pins in edges.items():
    with open(out_dir / f"pin_order_{edge}.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["order", "port", "layer", "x_um", "y_um"])
        for order, (_, name, layer, x, y) in enumerate(sorted(pins)):
            writer.writerow([order, name, layer, f"{x:.3f}", f"{y:.3f}"])
    print(f"{edge}: {len(pins)} pins")
