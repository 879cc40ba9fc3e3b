# Metal and device fill of a level
# Run as: klayout -zz -rd out=GDS -rd steps="ActGatP Metal TopMetal" -rd inset=UM -rd blocks=CELL -rd memories=PATTERN
#     -rd lef=TECH_LEF -r fill.py GDS
#
# The kit's fill macros draw the device fill and the TopMetal1 fill. They fill the holes of the seal ring and honour
# the nofill layers, so this script frames the outline with a temporary seal ring and marks the keep-outs on the
# nofill layers for them. The metal fill of Metal1 to Metal5 is cut here from each layer's free space, at the kit's
# rules read from its deck. Only the fill shapes go into the level's top cell.

import fnmatch
import json
import math
import os
import re
import sys
import time

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_common import only_top  # noqa: E402

KIT_TECH = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
KIT_MACROS = os.path.join(KIT_TECH, "macros")
KIT_RULES = os.path.join(KIT_TECH, "drc", "rule_decks", "sg13g2_tech_default.json")
KIT_FILLER_RULES = os.path.join(KIT_TECH, "drc", "rule_decks", "sg13g2_maximal.drc")

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
METAL_DATATYPES = (0, 2)
DEVICE_FILL = {"Activ": 1, "GatPoly": 5}
METAL_FILL = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
MEMORY_METALS = ("Metal1", "Metal2", "Metal3", "Metal4")
TOP_METAL1 = 126
TOP_METAL2 = 134
EDGE_SEAL = (39, 0)
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)

# Keep-outs around the blocks, in um
BLOCK_MARGIN = 1.5
MEMORY_MARGIN = 1.0
DEVICE_MARGIN = 1.1

# Open areas fill to the global maximum less this margin
OPEN_AREA_MARGIN = 0.05

start = time.time()
steps_asked = steps.split()
for step in steps_asked:
    if step not in ("ActGatP", "Metal", "TopMetal"):
        raise RuntimeError(f"fill: unknown step {step}")
block_names = blocks.split() if "blocks" in globals() else []
memory_patterns = memories.split() if "memories" in globals() else []
outline_inset = float(inset)

view = pya.CellView.active()
if view is None or not view.is_valid():
    raise RuntimeError("fill: no layout was loaded")
layout = view.layout()
source_file = view.filename()
top = only_top(layout, "fill", source_file)
dbu = layout.dbu
outline = top.bbox()
print(f"fill: {top.name}, outline {top.dbbox()}, steps {' '.join(steps_asked)}")


def units(microns):
    return int(round(microns / dbu))


# Read the kit's metal fill rules
with open(KIT_RULES, encoding="utf-8") as handle:
    kit_rules = json.load(handle)["drc_rules"]
with open(KIT_FILLER_RULES, encoding="utf-8") as handle:
    filler_deck = handle.read()


def filler_rule(level, check):
    found = re.search(rf"Metal{level}_filler\.{re.escape(check)}([0-9.]+)\.um\)", filler_deck)
    if found is None:
        raise RuntimeError(f"fill: no rule {check} for Metal{level} filler in {KIT_FILLER_RULES}")
    return float(found.group(1))


def kit_rule(name):
    if name not in kit_rules:
        raise RuntimeError(f"fill: no rule {name} in {KIT_RULES}")
    return float(kit_rules[name])


# Read the routing direction of each metal
directions = {}
with open(lef, encoding="utf-8") as handle:
    layer_name = None
    for line in handle:
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer_name = words[1]
        elif words[:1] == ["DIRECTION"] and layer_name is not None:
            directions[layer_name] = words[1]
        elif words[:1] == ["END"]:
            layer_name = None


def is_memory(name):
    return any(fnmatch.fnmatch(name, pattern) for pattern in memory_patterns)


def is_hard(cell):
    return cell.name in block_names or is_memory(cell.name)


def region_of(boxes, margin):
    region = pya.Region()
    for box in boxes:
        region.insert(box.enlarged(units(margin), units(margin)))
    region.merge()
    return region


def mark(number, datatype, region):
    shapes = top.shapes(layout.layer(number, datatype))
    shapes.clear()
    shapes.insert(region)


