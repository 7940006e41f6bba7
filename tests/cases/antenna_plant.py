# Writes a layout with one planted antenna violation for tests/antenna_strict.sh
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--source", help="GDS to copy; without it the layout holds the plant alone")
parser.add_argument("--top", default="diopside")
parser.add_argument("--plate", type=float, default=20.0, help="side of the Metal1 plate (um)")
parser.add_argument("--at", type=float, nargs=2, default=(5.0, 5.0), help="lower left corner (um)")
args = parser.parse_args()

layout = db.Layout()
if args.source:
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"antenna_plant: no cell {args.top} in {args.source}")
else:
    layout.dbu = 0.001
    top = layout.create_cell(args.top)

x0, y0 = args.at
plate = args.plate


def box(left, bottom, right, top_edge):
    return db.DBox(x0 + left, y0 + bottom, x0 + right, y0 + top_edge)


# A 0.13 x 0.50 um gate with a poly contact, and its net on a bare Metal1 plate
shapes = {
    (1, 0): [box(2.00, 2.00, 2.80, 2.50)],
    (5, 0): [box(2.335, 1.82, 2.465, 2.80), box(2.20, 2.80, 2.60, 3.20)],
    (6, 0): [box(2.32, 2.92, 2.48, 3.08)],
    (8, 0): [box(0.0, 0.0, plate, plate)],
}

# The plant must sit in empty space, so every drawn layer is checked under it
window = db.Region(box(-1.0, -1.0, plate + 1.0, plate + 1.0).to_itype(layout.dbu))
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in (189, 235):
        continue
    inside = db.Region(top.begin_shapes_rec(index)) & window
    if not inside.is_empty():
        sys.exit(f"antenna_plant: layer {info} has shapes under the plant at {inside.bbox().to_dtype(layout.dbu)}")

for (layer, datatype), boxes in shapes.items():
    target = top.shapes(layout.layer(layer, datatype))
    for item in boxes:
        target.insert(item)

layout.write(args.output)
gate = 0.13 * 0.50
print(f"antenna_plant: gate at ({x0 + 2.4:.3f}, {y0 + 2.25:.3f}) um, Metal1 {plate * plate:.1f} um2, "
      f"ratio {plate * plate / gate:.0f}, written to {args.output}")
