"""Picture of the release 1.3 patch: the changed nets over the cells of the APB corner.

Run as: klayout -zz -r eco/patch_picture.py -rd gds_file=G -rd routed_def=D -rd png_file=P
G is the final GDS, D the routing session's DEF (build/diopside_eco1/eco_routed.def), whose NETS section holds
the changed nets alone.
"""
import os
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import eco_hold  # noqa: E402

WIRE_WIDTHS = {"Metal1": 160, "Metal2": 200, "Metal3": 200}
COLOURS = {"cells": 0xd8d8d8, "Metal1": 0x1f5fd0, "Metal2": 0xd02020, "Metal3": 0x20a040}
WINDOW = pya.DBox(0, 480, 180, 600)

# Cell bodies of the window from the GDS, as one gray layer
source = pya.Layout()
source.read(gds_file)
active = source.layer(1, 0)
picture = pya.Layout()
picture.dbu = source.dbu
top = picture.create_cell("patch")
layers = {name: picture.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
window = WINDOW.to_itype(source.dbu)
cells = pya.Region(source.top_cell().begin_shapes_rec_touching(active, window)) & pya.Region(window)
top.shapes(layers["cells"]).insert(cells)

# Changed nets, from the routing session's DEF in database units of 1 nm
_head, entries, _tail = eco_hold.read_sections(routed_def)
scale = 0.001 / source.dbu
for name, lines in entries.items():
    for wire in eco_hold.shapes(eco_hold.split_entry(lines)[2], WIRE_WIDTHS):
        for line in wire.split("\n"):
            fields = line.split()
            layer, width = fields[0], int(fields[1])
            if layer not in layers or width == 0:
                continue
            x1, y1, x2, y2 = (int(value) for value in (fields[3], fields[4], fields[7], fields[8]))
            half = width // 2
            if y1 == y2:
                box = pya.Box(min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = pya.Box(x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            top.shapes(layers[layer]).insert(box * scale)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.clear_layers()
for name, layer in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0@1"
    node.fill_color = COLOURS[name]
    node.frame_color = COLOURS[name]
    node.dither_pattern = 0
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.max_hier()
width = 900
height = round(width * WINDOW.height() / WINDOW.width())
view.resize(width, height)
view.zoom_box(WINDOW)
view.save_image(png_file, width, height)
print(f"[INFO] wrote {png_file}, {width} x {height} px")
