# =============================================================================
# xor_bad_input.py  GDS with one standard cell moved by a site
# =============================================================================

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
site_um = 0.054

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

# The first two-input NAND of the top cell moves one site to the east.
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("NAND2"):
        before = instance.dcplx_trans
        instance.transform(db.Trans(round(site_um / layout.dbu), 0))
        print(f"bad input: {name} at ({before.disp.x:.3f}, {before.disp.y:.3f}) moved by {site_um} um")
        break
else:
    sys.exit("bad input: no NAND2 cell in the top cell")

top.write(target)
