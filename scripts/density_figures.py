# Density figures of a filled level
# Run as: klayout -zz -rd gds=GDS -rd out=DIR [-rd threads=N] -r density_figures.py
#
# The kit's density deck logs each layer's global density but no window figure, and reports a window only where it
# breaks a rule. This writes into DIR the global density of every layer and its density by region of the floorplan
# (figures.txt), the density of every window that the deck places (windows.txt), and the local density of the metal
# layer with the lowest window in bins, for density_map.py (density_map.txt).

import fnmatch
import math
import os
import sys
import time

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from gds_common import only_top  # noqa: E402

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

# Window rules of the kit's deck (AFil.g2, AFil.g3, MnFil.h, MnFil.k), in percent
WINDOW_LIMITS = {
    "Activ": (25.0, 65.0),
    "Metal1": (25.0, 75.0),
    "Metal2": (25.0, 75.0),
    "Metal3": (25.0, 75.0),
    "Metal4": (25.0, 75.0),
    "Metal5": (25.0, 75.0),
}
MAP_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
WINDOW = 800.0
STEP = 400.0

# Floorplan, in um
TILE_CELL = "rte_tile"
MEMORY_CELLS = "RM_IHPSG13_*"
DIE_MARGIN = 20.0
EDGE = 10.0
WRAPPER_CHANNEL = 40.0
BIN = 10.0
TILE = 200.0


start = time.time()
layout = pya.Layout()
layout.read(gds)
top = only_top(layout, "density_figures", gds)
dbu = layout.dbu
outline = top.bbox()
os.makedirs(out, exist_ok=True)
print(f"density_figures: {top.name}, outline {top.dbbox()}")


def to_dbu(value):
    return int(round(value / dbu))


def to_um(value):
    return f"{value * dbu:.2f}"


def box_text(box):
    return f"{to_um(box.left):>8s} {to_um(box.bottom):>8s} {to_um(box.right):>8s} {to_um(box.top):>8s}"


def rectangles(region):
    boxes = []
    for polygon in region.merged().decompose_trapezoids_to_region(pya.Polygon.TD_htrapezoids).each():
        if not polygon.is_box():
            raise RuntimeError(f"density_figures: region piece {polygon} is not a rectangle")
        boxes.append(polygon.bbox())
    return boxes


