# Top GDS from the routed DEF and the partition's GDS

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", action="append", default=[], help="technology, cell and partition LEF")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and of the partition")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with every LEF named in full
# The reader looks for a relative LEF path in the DEF's folder, and a DEF read without the technology LEF
# loses its signal vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
via_prefix = config.via_cellname_prefix
options.lefdef_config = config
layout = db.Layout()
print(f"merge: reading {args.def_file}")
layout.read(args.def_file, options)
top = layout.top_cell()
abstracts = {cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix)}

# Replace the abstracts by the layouts, the partition's last
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for gds in args.gds:
    print(f"merge: reading {gds}")
    source = db.Layout()
    source.read(gds)
    drawn |= {cell.name for cell in source.each_cell()}
    layout.read(gds, replace)

# Stop on a cell of the top that is left as an abstract
missing = sorted(abstracts - drawn)
if missing:
    sys.exit(f"merge: cells without a layout: {', '.join(missing[:10])}")

# Drop library cells that nothing places
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.delete()

layout.write(args.out)
print(f"merge: wrote {args.out}, {sum(1 for _ in layout.each_cell())} cells")
