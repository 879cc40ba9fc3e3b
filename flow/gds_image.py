# Floorplan picture of a merged GDS
# Run as: klayout -zz -rd gds=GDS -rd out=PNG -rd width=PIXELS -r gds_image.py

import pya

# Open the layout
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.active_cellview().layout()
if layout.top_cells() == []:
    raise RuntimeError(f"gds_image: {gds} holds no cell")
top = layout.top_cells()[0]

# Box the tiles and the memories on layers of their own
# The bit-cell arrays are finer than a pixel and draw as stripes, so a memory is filled by its instance box instead.
tiles = layout.layer(pya.LayerInfo("tiles"))
memories = layout.layer(pya.LayerInfo("memories"))
sram = layout.find_layer(25, 0)
boundary = layout.find_layer(189, 4)
for instance in top.each_inst():
    cell = instance.cell
    if sram is not None and not cell.bbox(sram).empty():
        top.shapes(memories).insert(instance.bbox())
    elif boundary is not None and not cell.shapes(boundary).is_empty() and cell.child_instances() > 0:
        top.shapes(tiles).insert(instance.bbox())

# Leave out the standard filler cells, so that the rows show where the logic is
for cell in layout.each_cell():
    if cell.name.startswith("sg13g2_fill_"):
        view.hide_cell(cell.cell_index(), 0)

# Draw the die, the tiles, the logic cells by depth and the memories
# Only the layers listed here are drawn. The straps, the routing, the metal and device fill (datatype 22) and the
# nofill markers (datatype 23) are left out, so the picture is the same with or without fill.
view.clear_layers()
for source, fill, frame in [
    ("189/4 #0..1", 0xf1f1f6, 0x6a3d9a),  # outline of the top cell
    ("189/4 #1..2", 0x7b86c4, 0x7b86c4),  # logic of the top level
    ("tiles", 0xcfe5cf, 0xcfe5cf),
    ("189/4 #2..3", 0x3f8f4a, 0x3f8f4a),  # logic inside the tiles
    ("memories", 0xe07a10, 0xe07a10),
]:
    layer = pya.LayerProperties()
    layer.source = source
    layer.fill_color = fill
    layer.frame_color = frame
    layer.dither_pattern = 0
    view.insert_layer(view.end_layers(), layer)

# Save it at the width asked, with the outline's aspect
box = top.dbbox()
pixels = int(width)
height = max(1, round(pixels * box.height() / box.width()))
view.save_image(out, pixels, height)
print(f"gds_image: wrote {out}, {pixels} x {height} pixels")