# Place the windows as the kit's deck does (with_density_backup in density.drc)
# The deck steps a grid from the lower left corner and adds a row flush with the top edge, a column flush with the
# right edge and a corner pair, each as a call of KLayout's with_density. That call returns nothing when it holds a
# single window, and the deck then drops every window that reaches outside the outline, so neither is checked.
def deck_windows():
    size = to_dbu(WINDOW)
    step = to_dbu(STEP)
    border = (size - step) // 2
    width = outline.width()
    height = outline.height()
    origin_x = outline.left + (border if width >= size else 0)
    origin_y = outline.bottom + (border if height >= size else 0)
    count_x = max(1 + (width - size) // step, 1)
    count_y = max(1 + (height - size) // step, 1)
    top_y = origin_y + max(height - size, 0)
    right_x = origin_x + max(width - size, 0)
    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step
    calls = [(origin_x, origin_y, count_x, count_y)]
    if need_top:
        calls.append((origin_x, top_y, max(2, count_x), 1))
    if need_right:
        calls.append((right_x, origin_y, 1, max(2, count_y)))
    if (need_top and width > size) or (need_right and height > size):
        calls.append((right_x, top_y, 1, 2))
    statuses = {}
    for call_x, call_y, columns, rows in calls:
        for column in range(columns):
            for row in range(rows):
                left = call_x + column * step - border
                bottom = call_y + row * step - border
                box = pya.Box(left, bottom, left + size, bottom + size)
                if columns * rows == 1:
                    status = "single"
                elif not box.inside(outline):
                    status = "outside"
                else:
                    status = "checked"
                if statuses.get(box) != "checked":
                    statuses[box] = status
    return sorted(statuses.items(), key=lambda item: (item[0].bottom, item[0].left))


windows = deck_windows()
checked = [index for index, (_, status) in enumerate(windows) if status == "checked"]
considered = checked or list(range(len(windows)))
print(f"density_figures: {len(windows)} deck windows, {len(checked)} checked")


# Find the tiles and memories
def instance_boxes(pattern):
    return sorted((instance.bbox() for instance in top.each_inst() if fnmatch.fnmatch(instance.cell.name, pattern)),
                  key=lambda box: (box.bottom, box.left))


def boxes_region(boxes):
    region = pya.Region()
    for box in boxes:
        region.insert(box)
    return region


# Cut the macro into regions
# Each region takes only what the ones before it leave, so the regions cover the die exactly once.
def macro_regions():
    tiles = sorted(instance_boxes(TILE_CELL), key=lambda box: box.left)
    memories = instance_boxes(MEMORY_CELLS)
    if not tiles or not memories:
        raise RuntimeError(f"density_figures: {top.name} holds {len(tiles)} {TILE_CELL} and {len(memories)} "
                           f"{MEMORY_CELLS} instances")
    die = pya.Region(outline)
    margin = to_dbu(DIE_MARGIN)
    edge = to_dbu(EDGE)
    inner_left = outline.left + margin
    inner_right = outline.right - margin

    channels = pya.Region()
    for west, east in zip(tiles, tiles[1:]):
        if east.left > west.right:
            channels.insert(pya.Box(west.right, max(west.bottom, east.bottom), east.left, min(west.top, east.top)))
    outlines = pya.Region()
    cores = pya.Region()
    for tile in tiles:
        outlines.insert(tile.enlarged(edge, edge))
        cores.insert(tile.enlarged(-edge, -edge))

    # Group the memories into strips by their rows
    strips = []
    for memory in memories:
        if strips and memory.bottom < strips[-1].top:
            strips[-1] = strips[-1] + memory
        else:
            strips.append(memory)
    tiles_bottom = min(tile.bottom for tile in tiles)
    strip_rows = pya.Region()
    wrapper_channels = pya.Region()
    for index, strip in enumerate(strips):
        ceiling = strips[index + 1].bottom if index + 1 < len(strips) else tiles_bottom
        strip_rows.insert(pya.Box(inner_left, strip.bottom, inner_right, strip.top))
        wrapper_channels.insert(pya.Box(inner_left, strip.top, inner_right,
                                        min(strip.top + to_dbu(WRAPPER_CHANNEL), ceiling)))
    band = pya.Region(pya.Box(inner_left, min(strips[-1].top + to_dbu(WRAPPER_CHANNEL), tiles_bottom),
                              inner_right, tiles_bottom))

    shapes = [
        ("channel", channels,
         f"between neighbouring {TILE_CELL} outlines, over their height"),
        ("tile edge", (outlines - cores) & die,
         f"from {EDGE:g} um inside to {EDGE:g} um outside every {TILE_CELL} outline, less the channels"),
        ("tile core", cores,
         f"every {TILE_CELL} outline shrunk by {EDGE:g} um"),
        ("memories", boxes_region(memories),
         f"the {MEMORY_CELLS} instances"),
        ("wrapper channel", wrapper_channels,
         f"{WRAPPER_CHANNEL:g} um above each memory strip (less where the next strip starts), "
         f"{DIE_MARGIN:g} um inside the die"),
        ("beside memories", strip_rows,
         f"the rest of each strip's rows, {DIE_MARGIN:g} um inside the die"),
        ("logic band", band,
         f"from the top wrapper channel to the tiles, {DIE_MARGIN:g} um inside the die"),
        ("die margin", die,
         f"the rest, along the die edge ({DIE_MARGIN:g} um, more where the rows and tiles leave more)"),
    ]
    outlines_drawn = {"tile": tiles, "memory": memories, "channel": rectangles(channels)}
    return shapes, [], outlines_drawn


def tile_regions():
    edge = to_dbu(EDGE)
    middle = outline.bottom + outline.height() // 2
    left, bottom, right, top_edge = outline.left, outline.bottom, outline.right, outline.top
    shapes = [
        ("edge, south", pya.Region(pya.Box(left, bottom, right, bottom + edge)),
         f"{EDGE:g} um along the south side (pins), with its corners"),
        ("edge, north", pya.Region(pya.Box(left, top_edge - edge, right, top_edge)),
         f"{EDGE:g} um along the north side, with its corners"),
        ("edge, west", pya.Region(pya.Box(left, bottom + edge, left + edge, top_edge - edge)),
         f"{EDGE:g} um along the west side"),
        ("edge, east", pya.Region(pya.Box(right - edge, bottom + edge, right, top_edge - edge)),
         f"{EDGE:g} um along the east side"),
        ("core, south half", pya.Region(pya.Box(left + edge, bottom + edge, right - edge, middle)),
         "inside the edge, up to half the height: the lane and its bit-sliced columns"),
        ("core, north half", pya.Region(pya.Box(left + edge, middle, right - edge, top_edge - edge)),
         "inside the edge, above half the height: the path unit and registers"),
    ]
    totals = [
        ("edge", ["edge, south", "edge, north", "edge, west", "edge, east"],
         f"the band {EDGE:g} um wide inside the outline, its four sides together"),
        ("core", ["core, south half", "core, north half"],
         f"the outline shrunk by {EDGE:g} um, both halves together"),
    ]
    return shapes, totals, {}


if top.name == TILE_CELL:
    shapes, totals, drawn = tile_regions()
else:
    shapes, totals, drawn = macro_regions()

# Make the regions disjoint, as rectangles
regions = []
taken = pya.Region()
for name, region, definition in shapes:
    region = (region & pya.Region(outline)) - taken
    taken += region
    regions.append((name, rectangles(region), definition))
region_area = {name: sum(box.area() for box in boxes) for name, boxes, _ in regions}
if sum(region_area.values()) != outline.area():
    raise RuntimeError(f"density_figures: the regions cover {sum(region_area.values())} of {outline.area()} dbu2")
for name, parts, _ in totals:
    region_area[name] = sum(region_area[part] for part in parts)


# Merge each layer tile by tile, as an AND with the tile
# Take areas from an AND, since the area of a region read from the layout counts overlaps twice. The merged pieces
# are disjoint, so the area of the layer in a box is the sum of their parts inside it, read through a spatial index.
def merged_layer(number, datatypes):
    processor = pya.TilingProcessor()
    inputs = []
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            processor.input(f"shapes{datatype}", top.begin_shapes_rec(index))
            inputs.append(f"shapes{datatype}")
    pieces = pya.Region()
    if not inputs:
        return pieces
    expression = " + ".join(inputs)
    slit = layout.find_layer(number, SLIT_DATATYPE)
    if slit is not None:
        processor.input("slits", top.begin_shapes_rec(slit))
        expression = f"({expression}) - slits"
    processor.output("pieces", pieces)
    processor.dbu = dbu
    processor.frame = outline.to_dtype(dbu)
    processor.tile_size(TILE, TILE)
    processor.threads = thread_count
    processor.queue(f"_output(pieces, (({expression}) & _tile).merged, false)")
    processor.execute(f"density_figures {number}")
    pieces.merged_semantics = False
    return pieces


def area_in(lookup, boxes):
    cell, layer_index = lookup
    area = 0
    for box in boxes:
        part = pya.Region(cell.begin_shapes_rec_overlapping(layer_index, box))
        part.merged_semantics = False
        area += part.area(box)
    return area


bin_size = to_dbu(BIN)
bins_x = math.ceil(outline.width() / bin_size)
bins_y = math.ceil(outline.height() / bin_size)
thread_count = int(globals().get("threads", 4))
results = {}
map_pieces = {}
for name, number, datatypes in LAYERS:
    layer_start = time.time()
    pieces = merged_layer(number, datatypes)
    total = pieces.area()

    # Index the pieces for the boxes
    lookup_layout = pya.Layout()
    lookup_layout.dbu = dbu
    lookup = (lookup_layout.create_cell("pieces"), lookup_layout.layer(1, 0))
    lookup[0].shapes(lookup[1]).insert(pieces)

    # By region
    by_region = {region_name: area_in(lookup, boxes) for region_name, boxes, _ in regions}
    if sum(by_region.values()) != total:
        raise RuntimeError(f"density_figures: {name} regions hold {sum(by_region.values())} of {total} dbu2")
    for total_name, parts, _ in totals:
        by_region[total_name] = sum(by_region[part] for part in parts)

    # By window, over the part inside the outline
    by_window = []
    for box, _ in windows:
        clipped = box & outline
        by_window.append(100.0 * area_in(lookup, [clipped]) / clipped.area())

    # Split the lowest window by region
    lowest = min(considered, key=lambda window: by_window[window])
    clipped = windows[lowest][0] & outline
    split = []
    for region_name, boxes, _ in regions:
        parts = [part for part in (box & clipped for box in boxes) if not part.empty() and part.area() > 0]
        part_area = sum(part.area() for part in parts)
        if part_area:
            split.append((region_name, part_area / clipped.area(), area_in(lookup, parts) / part_area))

    # Keep the metal layers for the map, which bins only the one with the lowest window
    if name in MAP_LAYERS:
        map_pieces[name] = pieces

    results[name] = {"total": 100.0 * total / outline.area(),
                     "regions": {key: 100.0 * value / region_area[key] for key, value in by_region.items()},
                     "windows": by_window, "lowest": lowest, "split": split}
    print(f"density_figures: {name} {results[name]['total']:.2f}%, lowest window {by_window[lowest]:.2f}%, "
          f"{time.time() - layer_start:.0f} s")

# Write every window of every layer
window_file = os.path.join(out, "windows.txt")
with open(window_file, "w") as handle:
    handle.write(f"# {top.name}: the windows of the kit's density deck, {WINDOW:.0f} x {WINDOW:.0f} um at a step of "
                 f"{STEP:.0f} um, each measured over its part inside the outline\n")
    handle.write("# status: checked by the deck; single, the only window of a density call, which returns none; "
                 "outside, reaching outside the outline, which the deck drops\n")
    handle.write(f"{'layer':10s} {'left':>8s} {'bottom':>8s} {'right':>8s} {'top':>8s} {'density':>8s} status\n")
    for name, _, _ in LAYERS:
        for (box, status), density in zip(windows, results[name]["windows"]):
            handle.write(f"{name:10s} {box_text(box)} {density:7.2f}% {status}\n")

# Write the figures by region
names = [name for name, _, _ in LAYERS]
figure_file = os.path.join(out, "figures.txt")
with open(figure_file, "w") as handle:
    handle.write(f"# {top.name}: density of the filled layout {gds}, outline ({to_um(outline.left)}, "
                 f"{to_um(outline.bottom)}) to ({to_um(outline.right)}, {to_um(outline.top)}) um\n")
    handle.write(f"# Each layer is its drawing, fill (22) and, for Activ, mask (20) shapes less its slits "
                 f"({SLIT_DATATYPE}), as the kit's density deck takes them.\n\n")

    handle.write("Global and by region, % of the region's area\n")
    handle.write(f"{'region':18s} {'mm2':>7s}" + "".join(f" {name:>9s}" for name in names) + "\n")
    handle.write(f"{'global':18s} {outline.area() * dbu * dbu / 1e6:7.4f}"
                 + "".join(f" {results[name]['total']:8.2f}%" for name in names) + "\n")
    for region_name in [item[0] for item in regions] + [item[0] for item in totals]:
        handle.write(f"{region_name:18s} {region_area[region_name] * dbu * dbu / 1e6:7.4f}"
                     + "".join(f" {results[name]['regions'][region_name]:8.2f}%" for name in names) + "\n")
    handle.write("\nRegions, in this order, each less the ones above it:\n")
    for region_name, _, definition in regions + totals:
        handle.write(f"  {region_name:18s} {definition}\n")

    # Sum up the windows
    handle.write(f"\nWindows of {WINDOW:.0f} x {WINDOW:.0f} um placed as the kit's density deck places them: "
                 f"{len(windows)}, of which {len(checked)} checked (every one in windows.txt)\n")
    if not checked:
        handle.write("The deck checks none of them on this outline, so the figures below are of the windows that it "
                     "places but does not check.\n")
    handle.write(f"{'layer':10s} {'lowest':>7s} {'at (um)':>17s} {'highest':>7s} {'at (um)':>17s} "
                 f"{'limits':>9s} {'under':>5s} {'over':>5s}\n")
    for name in names:
        figures = results[name]["windows"]
        low = min(considered, key=lambda window: figures[window])
        high = max(considered, key=lambda window: figures[window])
        handle.write(f"{name:10s} {figures[low]:6.2f}% {to_um(windows[low][0].left):>8s} "
                     f"{to_um(windows[low][0].bottom):>8s} {figures[high]:6.2f}% {to_um(windows[high][0].left):>8s} "
                     f"{to_um(windows[high][0].bottom):>8s}")
        if name in WINDOW_LIMITS:
            minimum, maximum = WINDOW_LIMITS[name]
            under = sum(1 for window in considered if figures[window] < minimum)
            over = sum(1 for window in considered if figures[window] > maximum)
            handle.write(f" {minimum:3.0f}-{maximum:2.0f}% {under:5d} {over:5d}\n")
        else:
            handle.write(f" {'no rule':>9s}\n")

    # Split each metal layer's lowest window
    handle.write("\nLowest window of each metal layer by region: the region's share of the window, its density there, "
                 "and the points of the window's gap to the minimum that it accounts for (negative where it is above "
                 "the minimum)\n")
    for name in MAP_LAYERS:
        result = results[name]
        box, status = windows[result["lowest"]]
        minimum = WINDOW_LIMITS[name][0]
        density = result["windows"][result["lowest"]]
        handle.write(f"{name} {density:.2f}% at {box_text(box)} um ({status}), {minimum - density:+.2f} points "
                     f"short of the {minimum:g}% minimum\n")
        for region_name, share, part in sorted(result["split"], key=lambda item: item[1] * (100 * item[2] - minimum)):
            handle.write(f"  {region_name:18s} {100 * share:6.2f}% {100 * part:6.2f}% "
                         f"{share * (minimum - 100 * part):+7.2f}\n")

# Bin the metal layer with the lowest window for the map
worst = min(MAP_LAYERS, key=lambda name: results[name]["windows"][results[name]["lowest"]])
raster = map_pieces[worst].rasterize(pya.Point(outline.left, outline.bottom), pya.Vector(bin_size, bin_size),
                                     bins_x, bins_y)
bins = []
for row in range(bins_y):
    values = []
    for column in range(bins_x):
        cell = pya.Box(outline.left + column * bin_size, outline.bottom + row * bin_size,
                       outline.left + (column + 1) * bin_size, outline.bottom + (row + 1) * bin_size)
        values.append(100.0 * raster[row][column] / (cell & outline).area())
    bins.append(values)

# Write the map
map_file = os.path.join(out, "density_map.txt")
with open(map_file, "w") as handle:
    handle.write(f"level {top.name}\n")
    handle.write(f"layer {worst}\n")
    handle.write(f"limits {WINDOW_LIMITS[worst][0]:g} {WINDOW_LIMITS[worst][1]:g}\n")
    handle.write(f"outline {box_text(outline)}\n")
    handle.write(f"bins {BIN:g} {bins_x} {bins_y}\n")
    for row in bins:
        handle.write("row " + " ".join(f"{value:.1f}" for value in row) + "\n")
    for kind, boxes in drawn.items():
        for box in boxes:
            handle.write(f"{kind} {box_text(box)}\n")
    for (box, status), density in zip(windows, results[worst]["windows"]):
        handle.write(f"window {box_text(box & outline)} {density:.2f} {status}\n")

print(open(figure_file).read())
print(f"density_figures: wrote {figure_file}, {window_file} and {map_file} ({worst}), {time.time() - start:.0f} s")
