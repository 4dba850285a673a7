# =============================================================================
# stream_gds.py  GDS of the routed DEF with the kit's cell layouts
# =============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--black-box", default="^$")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Technology and reader options
# The technology's LEF list counts from the DEF's folder, so the LEFs are
# given here with full paths, and vias come from them wherever the DEF lies.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.macro_resolution_mode = 0
config.macro_layout_files = args.gds
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

# Cells without a layout
# Every library cell must come from the kit's GDS. A black box keeps no
# shapes at all, so sign-off sees it by its LEF pins alone.
library_cells = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))

black_box = re.compile(args.black_box)
missing = []
emptied = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name not in macros:
        continue
    if black_box.match(cell.name):
        cell.clear_shapes()
        cell.clear_insts()
        emptied.append(cell.name)
    elif cell.name not in library_cells:
        missing.append(cell.name)
if missing:
    sys.exit(f"stream_gds: {len(missing)} cells have no layout in the kit's GDS: {', '.join(sorted(missing)[:10])}")

# Pins on drawn metal
# The platform's layer map puts the block's pins on datatype 251 only. The
# deck reads metal on datatype 0, so each pin shape is copied there.
pin_datatype = 251
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    region = db.Region(top.shapes(index))
    top.shapes(drawn).insert(region)
    copied += region.count()

# Output
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
top.write(args.out, save)

instances = sum(1 for _ in top.each_inst())
print(f"stream_gds: {args.out}: {instances} instances, {len(library_cells & set(layout.cell(i).name for i in top.each_child_cell()))} library cells, "
      f"black boxes {', '.join(emptied) or 'none'}, {copied} pin shapes copied to datatype 0")
