import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("image_file")
parser.add_argument("lef_files", nargs="+")
parser.add_argument("--block-gds", nargs="*", default=[], help="layouts of hardened blocks, for their SRAMs")
parser.add_argument("--clock-nets", default="", help="regular expression of the clock nets drawn bold")
parser.add_argument("--width", type=int, default=1000)
arguments = parser.parse_args()

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = arguments.lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.net_property_name = "net"
options.lefdef_config.instance_property_name = "instance"
design = db.Layout()
design.read(arguments.def_file, options)
top = design.top_cell()

# SRAMs inside each hardened block, in the block's own coordinates
block_srams = {}
for path in arguments.block_gds:
    block = db.Layout()
    block.read(path)
    block_top = block.top_cell()
    block_srams[block_top.name] = [inst.dbbox() for inst in block_top.each_inst()
                                   if inst.cell.name.startswith("RM_IHPSG13")]

picture = db.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("picture")
styles = {
    "cells": (0xc8c8c8, 0xc8c8c8, 0),
    "blocks": (0xdbe7f3, 0x1f4e79, 3),
    "block_srams": (0x7fa7cf, 0x1f4e79, 1),
    "srams": (0xf2c27b, 0x8a5a00, 2),
    "clock_metal5": (0x2c7bb6, 0x2c7bb6, 4),
    "clock_topmetal1": (0xd00000, 0xd00000, 4),
    "clock_lower": (0x000000, 0x000000, 4),
    "clock_buffers": (0x700000, 0x700000, 2),
    "outline": (0xffffff, 0x000000, 2),
    "labels": (0x000000, 0x000000, 1),
}
layers = {name: picture.layer(number + 1, 0) for number, name in enumerate(styles)}


def draw(layer, box):
    canvas.shapes(layers[layer]).insert(box)


draw("outline", top.dbbox())

# cells, SRAMs and blocks
clock = re.compile(arguments.clock_nets) if arguments.clock_nets else None
for inst in top.each_inst():
    name = inst.cell.name
    box = inst.dbbox()
    if name in block_srams:
        draw("blocks", box)
        for sram in block_srams[name]:
            draw("block_srams", sram.transformed(inst.dcplx_trans))
        text = re.sub(r"^g_(\w+)\[(\d+)\].*", r"\1 \2", str(inst.property("instance") or name))
        label = db.DText(text, box.center().x, box.center().y)
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        canvas.shapes(layers["labels"]).insert(label)
    elif name.startswith("RM_IHPSG13"):
        draw("srams", box)
    elif re.match(r"sg13g2_(fill|decap)", name):
        continue
    elif clock and clock.match(str(inst.property("instance") or "")):
        draw("clock_buffers", box.enlarged(4, 4))
    else:
        draw("cells", box)

# clock wires by layer, widened so that they stay visible at the picture's scale: TopMetal1 red,
# Metal5 blue, anything lower black
clock_layers = {"TopMetal1": "clock_topmetal1", "Metal5": "clock_metal5"}
if clock:
    for info in design.layer_infos():
        if info.datatype != 0:
            continue
        style = clock_layers.get(info.name, "clock_lower")
        for shape in top.shapes(design.layer(info)).each():
            net = shape.property("net")
            if net is not None and clock.match(str(net)):
                draw(style, shape.dbbox().enlarged(3, 3))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "80")
view.set_config("text-font", "1")
view.show_layout(picture, False)
view.clear_layers()
for name, (fill, frame, width) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(name) + 1}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 1 if name == "outline" else 0
    properties.transparent = name == "outline"
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = round(arguments.width * box.height() / box.width())
view.save_image_with_options(arguments.image_file, arguments.width, height, 0, 0, 0, box.enlarged(10, 10), False)
