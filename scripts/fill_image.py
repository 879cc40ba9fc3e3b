# Picture of one metal layer and its fill in a window of a filled GDS
# Run as: klayout -zz -rd gds=GDS -rd layer=NUMBER -rd box="X1 Y1 X2 Y2" -rd out=PNG -rd width=PIXELS -r fill_image.py

import pya

# Drawn metal in grey, its fill in orange, both solid
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for datatype, colour in ((0, 0x9a9a9a), (22, 0xe07010)):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

# Save the window at the width asked, with its aspect
x1, y1, x2, y2 = (float(value) for value in box.split())
view.zoom_box(pya.DBox(x1, y1, x2, y2))
pixels = int(width)
view.save_image(out, pixels, int(pixels * (y2 - y1) / (x2 - x1)))
print(f"fill_image: wrote {out}")
