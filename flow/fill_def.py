# Fill of a GDS into a copy of the level's DEF
# Run as: klayout -zz -rd gds=GDS -rd def_in=DEF -rd out=DEF -rd kind=fills|ground [-rd net=VSS] -r fill_def.py
#
# kind=fills writes the fill as a FILLS section, which is where DEF keeps it. kind=ground adds it to the ground net's
# special wiring instead, as plain rectangles, so that extraction counts every coupling to it as capacitance to ground.

import re
import time

import pya

# Metal fill layers, by LEF name
# Device fill (Activ 1/22, GatPoly 5/22) has no routing layer in the technology LEF, so extraction cannot see it and it
# is only counted.
FILL_DATATYPE = 22
METAL_FILL = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
DEVICE_FILL = {"Activ": 1, "GatPoly": 5}
RECTS_PER_STATEMENT = 1000

start = time.time()
kind = globals().get("kind", "")
net = globals().get("net", "VSS")
if kind not in ("fills", "ground"):
    raise RuntimeError(f"fill_def: kind must be fills or ground, not '{kind}'")
for name in ("gds", "def_in", "out"):
    if name not in globals():
        raise RuntimeError(f"fill_def: no {name} given")

# Read the DEF's design name, units and die
try:
    with open(def_in, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
except OSError as error:
    raise RuntimeError(f"fill_def: cannot read '{def_in}': {error}") from None
header = "\n".join(lines[:200])
design = re.search(r"^DESIGN\s+(\S+)\s*;", header, re.M)
units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", header, re.M)
die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", header, re.M)
if not (design and units and die):
    raise RuntimeError(f"fill_def: {def_in} has no DESIGN, UNITS or rectangular DIEAREA line")
design = design.group(1)
def_units = int(units.group(1))
die = pya.Box(*[int(value) for value in die.groups()])
if any(line.startswith("FILLS ") for line in lines):
    raise RuntimeError(f"fill_def: {def_in} already holds fill")

# Read the fill of the GDS's top cell
# Only the top cell's own shapes are taken. A block's fill lies inside the block and belongs to the block's own
# parasitics.
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    raise RuntimeError(f"fill_def: cannot read '{gds}': {error}")
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != design:
    raise RuntimeError(f"fill_def: {gds} has top cells {[cell.name for cell in tops]}, and the DEF is of {design}")
top = tops[0]
scale = layout.dbu * def_units


# The DEF reader drops a rectangle of special wiring with an odd side in DEF units (ODB-0465), so such a side is made
# one unit longer, which keeps the grounded fill an upper bound
def fill_boxes(number):
    index = layout.find_layer(number, FILL_DATATYPE)
    if index is None:
        return []
    boxes = []
    for polygon in pya.Region(top.shapes(index)).each():
        parts = [polygon] if polygon.is_box() else polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids)
        for part in parts:
            if not part.is_box():
                raise RuntimeError(f"fill_def: a fill shape on {number}/{FILL_DATATYPE} at {part.bbox()} is not "
                                   "Manhattan")
            box = part.bbox()
            left, bottom, right, top_edge = (round(value * scale)
                                             for value in (box.left, box.bottom, box.right, box.top))
            boxes.append(pya.Box(left, bottom, right + (right - left) % 2, top_edge + (top_edge - bottom) % 2))
    return boxes


fill = {}
for name, number in METAL_FILL.items():
    boxes = fill_boxes(number)
    outside = [box for box in boxes if not die.contains(box.p1) or not die.contains(box.p2)]
    if outside:
        raise RuntimeError(f"fill_def: {len(outside)} {name} fill shapes lie outside the die {die}, "
                           f"first {outside[0]}")
    if boxes:
        fill[name] = boxes
    print(f"fill_def: {name:9s} {len(boxes):8d} shapes")
for name, number in DEVICE_FILL.items():
    print(f"fill_def: {name:9s} {len(fill_boxes(number)):8d} shapes, left out")
if not fill:
    raise RuntimeError(f"fill_def: {gds} holds no metal fill on datatype {FILL_DATATYPE} in {design}")


def rect(box):
    return f"( {box.left} {box.bottom} ) ( {box.right} {box.top} )"


# Write the fill as a FILLS section ahead of the special nets
if kind == "fills":
    section = []
    for name, boxes in fill.items():
        for first in range(0, len(boxes), RECTS_PER_STATEMENT):
            chunk = boxes[first:first + RECTS_PER_STATEMENT]
            section.append(f"    - LAYER {name}\n" + "\n".join(f"      RECT {rect(box)}" for box in chunk) + " ;")
    section = [f"FILLS {len(section)} ;"] + section + ["END FILLS"]
    at = next((number for number, line in enumerate(lines) if line.startswith("SPECIALNETS ")), None)
    if at is None:
        raise RuntimeError(f"fill_def: {def_in} has no SPECIALNETS section")
    lines[at:at] = section

# Add the fill to the ground net's special wiring, ahead of the semicolon that ends the net
else:
    section = next((number for number, line in enumerate(lines) if line.startswith("SPECIALNETS ")), len(lines))
    starts = re.compile(rf"\s*- {re.escape(net)}\s|END SPECIALNETS")
    begin = next((number for number in range(section, len(lines)) if starts.match(lines[number])), len(lines))
    end = next((number for number in range(begin, len(lines)) if lines[number].rstrip().endswith(";")), None)
    if end is None or lines[begin].startswith("END SPECIALNETS"):
        raise RuntimeError(f"fill_def: {def_in} has no special net {net}")
    if "USE GROUND" not in " ".join(lines[begin:end + 1]):
        raise RuntimeError(f"fill_def: special net {net} of {def_in} is not a ground net")
    lines[end] = lines[end].rstrip()[:-1].rstrip()
    wiring = [f"      + RECT {name} {rect(box)}" for name, boxes in fill.items() for box in boxes]
    lines[end + 1:end + 1] = wiring + ["      ;"]

with open(out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
total = sum(len(boxes) for boxes in fill.values())
print(f"fill_def: wrote {out}, {total} fill shapes as {'FILLS' if kind == 'fills' else net + ' wiring'}, "
      f"in {time.time() - start:.0f} s")
