# =============================================================================
# base_layer_xor.py  XOR of the layers below M1 between two GDS
# =============================================================================

import argparse
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("changed")
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
args = parser.parse_args()

failures = 0


def verdict(item, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL':4} {item:22} {detail}")
    if not ok:
        failures += 1


def give_up(item, detail):
    verdict(item, False, detail)
    print("base layer xor check: FAIL (cannot run)")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Layer classes
# -----------------------------------------------------------------------------

# Every layer that a cell draws below M1 belongs to the base: wells, fins,
# gates and their cuts, active, implants, local interconnect, V0, the Vt
# marks and the cell boundary. Metal from M1 up and its vias are what a
# metal-only change may alter, and text and the die area mark no mask. A
# layer that the kit's map does not name, such as the keep-out's placement
# blockage that the DEF reader numbers itself, is compared too.
BASE = {"well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect",
        "LIG", "LISD", "V0", "SDT", "SLVT", "LVT", "SRAMDRC", "SRAMVT", "BOUNDARY", "P_SUB"}
METAL = re.compile(r"^[MV][1-9]$")
MARKS = {"TEXT", "Die"}

try:
    with open(args.layers) as handle:
        properties = handle.read()
except OSError as error:
    give_up("inputs", f"{args.layers} cannot be read: {error}")

names = {}
for number, name in re.findall(r"<name>\s*(\d+)\s*/\s*\d+\s+(\S+)", properties):
    names.setdefault(int(number), name)
if not names:
    give_up("inputs", f"{args.layers} names no layer")

# A layer of the map outside the three classes stops the check, so that no
# new layer slips past without a decision.
base_numbers = sorted(number for number, name in names.items() if name in BASE)
unclassed = sorted(f"{number} {name}" for number, name in names.items()
                   if name not in BASE and not METAL.match(name) and name not in MARKS)
if unclassed:
    give_up("layer-classes", f"layers of the kit's map without a class: {', '.join(unclassed)}")
print("base layers: " + ", ".join(f"{number} {names[number]}" for number in base_numbers))
print("not compared: " + ", ".join(f"{number} {names[number]}" for number in sorted(names)
                                   if number not in base_numbers))

# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------

layouts = []
for path in (args.reference, args.changed):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        give_up("inputs", f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        give_up("inputs", f"{path} has {len(tops)} top cells")
    layouts.append((path, layout, tops[0]))
    print(f"read {path}: top cell {tops[0].name}, {sum(1 for _ in tops[0].each_inst())} instances")

(_, reference, reference_top), (_, changed, changed_top) = layouts
verdict("top-cell", reference_top.name == changed_top.name,
        f"{reference_top.name} and {changed_top.name}")

present = set()
for _, layout, _ in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        present.add((info.layer, info.datatype))


def compared(layer):
    return layer in base_numbers or layer not in names


unnamed = sorted(f"{layer}/{datatype}" for layer, datatype in present if layer not in names)
print(f"{len(present)} layers in the two files, not in the kit's map and compared: {', '.join(unnamed) or 'none'}")

# -----------------------------------------------------------------------------
# XOR
# -----------------------------------------------------------------------------

# The deep mode keeps the cells' hierarchy and is about ten times quicker than
# a flat XOR here. Its result is the XOR of the flattened layers all the same.
store = db.DeepShapeStore()


def layer_region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


verdict("dbu", reference.dbu == changed.dbu, f"{reference.dbu} and {changed.dbu} um")
scale = reference.dbu
start = time.time()
differing = []
layers = 0
shapes = 0
for layer, datatype in sorted(present):
    if not compared(layer):
        continue
    layers += 1
    before = layer_region(reference, reference_top, layer, datatype)
    after = layer_region(changed, changed_top, layer, datatype)
    shapes += before.count()
    difference = before ^ after
    name = names.get(layer, "unnamed")
    if not difference.is_empty():
        box = difference.bbox()
        differing.append(f"{layer}/{datatype} {name}: {difference.count()} polygons, "
                         f"{difference.area() * scale * scale:.4f} um2 in "
                         f"({box.left * scale:.3f}, {box.bottom * scale:.3f})-({box.right * scale:.3f}, {box.top * scale:.3f})")
    print(f"xor {layer}/{datatype} {name}: {before.count()} and {after.count()} shapes, {difference.count()} differ")

verdict("base-layers", layers > 0 and not differing,
        f"{layers} layers, {shapes} shapes in the reference, {len(differing)} layers differ "
        f"({time.time() - start:.0f} s)")
for line in differing:
    print(f"     {line}")

print(f"base layer xor check: {'PASS' if failures == 0 else f'FAIL ({failures} items)'}")
sys.exit(0 if failures == 0 else 1)
