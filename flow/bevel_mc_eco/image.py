#!/usr/bin/env python3
# ECO patch picture

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the cells that an ECO added and removed over the cells it kept.")
parser.add_argument("--start", required=True, help="DEF of the layout that the ECO read")
parser.add_argument("--final", required=True, help="DEF that the ECO wrote")
parser.add_argument("--lef", action="append", required=True, help="cell and block LEF files")
parser.add_argument("--out", required=True)
parser.add_argument("--margin", type=float, default=15.0, help="um around the changed cells")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


# Read the placed components of a DEF: name -> (master, x, y, orientation)
def read_components(path):
    cells = {}
    units = 1000
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units, orientation)
    if not cells:
        sys.exit(f"image: FAIL, no placed components in {path}")
    return cells


print(f"image: reading {args.start} and {args.final}", flush=True)
start = read_components(args.start)
final = read_components(args.final)

# Read each master's size from the LEF files
sizes = {}
for path in args.lef:
    with open(path) as lef:
        text = lef.read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))
missing = sorted({master for master, *_ in list(start.values()) + list(final.values())} - set(sizes))
if missing:
    sys.exit(f"image: FAIL, no LEF size for {', '.join(missing[:5])}")

# Sort the cells by what the ECO did to them
# Fill is placed again after every ECO under new names, so it counts as neither added nor removed.
def is_fill(cell):
    return cell[0].upper().startswith(("FILLER", "TAPCELL", "DECAP"))


added = {name: cell for name, cell in final.items() if name not in start and not is_fill(cell)}
removed = {name: cell for name, cell in start.items() if name not in final and not is_fill(cell)}
kept = {name: cell for name, cell in final.items() if name in start}
print(f"image: {len(added)} cells added, {len(removed)} removed, {len(kept)} kept", flush=True)
if not added and not removed:
    sys.exit("image: FAIL, the two layouts hold the same cells")


# Box of a placed cell in um, with its orientation's width and height
def cell_box(cell):
    master, x, y, orientation = cell
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


window = db.DBox()
for cell in list(added.values()) + list(removed.values()):
    window += cell_box(cell)
window = window.enlarged(args.margin, args.margin)
print(f"image: window {window.left:.1f} {window.bottom:.1f} to {window.right:.1f} {window.top:.1f} um", flush=True)

# Draw one layer for each kind of cell
kinds = [("kept", 0xb8b8b8, 0xdcdcdc, 0), ("partition", 0x4a6f9c, 0xc7d6ea, 0), ("removed", 0x1f4fb0, 0x1f4fb0, 1),
         ("added", 0xd02020, 0xd02020, 0), ("added register", 0x700000, 0x700000, 0)]
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("eco")
layers = {name: picture.layer(index, 0, name) for index, (name, *_) in enumerate(kinds)}
for name, cell in kept.items():
    box = cell_box(cell)
    if box.overlaps(window) and not is_fill(cell):
        canvas.shapes(layers["partition" if cell[0] == "mc_pipe" else "kept"]).insert(box)
for cell in removed.values():
    canvas.shapes(layers["removed"]).insert(cell_box(cell))
for cell in added.values():
    canvas.shapes(layers["added register" if cell[0].startswith(("DFF", "SDF")) else "added"]).insert(cell_box(cell))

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
            node.width = 1
    view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_box(window)
height = int(args.width * window.height() / window.width())
view.save_image(args.out, args.width, height)
print(f"image: wrote {args.out} ({args.width} x {height})", flush=True)
sys.exit(0)
