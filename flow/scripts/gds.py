# GDS merge of a level

import os
import pya

# Inputs from the command line (-rd NAME=VALUE)
tech_file = globals()["tech_file"]
lef_files = [os.path.abspath(path) for path in globals()["lef_files"].split()]
gds_files = globals()["gds_files"].split()
in_def = globals()["in_def"]
design = globals()["design"]
out_gds = globals()["out_gds"]

# Read the DEF with the technology's layer map and every LEF by its full
# path, because the .lyt finds its own LEF list relative to the DEF's folder
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(os.path.dirname(tech_file), options.lefdef_config.map_file)
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)
print(f"read {in_def}: {layout.cells()} cells")

# Empty the cells that the LEF drew, so that the cell GDS fills them
masters = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
        masters.append(cell.name)

# Fill them from the GDS files, each cell once
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in gds_files:
    layout.read(gds, gds_options)
    print(f"merged {gds}")

# Keep the tree under the top cell, and fail on a master left empty; the
# SRAMs hold empty cells of their own. No time stamps go into the file, so
# that a rerun writes the same bytes
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)
empty = [name for name in masters if merged.cell(name) is None or merged.cell(name).is_empty()]
for name in empty:
    print(f"ERROR cell {name} has no layout")
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_gds, save_options)
print(f"wrote {out_gds}: {merged.cells()} cells")
if empty:
    raise SystemExit(1)