def layer_region(number, datatypes):
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    region.merge()
    return region


def empty_cells(keep):
    for cell in [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]:
        if not keep(cell):
            cell.clear()


# Collect the outlines of the cells, the hard blocks and the memories
cell_boxes = []
block_boxes = []
memory_boxes = []
for instance in top.each_inst():
    box = instance.bbox()
    cell_boxes.append(box)
    if instance.cell.name in block_names:
        block_boxes.append(box)
    elif is_memory(instance.cell.name):
        memory_boxes.append(box)
print(f"fill: {len(cell_boxes)} cells, {len(block_boxes)} blocks, {len(memory_boxes)} memories")

# Run a kit macro in place, and take its fill shapes
fill = {}


def run_kit_step(step, layers):
    path = os.path.join(KIT_MACROS, f"sg13g2_filler_{step}.lym")
    if not os.path.isfile(path):
        raise RuntimeError(f"fill: the fill macro {path} is missing")
    began = time.time()
    pya.Macro(path).run()
    print(f"fill: step {step} took {time.time() - began:.0f} s")
    for name, number in layers.items():
        fill[(name, number)] = layer_region(number, [FILL_DATATYPE])


# Empty the blocks and memories, which the keep-outs cover with margin, so that the fill sees the level's own shapes
empty_cells(lambda cell: not is_hard(cell))

# Frame the outline with a seal ring whose hole is the fill area
fill_area = pya.Region(outline.enlarged(-units(outline_inset), -units(outline_inset)))
mark(*EDGE_SEAL, pya.Region(outline.enlarged(units(10), units(10))) - fill_area)
block_keepout = region_of(block_boxes, BLOCK_MARGIN)
memory_keepout = region_of(memory_boxes, MEMORY_MARGIN)


def streets(extent, pitch, street, across_x):
    region = pya.Region()
    if across_x:
        for x in range(extent.left, extent.right, pitch):
            region.insert(pya.Box(x + pitch - street, extent.bottom, x + pitch, extent.top))
    else:
        for y in range(extent.bottom, extent.top, pitch):
            region.insert(pya.Box(extent.left, y + pitch - street, extent.right, y + pitch))
    return region


