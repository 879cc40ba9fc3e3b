# Picture of a merged GDS
# Run as: klayout -zz -rd gds=GDS -rd layers=LYP -rd out=PNG -rd width=PIXELS -r gds_image.py

import sys

import pya

# Open the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# Draw the metals and the cell outlines, and leave out the fill patterns of the upper grid
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.active_cellview().layout()
if layout.top_cells() == []:
    sys.exit(f"gds_image: {gds} holds no cell")
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in (8, 10, 30, 50, 67, 126, 134, 189) and node.source_datatype == 0
    view.set_layer_properties(layer, node)
    layer.next()

# Save it at the width asked, with the outline's aspect
box = layout.top_cells()[0].dbbox()
pixels = int(width)
height = max(1, round(pixels * box.height() / box.width()))
view.save_image(out, pixels, height)
print(f"gds_image: wrote {out}, {pixels} x {height} pixels")
