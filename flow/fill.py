# Metal and device fill of a level
# Run as: klayout -zz -rd out=GDS -rd steps="ActGatP Metal Dense TopMetal" -rd inset=UM -rd blocks=CELL -rd memories=PATTERN
#     -r fill.py GDS
#
# The kit's own fill macros draw the fill. They fill the holes of the seal ring and honour the nofill layers, so this
# script frames the outline with a temporary seal ring, marks the keep-outs on the nofill layers, runs the macros in
# place, and copies only the fill shapes into the level's top cell.

import fnmatch
import os
import time

import pya

KIT_MACROS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "macros")

# Fill layers, by kit step
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
FILLED = {
    "ActGatP": {"Activ": 1, "GatPoly": 5},
    "Metal": {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67},
    "TopMetal": {"TopMetal1": 126},
    "Dense": {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67},
}
EDGE_SEAL = (39, 0)
NO_METAL_FILL = (160, 0)
TOP_METAL2 = 134

# Keep-outs around the blocks, in um
BLOCK_MARGIN = 1.5
MEMORY_MARGIN = 1.0
DEVICE_MARGIN = 1.1

start = time.time()
steps_asked = steps.split()
for step in steps_asked:
    if step not in FILLED:
        raise RuntimeError(f"fill: unknown step {step}")
block_names = blocks.split() if "blocks" in globals() else []
memory_patterns = memories.split() if "memories" in globals() else []
outline_inset = float(inset)

view = pya.CellView.active()
if view is None or not view.is_valid():
    raise RuntimeError("fill: no layout was loaded")
layout = view.layout()
source_file = view.filename()
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError(f"fill: expected one top cell, found {[cell.name for cell in top]}")
top = top[0]
dbu = layout.dbu
outline = top.bbox()
print(f"fill: {top.name}, outline {top.dbbox()}, steps {' '.join(steps_asked)}")


def region_of(boxes, margin):
    region = pya.Region()
    grow = int(round(margin / dbu))
    for box in boxes:
        region.insert(box.enlarged(grow, grow))
    region.merge()
    return region


def mark(number, datatype, region):
    shapes = top.shapes(layout.layer(number, datatype))
    shapes.clear()
    shapes.insert(region)


# Collect the outlines of the cells, the hard blocks and the memories
cell_boxes = []
block_boxes = []
memory_boxes = []
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    cell_boxes.append(box)
    if name in block_names:
        block_boxes.append(box)
    elif any(fnmatch.fnmatch(name, pattern) for pattern in memory_patterns):
        memory_boxes.append(box)
print(f"fill: {len(cell_boxes)} cells, {len(block_boxes)} blocks, {len(memory_boxes)} memories")


def is_hard(cell):
    return cell.name in block_names or any(fnmatch.fnmatch(cell.name, pattern) for pattern in memory_patterns)


def empty_cells(keep):
    for cell in [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]:
        if not keep(cell):
            cell.clear()


# Run a step's kit macro in place, and take its fill shapes
fill = {}


def run_kit_step(step, path=None):
    path = path or os.path.join(KIT_MACROS, f"sg13g2_filler_{step}.lym")
    if not os.path.isfile(path):
        raise RuntimeError(f"fill: the fill macro {path} is missing")
    began = time.time()
    pya.Macro(path).run()
    print(f"fill: step {step} took {time.time() - began:.0f} s")
    for name, number in FILLED[step].items():
        shapes = pya.Region()
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is not None:
            shapes.insert(top.begin_shapes_rec(index))
        fill[(name, number)] = shapes


# Empty the blocks and memories, which the keep-outs cover with margin, so that the fill runs on the level's own shapes
empty_cells(lambda cell: not is_hard(cell))

# Frame the outline with a seal ring whose hole is the fill area
frame = pya.Region(outline.enlarged(int(10 / dbu), int(10 / dbu))) - pya.Region(
    outline.enlarged(-int(round(outline_inset / dbu)), -int(round(outline_inset / dbu))))
mark(*EDGE_SEAL, frame)

# Keep metal fill off the blocks, and off the memories' own layers
block_keepout = region_of(block_boxes, BLOCK_MARGIN)
memory_keepout = region_of(memory_boxes, MEMORY_MARGIN)
for name in ("Metal1", "Metal2", "Metal3", "Metal4"):
    mark(FILLED["Metal"][name], NOFILL_DATATYPE, memory_keepout)
if "Metal" in steps_asked:
    mark(*NO_METAL_FILL, block_keepout)
    run_kit_step("Metal")

# Fill denser at the kit's minimum rules where the kit's metal fill leaves room
# The kit's script keeps its squares 1.5 to 2 um apart, which left the tile's Metal2 to Metal4 at 14 to 19% of its
# area, against a minimum of 35%.
if "Dense" in steps_asked:
    mark(*NO_METAL_FILL, block_keepout)
    run_kit_step("Dense", os.path.abspath("flow/fill_dense.drc"))

# Fill TopMetal1 over the blocks too, and leave TopMetal2 to the chip
if "TopMetal" in steps_asked:
    mark(*NO_METAL_FILL, pya.Region())
    mark(TOP_METAL2, NOFILL_DATATYPE, pya.Region(outline))
    run_kit_step("TopMetal")
    index = layout.find_layer(TOP_METAL2, FILL_DATATYPE)
    if index is not None and not pya.Region(top.begin_shapes_rec(index)).is_empty():
        raise RuntimeError("fill: the kit's macro filled TopMetal2, which belongs to the chip")

# Keep device fill off every cell, by the kit's widest device spacing
# The cells are emptied first, since the step on the whole tile had not ended after seven minutes. The margin then
# stands in for the kit's spacings to their wells, diffusion and poly.
if "ActGatP" in steps_asked:
    empty_cells(lambda cell: False)
    cells = region_of(cell_boxes, DEVICE_MARGIN)
    mark(FILLED["ActGatP"]["Activ"], NOFILL_DATATYPE, cells)
    mark(FILLED["ActGatP"]["GatPoly"], NOFILL_DATATYPE, cells)
    run_kit_step("ActGatP")

# Copy them into the level's top cell, in a fresh copy of its layout
final = pya.Layout()
final.read(source_file)
final_top = final.top_cells()
if len(final_top) != 1 or final_top[0].name != top.name:
    raise RuntimeError(f"fill: {source_file} changed while it was filled")
final_top = final_top[0]
area = outline.area() * dbu * dbu
for (name, number), region in fill.items():
    shapes = final_top.shapes(final.layer(number, FILL_DATATYPE))
    if not shapes.is_empty():
        raise RuntimeError(f"fill: {source_file} already holds {name} fill in its top cell")
    shapes.insert(region)
    print(f"fill: {name:9s} {region.count():8d} shapes, {100 * region.area() * dbu * dbu / area:5.2f}% of the outline")

# Write it without dates
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
final.write(out, save)
print(f"fill: wrote {out} in {time.time() - start:.0f} s")
