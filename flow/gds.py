"""Stream the routed DEF to GDS with the kit's cell and SRAM layouts, and draw a small picture of it.

Run as: klayout -zz -r flow/gds.py -rd def_file=D -rd gds_file=G -rd png_file=P -rd top=diopside
with LAYOUT_TECH, LAYOUT_MAP, LAYOUT_LEFS, LAYOUT_GDS and LAYOUT_PROPERTIES in the environment.
"""
import os
import sys

import pya


def stream():
    tech = pya.Technology()
    tech.load(os.environ["LAYOUT_TECH"])
    options = tech.load_layout_options
    config = options.lefdef_config
    # Absolute LEF and map paths: the technology file would look for them beside the DEF
    config.map_file = os.path.abspath(os.environ["LAYOUT_MAP"])
    config.lef_files = [os.path.abspath(path) for path in os.environ["LAYOUT_LEFS"].split()]
    config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()

    # Cells from the LEF are outlines only. Empty them, keep the DEF's vias, and read the kit's layouts over them.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in os.environ["LAYOUT_GDS"].split():
        layout.read(path)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))

    errors = 0
    allowed = os.environ.get("LAYOUT_ALLOW_EMPTY", "")
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and cell.name.startswith(tuple(allowed.split()))):
            print(f"[ERROR] cell {cell.name} has no layout")
            errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"[ERROR] cell {cell.name} is placed nowhere")
            errors += 1
    # No timestamps, so that the same layout gives the same file (views/layout_checksum.txt)
    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    merged.write(gds_file, save)
    print(f"[INFO] wrote {gds_file}, {merged.cells()} cells")
    return errors


def picture():
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds_file, True)
    view.load_layer_props(os.environ["LAYOUT_PROPERTIES"])
    view.max_hier()
    box = view.cellview(0).layout().top_cell().dbbox()
    width = 1200
    height = max(1, round(width * box.height() / box.width()))
    view.resize(width, height)
    view.zoom_box(box)
    view.save_image(png_file, width, height)
    print(f"[INFO] wrote {png_file}, {width} x {height} px")


failures = stream()
picture()
if failures:
    sys.exit(f"gds: {failures} cells without layout")
