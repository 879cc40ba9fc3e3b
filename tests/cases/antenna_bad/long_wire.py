# Antenna fault for the strict antenna check
# Run as: klayout -zz -rd cells=CELL_GDS -rd out=GDS -r long_wire.py
# An inverter's input pin takes a 600 um Metal1 wire to the west with no diode, about three times the kit's ratio for
# its gate. The wire keeps clear of the cell's rails, whose diffusion would count as a diode.

import pya

layout = pya.Layout()
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    raise SystemExit(f"long_wire: {cells} has no sg13g2_inv_1")

# Place the inverter in a top cell of its own
top = layout.create_cell("antenna_bad")
top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(0, 0)))

# Draw the wire from the input pin (Metal1, 8/0)
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(pya.DBox(0.31, 1.52, 0.625, 1.85))
top.shapes(metal1).insert(pya.DBox(-600.0, 1.52, 0.625, 1.85))
top.shapes(metal1).insert(pya.DBox(-600.0, 1.3, -0.5, 2.1))

# Keep only the top cell and what it uses
options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"long_wire: wrote {out}")
