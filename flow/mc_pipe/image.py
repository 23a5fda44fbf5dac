# Pipe layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]

# Read the layout through the kit's layer map
# The LEF paths of the technology file count from the DEF's folder, so they are given here in full.
# The cells name a foreign layout, which the reader would wait for: draw them from their LEF.
technology = db.Technology()
technology.load(os.environ["LAYOUT_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = os.environ["LEF_FILES"].split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
options.lefdef_config = config

print(f"Reading {def_file}")
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(os.environ["LAYOUT_PROPERTIES"])
view.max_hier()

# Show the routing layers M2 to M6, each in a strong colour of its own
# Cell outlines, M1, cuts, labels and blockages only grey the picture at this scale.
colours = {(20, 0): 0x3060d0, (30, 0): 0x20a040, (40, 0): 0xe08020, (50, 0): 0xd02030, (60, 0): 0x8040c0}
for layer in view.each_layer():
    number, datatype = layer.source.split("@")[0].split()[-1].split("/")
    colour = colours.get((int(number), int(datatype)))
    layer.visible = colour is not None
    if colour is not None:
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0

# Draw the whole outline
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1600, 1450)
print(f"Wrote {png_file}")
