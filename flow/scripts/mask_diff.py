# Layers and masks that differ between two GDS files of one design
#
# Every cell of either file is compared by name: its own shapes, layer by
# layer (the XOR of the two shape sets), and its instances (child cell and
# placement). The router's vias are instances of the via cells (VIA_*), so
# in each cell the via instances count as its shapes: their shapes join the
# cell's own before the XOR, and only the other instances are compared as
# instances. A layer differs where any cell's XOR on it is not empty. The
# layer names come from the kit's KLayout layer properties; the drawing and
# pin purposes of a layer are drawn on its mask, and its other purposes
# (text, label, boundary) are not. A cell that only one file holds, or an
# instance list that differs, is reported, and the run then fails, since a
# metal-only change adds, removes and moves no cell.

import re
import sys

import pya

before_gds = globals()["before"]
after_gds = globals()["after"]
lyp_file = globals()["lyp"]
out_file = globals()["report"]

# Layer names by (layer, datatype), from the layer properties file
names = {}
with open(lyp_file) as handle:
    text = handle.read()
for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
    name = re.search(r"<name>(.*?)</name>", block)
    source = re.search(r"<source>(\d+)/(\d+)", block)
    if name and source:
        names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
if not names:
    sys.exit(f"no layer names read from {lyp_file}")

MASK_PURPOSES = {"drawing", "pin", "filler", "mask"}

before = pya.Layout()
before.read(before_gds)
after = pya.Layout()
after.read(after_gds)


def layer_keys(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


before_layers = layer_keys(before)
after_layers = layer_keys(after)
faults = []
changed = {}

before_cells = {cell.name: cell for cell in before.each_cell()}
after_cells = {cell.name: cell for cell in after.each_cell()}
for name in sorted(set(before_cells) ^ set(after_cells)):
    faults.append(f"cell {name} is in only one file")


def instances(cell):
    found = []
    for inst in cell.each_inst():
        if inst.cell.name.startswith("VIA_"):
            continue
        found.append((inst.cell.name, str(inst.dcplx_trans), inst.na, inst.nb, str(inst.da), str(inst.db)))
    return sorted(found)


def routing(cell, layer):
    """The cell's own shapes on a layer with those of its via instances"""
    if layer is None:
        return pya.Region()
    region = pya.Region(cell.shapes(layer))
    vias = cell.begin_shapes_rec(layer)
    vias.unselect_all_cells()
    vias.select_cells("VIA_*")
    region += pya.Region(vias)
    return region


for name in sorted(set(before_cells) & set(after_cells)):
    one = before_cells[name]
    two = after_cells[name]
    if instances(one) != instances(two):
        faults.append(f"cell {name}: its instances differ")
    for key in sorted(set(before_layers) | set(after_layers)):
        region_one = routing(one, before_layers.get(key))
        region_two = routing(two, after_layers.get(key))
        texts_one = sorted(str(s.text) for s in one.shapes(before_layers[key]).each() if s.is_text()) \
            if key in before_layers else []
        texts_two = sorted(str(s.text) for s in two.shapes(after_layers[key]).each() if s.is_text()) \
            if key in after_layers else []
        xor = region_one ^ region_two
        if not xor.is_empty() or texts_one != texts_two:
            area = xor.area() * after.dbu * after.dbu
            entry = changed.setdefault(key, [0, 0.0, set()])
            entry[0] += xor.count()
            entry[1] += area
            entry[2].add(name)

lines = [f"compared {before_gds} with {after_gds}: {len(before_cells)} and {len(after_cells)} cells"]
masks = []
for key in sorted(changed):
    count, area, cells = changed[key]
    name = names.get(key, "unnamed")
    lines.append(f"layer {key[0]}/{key[1]} {name}: {count} differing polygons, {area:.3f} um2, in {', '.join(sorted(cells))}")
    base, _, purpose = name.partition(".")
    if purpose in MASK_PURPOSES and base not in masks:
        masks.append(base)
lines.append("masks changed: " + (", ".join(masks) if masks else "none"))
lines += [f"FAIL {fault}" for fault in faults]
with open(out_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if faults:
    sys.exit(1)
