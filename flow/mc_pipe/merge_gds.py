# Pipe GDS from the routed DEF

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]

# Read the routed layout through the kit's layer map
# The LEF paths of the technology file count from the DEF's folder, so they are given here in full;
# without the technology LEF the signal vias would be dropped with only a warning. The cells name a
# foreign layout, which the reader would wait for: they are drawn from their LEF until the kit's
# layouts replace them.
technology = db.Technology()
technology.load(os.environ["LAYOUT_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = os.environ["LEF_FILES"].split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
options.lefdef_config = config
layout = db.Layout()
print(f"Reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()

# Put the kit's cell layouts in place of the LEF abstracts
# The macro ships with a LEF only, so its abstract stays, as the platform's own flow keeps it.
# Vias of the DEF come as cells too, under a prefix of their own.
via_prefix = options.lefdef_config.via_cellname_prefix
abstracts = {cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix)}
drawn = set()
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in os.environ["CELL_GDS"].split():
    print(f"Merging {gds}")
    library = db.Layout()
    library.read(gds)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(gds, cell_options)

# Refuse cells left without a layout, and empty the macro that ships without one
# The macro's LEF pins, drawn on the pin datatype, put a signal pin 24 nm from the end of a supply pin on M4,
# which the deck reads as an M4 spacing fault inside the macro. The platform's own GDS step leaves such a
# macro empty too, and sign-off takes it as a black box at its LEF pins.
allowed = os.environ.get("ABSTRACT_ONLY", "").split()
missing = sorted(name for name in abstracts - drawn if not any(name.startswith(prefix) for prefix in allowed))
if missing:
    sys.exit(f"cells without a layout: {', '.join(missing[:10])}")
emptied = sorted(abstracts - drawn)
for name in emptied:
    layout.cell(name).clear()
print(f"Left empty: {', '.join(emptied) or 'none'}")

# Drop the library cells that the design does not use
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.delete()

layout.write(gds_file)
print(f"Wrote {gds_file} with {len(list(layout.each_cell()))} cells")