def fitted_fill(name, free, horizontal, grid, width, space, longest, open_gap):
    """Cut the free space into strips along the routing direction, at the filler rules"""

    # Sizing leaves overlapping pieces, which the deck merges, so every step merges its result
    def opened(region):
        return region.sized(-(width // 2)).sized(width // 2).merged()

    def across(box):
        return box.height() if horizontal else box.width()

    def along(box):
        return box.width() if horizontal else box.height()

    def middle_along(box):
        return (box.left + box.right) // 2 if horizontal else (box.bottom + box.top) // 2

    def middle_across(box):
        return (box.bottom + box.top) // 2 if horizontal else (box.left + box.right) // 2

    def on_grid(value):
        return value // grid * grid

    # The checks' edge pairs can end off the grid, so every cut is widened out to it
    def gridded(left, bottom, right, top):
        return pya.Box(on_grid(left), on_grid(bottom), -on_grid(-right), -on_grid(-top))

    # Cut a shape across the routing direction, or along it, through the middle of a flagged place
    def cut_across(box):
        at = on_grid(middle_along(box))
        if horizontal:
            return gridded(at - half, box.bottom - longest, at + half, box.top + longest)
        return gridded(box.left - longest, at - half, box.right + longest, at + half)

    def cut_along(box):
        at = on_grid(middle_across(box))
        if horizontal:
            return gridded(box.left - space, at - half, box.right + space, at + half)
        return gridded(at - half, box.bottom - space, at + half, box.top + space)

    # Cut strips of the longest length along the routing direction, then split the wide pieces across it
    extent = free.bbox()
    pieces = opened(free - streets(extent, longest + space, space, horizontal))
    wide = pya.Region([piece for piece in pieces.each() if across(piece.bbox()) > longest])
    shapes = ((pieces - wide) + opened(wide - streets(extent, longest + open_gap, open_gap, not horizontal))).merged()

    # Cut necks, gaps and oversize shapes that the deck's Euclidean width, space and size checks would flag
    # The cuts are a grid step wider than the fill spacing and centred on the grid, so that the fill stays on it.
    half = (space + grid) // 2 // grid * grid + grid
    for round_number in range(8):
        width_errors = shapes.width_check(width)
        space_errors = shapes.space_check(space)
        oversize = [shape.bbox() for shape in shapes.each() if max(along(shape.bbox()), across(shape.bbox())) > longest]
        count = width_errors.count() + space_errors.count() + len(oversize)
        print(f"fill: {name} round {round_number}, {count} width, space and size errors")
        if count == 0:
            break
        cuts = pya.Region()
        for pair in width_errors.each():
            cuts.insert(cut_across(pair.bbox()))
        for pair in space_errors.each():
            box = pair.bbox()
            facing_across = (pair.first.dx() == 0) != horizontal
            if facing_across:
                cuts.insert(cut_along(box))
            else:
                cuts.insert(cut_across(box))
        for box in oversize:
            if along(box) > longest:
                cuts.insert(cut_across(box))
            if across(box) > longest:
                cuts.insert(cut_along(box))
        shapes = opened(shapes - cuts)
    else:
        raise RuntimeError(f"fill: {name} still breaks the filler rules after 8 rounds")

    if not shapes.grid_check(grid, grid).is_empty() or not (shapes - free).is_empty():
        raise RuntimeError(f"fill: {name} has fill off the {grid * dbu} um grid or outside its area")
    return shapes


# Fill Metal1 to Metal5 in their free space
if "Metal" in steps_asked:
    grid = units(kit_rule("grid"))
    to_metal = units(kit_rule("MFil_c"))
    longest = units(kit_rule("MFil_a2"))
    trans = layer_region(TRANS[0], [TRANS[1]])
    for name, number in METAL_FILL.items():
        began = time.time()
        level = int(name[-1])
        width = units(filler_rule(level, "ext_width("))
        space = units(filler_rule(level, "ext_space("))
        to_trans = units(filler_rule(level, "ext_separation(TRANS, "))
        maximum = kit_rule("M1_k" if level == 1 else "Mn_k")
        open_pitch = longest * longest / ((longest + space) * (maximum - OPEN_AREA_MARGIN))
        open_gap = math.ceil((open_pitch - longest) / grid) * grid
        if name not in directions:
            raise RuntimeError(f"fill: {lef} gives no direction for {name}")
        horizontal = directions[name] == "HORIZONTAL"

        free = fill_area - block_keepout - (memory_keepout if name in MEMORY_METALS else pya.Region())
        free -= layer_region(number, METAL_DATATYPES).sized(to_metal)
        free -= trans.sized(to_trans)
        fill[(name, number)] = fitted_fill(name, free, horizontal, grid, width, space, longest, open_gap)
        print(f"fill: {name} took {time.time() - began:.0f} s")

# Fill TopMetal1 over the blocks too, and leave TopMetal2 to the chip
if "TopMetal" in steps_asked:
    mark(*NO_METAL_FILL, pya.Region())
    mark(TOP_METAL2, NOFILL_DATATYPE, pya.Region(outline))
    run_kit_step("TopMetal", {"TopMetal1": TOP_METAL1})
    if not layer_region(TOP_METAL2, [FILL_DATATYPE]).is_empty():
        raise RuntimeError("fill: the kit's macro filled TopMetal2, which belongs to the chip")

# Keep device fill off every cell, by the kit's widest device spacing
# The cells are emptied first, since the step on the whole tile had not ended after seven minutes. The margin then
# stands in for the kit's spacings to their wells, diffusion and poly.
if "ActGatP" in steps_asked:
    empty_cells(lambda cell: False)
    cells = region_of(cell_boxes, DEVICE_MARGIN)
    for number in DEVICE_FILL.values():
        mark(number, NOFILL_DATATYPE, cells)
    run_kit_step("ActGatP", DEVICE_FILL)

# Copy them into the level's top cell, in a fresh copy of its layout
final = pya.Layout()
final.read(source_file)
final_top = only_top(final, "fill", source_file)
if final_top.name != top.name:
    raise RuntimeError(f"fill: {source_file} changed while it was filled")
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
