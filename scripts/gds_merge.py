import os
import struct
import time

import klayout.db as db

# klayout -zz -r scripts/gds_merge.py -rd def=... -rd gds=... -rd lefs=... -rd layouts=...
#   -rd map=... -rd date=SECONDS
# defines each -rd value as a global of the script. Under KLayout sys.exit()
# ends with status 0, so a failure raises an exception instead.
arguments = {name: globals().get(name) for name in ("def", "gds", "lefs", "layouts", "map", "date")}
missing = [name for name, value in arguments.items() if not value]
if missing:
    raise RuntimeError("gds_merge: missing -rd " + ", ".join(missing))
if not arguments["date"].isdigit():
    raise RuntimeError(f"gds_merge: date {arguments['date']} is not a count of seconds")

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

# DATE
# The writer stamps the library and every cell with the time of writing.
# They are written as zero and then set to the given date (UTC), so two
# merges of one layout give the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
design.write(arguments["gds"], save_options)

date = time.gmtime(int(arguments["date"]))
stamp = struct.pack(">6h", date.tm_year, date.tm_mon, date.tm_mday, date.tm_hour, date.tm_min, date.tm_sec) * 2
with open(arguments["gds"], "rb") as stream:
    data = bytearray(stream.read())
position = 0
dated = 0
while position + 4 <= len(data):
    length, kind = struct.unpack_from(">HH", data, position)
    if length < 4:
        raise RuntimeError(f"gds_merge: record of length {length} at byte {position}")
    if kind in (0x0102, 0x0502):
        if length != 28 or data[position + 4:position + 28] != bytes(24):
            raise RuntimeError(f"gds_merge: unexpected date record at byte {position}")
        data[position + 4:position + 28] = stamp
        dated += 1
    position += length
    if kind == 0x0400:
        break
if kind != 0x0400:
    raise RuntimeError("gds_merge: no end of library")
with open(arguments["gds"], "wb") as stream:
    stream.write(data)

print(f"gds_merge: {arguments['gds']} with {len(macro_layouts)} layouts, {copied} pin shapes copied, "
      f"{dated} records dated {time.strftime('%Y-%m-%d %H:%M:%S', date)} UTC")
