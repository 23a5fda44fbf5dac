#!/usr/bin/env python3
# bevel_mc layout picture

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a placed DEF as a PNG without its supply grid.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and blocks")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=2400)
args = parser.parse_args()

# Read the DEF with outlines and pins, and without the supply straps
# The straps cover the whole die from M5 up, so special routing is left out of the picture.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_routing = True
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_pins = True
config.produce_regions = True
print(f"image: reading {args.def_file}", flush=True)
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
box = top.dbbox()
print(f"image: {top.name}, {box.width():.1f} x {box.height():.1f} um", flush=True)

# Read each macro's size from the LEF files
sizes = {}
for path in args.lef:
    with open(path) as lef:
        text = lef.read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S | re.M):
        sizes[name] = db.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))

# Redraw the placement as one box an instance, coloured by kind
kinds = [("die", 0x202020, 0x202020, 1), ("partition", 0x4a6f9c, 0xc7d6ea, 0), ("logic", 0xa0a0a0, 0xa0a0a0, 0),
         ("buffer", 0x6fae6f, 0x6fae6f, 0), ("register", 0xb03030, 0xb03030, 0), ("clock gate", 0x7030a0, 0x7030a0, 0),
         ("region", 0xd07000, 0xd07000, 1), ("port", 0x000000, 0x000000, 0)]
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(index, 0, name) for index, (name, *_) in enumerate(kinds)}
canvas.shapes(layers["die"]).insert(top.bbox())
counts = dict.fromkeys(layers, 0)
for instance in top.each_inst():
    master = instance.cell.name
    if master == "mc_pipe":
        kind = "partition"
    elif master.upper().startswith(("TAPCELL", "FILLER", "DECAP", "VIA")):
        continue
    elif master.startswith(("DFF", "SDF")):
        kind = "register"
    elif master.startswith("ICG"):
        kind = "clock gate"
    elif master.startswith(("BUF", "HB")):
        kind = "buffer"
    else:
        kind = "logic"
    canvas.shapes(layers[kind]).insert(sizes[master].transformed(instance.trans))
    counts[kind] += 1
for name, target in (("REGIONS", "region"), ("M4.PIN", "port"), ("M5.PIN", "port"), ("M6.PIN", "port"), ("M7.PIN", "port")):
    index = layout.find_layer(name)
    if index is not None:
        canvas.shapes(layers[target]).insert(top.shapes(index))
print("image: " + ", ".join(f"{count} {name}" for name, count in counts.items() if count), flush=True)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = picture.get_info(node.layer_index()).name
    for kind, frame, fill, pattern in kinds:
        if kind == name:
            node.frame_color, node.fill_color, node.dither_pattern = frame, fill, pattern
            node.width = 2 if pattern == 1 else 0
    view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"image: wrote {args.out} ({args.width} x {height})", flush=True)
sys.exit(0)
