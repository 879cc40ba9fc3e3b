# Density figures of a filled level
# Run as: klayout -zz -rd gds=GDS -rd out=TXT -r density_figures.py
#
# The kit's density deck logs each layer's global density but no window figure, and reports a window only where it
# breaks a rule. This gives both for the record: the global density and the lowest and highest density of the
# 800 x 800 um windows, stepped by 400 um from the lower left corner, with windows flush with the top and right edges
# where the steps miss them, and each window clipped to the outline.

import pya

LAYERS = [
    ("Activ", 1, [0, 22, 20]),
    ("GatPoly", 5, [0, 22]),
    ("Metal1", 8, [0, 22]),
    ("Metal2", 10, [0, 22]),
    ("Metal3", 30, [0, 22]),
    ("Metal4", 50, [0, 22]),
    ("Metal5", 67, [0, 22]),
    ("TopMetal1", 126, [0, 22]),
    ("TopMetal2", 134, [0, 22]),
]
SLIT_DATATYPE = 24
WINDOW = 800.0
STEP = 400.0

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"density_figures: expected one top cell in {gds}, found {len(tops)}")
top = tops[0]
dbu = layout.dbu
outline = top.bbox()
print(f"density_figures: {top.name}, outline {top.dbbox()}")


def starts(low, high):
    size = int(round(WINDOW / dbu))
    step = int(round(STEP / dbu))
    if high - low <= size:
        return [low]
    positions = list(range(low, high - size + 1, step))
    if positions[-1] + size < high:
        positions.append(high - size)
    return positions


size = int(round(WINDOW / dbu))
windows = [pya.Box(x, y, min(x + size, outline.right), min(y + size, outline.top))
           for x in starts(outline.left, outline.right) for y in starts(outline.bottom, outline.top)]

rows = []
for name, number, datatypes in LAYERS:
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    slit = layout.find_layer(number, SLIT_DATATYPE)
    if slit is not None:
        region -= pya.Region(top.begin_shapes_rec(slit))
    # Take areas from an AND, since the area of a region read from the layout counts overlaps twice
    total = (region & pya.Region(outline)).area() / outline.area()
    densities = [(region & pya.Region(window)).area() / window.area() for window in windows]
    low = min(range(len(windows)), key=lambda index: densities[index])
    high = max(range(len(windows)), key=lambda index: densities[index])
    rows.append((name, 100 * total, 100 * densities[low], windows[low], 100 * densities[high], windows[high]))
    print(f"density_figures: {name} done")

with open(out, "w") as handle:
    handle.write(f"# {top.name}: {len(windows)} windows of up to {WINDOW:.0f} um, step {STEP:.0f} um\n")
    handle.write(f"{'layer':10s} {'global':>7s} {'lowest':>7s} {'at (um)':>22s} {'highest':>7s} {'at (um)':>22s}\n")
    for name, total, low, low_box, high, high_box in rows:
        handle.write(f"{name:10s} {total:6.2f}% {low:6.2f}% {low_box.left * dbu:10.1f} {low_box.bottom * dbu:10.1f} "
                     f"{high:6.2f}% {high_box.left * dbu:10.1f} {high_box.bottom * dbu:10.1f}\n")
print(open(out).read())
