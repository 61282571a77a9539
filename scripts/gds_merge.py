import os

import klayout.db as db

# klayout -zz -r scripts/gds_merge.py -rd def=... -rd gds=... -rd lefs=... -rd layouts=... -rd map=...
# defines each -rd value as a global of the script. Under KLayout sys.exit()
# ends with status 0, so a failure raises an exception instead.
arguments = {name: globals().get(name) for name in ("def", "gds", "lefs", "layouts", "map")}
missing = [name for name, value in arguments.items() if not value]
if missing:
    raise RuntimeError("gds_merge: missing -rd " + ", ".join(missing))

# CELL AND MACRO LAYOUTS
# Every master of the DEF must come from a layout, never from its LEF
# abstract, so the reader is told to resolve macros by layout alone.
macro_layouts = []
for path in arguments["layouts"].split():
    layout = db.Layout()
    layout.read(os.path.abspath(path))
    macro_layouts.append(layout)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = arguments["map"]
# Relative LEF paths would count from the DEF's folder, so all are made absolute.
config.lef_files = [os.path.abspath(path) for path in arguments["lefs"].split()]
config.read_lef_with_def = False
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

design = db.Layout()
design.read(arguments["def"], options)
top = design.top_cell()

# EMPTY CELLS
# A master that no layout provides would be streamed as an empty cell.
empty = [cell.name for cell in design.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    raise RuntimeError("gds_merge: no layout for " + ", ".join(sorted(empty)[:20]))

# PIN SHAPES
# The router writes the block's pins on the pin purpose (datatype 16) only.
# They are copied to the drawing purpose (datatype 20), so that wires from
# outside reach metal and the decks count the pins as metal.
copied = 0
for layer_number in (67, 68, 69, 70, 71, 72):
    pin_index = design.find_layer(layer_number, 16)
    if pin_index is None:
        continue
    drawing_index = design.layer(layer_number, 20)
    region = db.Region(top.shapes(pin_index))
    top.shapes(drawing_index).insert(region)
    copied += region.count()

design.write(arguments["gds"])
print(f"gds_merge: {arguments['gds']} with {len(macro_layouts)} layouts, {copied} pin shapes copied")
