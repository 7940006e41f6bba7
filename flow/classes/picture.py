"""Picture of a layout's placement by unit, with the worst setup path of the five worst classes drawn over it.

Run as: klayout -zz -r flow/classes/picture.py -rd cells=CELLS -rd classes=CLASSES -rd png_file=P
CELLS is flow/classes/cells.py's table and CLASSES flow/classes/classify.py's classes.json.
"""
import json

import pya

COLOURS = {
    "logic": 0xe4e4e4, "clock": 0xb0b0b0, "SRAM": 0x9aa7b8, "lane 0 FMA": 0xe07b39, "lane 1 FMA": 0xc9a227,
    "operand stage": 0x3a7dc9, "capture registers": 0x6bb8e8, "condition stacks": 0x8c5fc2,
    "memory port": 0x2f9e5a, "torus port": 0xc94a8c, "control": 0x555555, "APB": 0x8b5a2b, "paths": 0xd01010,
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("placement")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}

die = None
with open(cells) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        box = pya.DBox(*(float(value) for value in fields[1:5]))
        if fields[0] == "die":
            die = box
            continue
        top.shapes(layers[fields[0]]).insert(box)

# Worst path of each of the five worst setup classes, as a line through its pins
setup = json.load(open(classes))["checks"]["setup_slow"]
for name in sorted(setup, key=lambda name: setup[name]["path"]["slack"])[:5]:
    entry = setup[name]
    points = [pya.DPoint(x, y) for _pin, _cell, _arrival, _slew, x, y in entry["path"]["cells"]]
    top.shapes(layers["paths"]).insert(pya.DPath(points, 4.0))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.clear_layers()
for name, layer in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % layout.get_info(layer).layer
    node.fill_color = COLOURS[name]
    node.frame_color = COLOURS[name]
    node.dither_pattern = 0
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.max_hier()
width = 1200
height = round(width * die.height() / die.width())
view.resize(width, height)
view.zoom_box(die)
view.save_image(png_file, width, height)
print("[INFO] wrote %s, %d x %d px" % (png_file, width, height))
