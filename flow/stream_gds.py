# GDS from the final DEF
# Run as: klayout -zz -rd def_file=DEF -rd out=GDS -rd tech=LYT -rd lefs="LEF ..." -rd cells="GDS ..." -r stream_gds.py

import os

import pya

lef_files = [os.path.abspath(path) for path in lefs.split()]
cell_files = [os.path.abspath(path) for path in cells.split()]

# Read the DEF with the kit's layer map
# The LEFs are named in full, since the technology file would look for them beside the DEF and drop the vias
# without an error where they are missing.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), os.path.basename(config.map_file))
config.read_lef_with_def = False
config.lef_files = lef_files

# Take each cell's layout from the kit's GDS in place of its LEF abstract
config.macro_resolution_mode = 2
config.macro_layout_files = cell_files
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError(f"stream_gds: expected one top cell, found {[cell.name for cell in top]}")
top = top[0]

# Fail on cells that came without a layout
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    raise RuntimeError(f"stream_gds: cells without a layout: {' '.join(empty)}")

# Count the cut layers, which the LEFs' vias must have filled
vias = 0
for number in (19, 29, 49, 66):
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        vias += 1
        shapes.next()
if vias == 0:
    raise RuntimeError("stream_gds: the layout has no vias")

# Write the top cell and the cells under it, without dates, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"stream_gds: wrote {out} with top cell {top.name}, {len(list(top.each_child_cell()))} cell masters, {vias} cuts")
