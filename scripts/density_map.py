# Density map of a filled level
# Run as: QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd data=TXT -rd out=PNG [-rd width=PIXELS] -r density_map.py
#
# Draws the bins, outlines and windows that density_figures.py wrote for the metal layer with the lowest window. The
# text needs the fonts of KLayout's GUI mode, which -zz does not load, hence -z on an offscreen display.

import pya

# Read the map
level = layer = None
limits = outline = bins = None
rows = []
outlines = {"tile": [], "memory": [], "channel": []}
windows = []
with open(data) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words:
            continue
        key, values = words[0], words[1:]
        if key == "level":
            level = values[0]
        elif key == "layer":
            layer = values[0]
        elif key == "limits":
            limits = [float(value) for value in values]
        elif key == "outline":
            outline = [float(value) for value in values]
        elif key == "bins":
            bins = (float(values[0]), int(values[1]), int(values[2]))
        elif key == "row":
            rows.append([float(value) for value in values])
        elif key in outlines:
            outlines[key].append([float(value) for value in values])
        elif key == "window":
            windows.append(([float(value) for value in values[:4]], float(values[4]), values[5]))
        else:
            raise RuntimeError(f"density_map: {data} line {number}: unknown key {key}")
if None in (level, layer, limits, outline, bins) or len(rows) != bins[2] or not windows:
    raise RuntimeError(f"density_map: {data} is incomplete")
if any(len(row) != bins[1] for row in rows):
    raise RuntimeError(f"density_map: {data} has a row that is not {bins[1]} bins long")
minimum, maximum = limits
print(f"density_map: {level} {layer}, {bins[1]} x {bins[2]} bins, {len(windows)} windows")

# Fit the outline into the picture
width = int(globals().get("width", 1600))
left, bottom, right, top = outline
title_height = 78
legend_height = 120
side = 70
scale = min((width - 2 * side) / (right - left), 1100.0 / (top - bottom))
map_width = (right - left) * scale
map_height = (top - bottom) * scale
origin_x = (width - map_width) / 2
origin_y = title_height
height = int(title_height + map_height + legend_height)


def x_of(x):
    return origin_x + (x - left) * scale


def y_of(y):
    return origin_y + (top - y) * scale


def rect_of(box, inset=0.0):
    x1, y1, x2, y2 = box
    return pya.QRectF(x_of(x1) + inset, y_of(y2) + inset, (x2 - x1) * scale - 2 * inset, (y2 - y1) * scale - 2 * inset)


# Colour a density: reds below the window minimum, blues from the minimum up to the maximum
def colour_of(value):
    def blend(low, high, fraction):
        fraction = min(max(fraction, 0.0), 1.0)
        return pya.QColor(*[int(round(a + (b - a) * fraction)) for a, b in zip(low, high)])
    if value < minimum:
        return blend((105, 0, 10), (250, 175, 120), value / minimum)
    return blend((205, 225, 245), (15, 45, 125), (value - minimum) / (maximum - minimum))


def pen(colour, line_width, style=None):
    result = pya.QPen(pya.QColor(*colour))
    result.setWidthF(line_width)
    if style is not None:
        result.setStyle(style)
    return result


def font(pixels, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(pixels)
    result.setBold(bold)
    return result


def text(painter, box, flags, string):
    painter.drawText(box, int(flags), string)


image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)

# Draw the bins on whole pixels, so that neighbours meet without a seam
bin_size, _, _ = bins
painter.setRenderHint(pya.QPainter.Antialiasing, False)
for row_index, row in enumerate(rows):
    y1 = round(y_of(min(bottom + (row_index + 1) * bin_size, top)))
    y2 = round(y_of(bottom + row_index * bin_size))
    for column_index, value in enumerate(row):
        x1 = round(x_of(left + column_index * bin_size))
        x2 = round(x_of(min(left + (column_index + 1) * bin_size, right)))
        painter.fillRect(pya.QRect(x1, y1, x2 - x1, y2 - y1), colour_of(value))
painter.setRenderHint(pya.QPainter.Antialiasing, True)

# Draw the floorplan outlines
painter.setBrush(pya.QBrush())
painter.setPen(pen((0, 0, 0), 1.5))
painter.drawRect(rect_of(outline))
for box in outlines["memory"]:
    painter.setPen(pen((110, 0, 120), 2.5, pya.Qt.DashLine))
    painter.drawRect(rect_of(box))
for box in outlines["tile"]:
    painter.setPen(pen((0, 0, 0), 2.5))
    painter.drawRect(rect_of(box))
for box in outlines["channel"]:
    painter.setPen(pen((0, 140, 60), 2.0))
    painter.drawRect(rect_of(box, 1.5))

# Draw the windows, each inset a little so that the shared edges show both
checked = [window for window in windows if window[2] == "checked"]
lowest = min(checked or windows, key=lambda window: window[1])
for box, density, status in windows:
    if status != "checked":
        painter.setPen(pen((90, 90, 90), 1.5, pya.Qt.DotLine))
    elif density < minimum or density > maximum:
        painter.setPen(pen((210, 0, 0), 2.0 if (box, density, status) != lowest else 3.5))
    else:
        painter.setPen(pen((30, 30, 30), 1.5))
    painter.drawRect(rect_of(box, 4.0))

# Write each window's figure at its centre
for box, density, status in windows:
    centre_x = x_of((box[0] + box[2]) / 2)
    centre_y = y_of((box[1] + box[3]) / 2)
    lines = [f"{density:.2f}%"] if status == "checked" else [f"{density:.2f}%", "not checked"]
    label = pya.QRectF(centre_x - 48, centre_y - 12 * len(lines), 96, 24 * len(lines))
    short = density < minimum or density > maximum
    painter.setPen(pen((210, 0, 0) if short and status == "checked" else (60, 60, 60), 2.0))
    painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255, 225)))
    painter.drawRoundedRect(label, 4, 4)
    painter.setBrush(pya.QBrush())
    if status != "checked":
        painter.setPen(pen((90, 90, 90), 1))
        painter.setFont(font(14))
    elif short:
        painter.setPen(pen((190, 0, 0), 1))
        painter.setFont(font(17, True))
    else:
        painter.setPen(pen((0, 0, 0), 1))
        painter.setFont(font(17))
    text(painter, label, pya.Qt.AlignCenter, "\n".join(lines))

# Mark the axes every window step
painter.setPen(pen((0, 0, 0), 1))
painter.setFont(font(13))
step = 400.0
position = left
while position <= right + 1e-6:
    painter.drawLine(pya.QPointF(x_of(position), y_of(bottom)), pya.QPointF(x_of(position), y_of(bottom) + 6))
    text(painter, pya.QRectF(x_of(position) - 40, y_of(bottom) + 7, 80, 18), pya.Qt.AlignHCenter, f"{position:.0f}")
    position += step
position = bottom
while position <= top + 1e-6:
    painter.drawLine(pya.QPointF(x_of(left) - 6, y_of(position)), pya.QPointF(x_of(left), y_of(position)))
    text(painter, pya.QRectF(x_of(left) - 66, y_of(position) - 9, 58, 18), pya.Qt.AlignRight | pya.Qt.AlignVCenter,
         f"{position:.0f}")
    position += step

# Write the title
under = sum(1 for window in checked if window[1] < minimum)
over = sum(1 for window in checked if window[1] > maximum)
painter.setPen(pen((0, 0, 0), 1))
painter.setFont(font(22, True))
text(painter, pya.QRectF(0, 8, width, 30), pya.Qt.AlignHCenter,
     f"{level} {layer}: local density in {bin_size:g} um bins and the kit's density windows, axes in um")
painter.setFont(font(16))
if checked:
    summary = (f"lowest window {lowest[1]:.2f}% at ({lowest[0][0]:.2f}, {lowest[0][1]:.2f}); {under} of "
               f"{len(checked)} checked windows under the {minimum:g}% minimum, {over} over the {maximum:g}% maximum")
else:
    summary = (f"lowest window {lowest[1]:.2f}%; the deck checks none of the {len(windows)} windows that it places "
               f"on this outline")
text(painter, pya.QRectF(0, 40, width, 24), pya.Qt.AlignHCenter, summary)

# Draw the legend: the colour bar, then the outlines
legend_top = origin_y + map_height + 34
bar_left = 80.0
bar_width = 560.0
bar_top = legend_top + 12
for step_index in range(int(bar_width)):
    value = maximum * step_index / bar_width
    painter.fillRect(pya.QRectF(bar_left + step_index, bar_top, 1.5, 22), colour_of(value))
painter.setPen(pen((0, 0, 0), 1))
painter.drawRect(pya.QRectF(bar_left, bar_top, bar_width, 22))
painter.setFont(font(13))
for value in [0, 10, minimum, 40, 50, 60, maximum]:
    x = bar_left + bar_width * value / maximum
    painter.drawLine(pya.QPointF(x, bar_top + 22), pya.QPointF(x, bar_top + 28))
    label = f"{value:g}%" if value != maximum else f"{value:g}% and over"
    text(painter, pya.QRectF(x - 50, bar_top + 29, 100, 18), pya.Qt.AlignHCenter, label)
painter.setFont(font(14))
text(painter, pya.QRectF(bar_left, legend_top - 10, bar_width, 20), pya.Qt.AlignLeft,
     f"{layer} density of each {bin_size:g} x {bin_size:g} um bin")

samples = [
    ("tile", pen((0, 0, 0), 2.5)),
    ("memory", pen((110, 0, 120), 2.5, pya.Qt.DashLine)),
    ("channel", pen((0, 140, 60), 2.0)),
    ("window", pen((30, 30, 30), 1.5)),
    (f"window under {minimum:g}%", pen((210, 0, 0), 2.0)),
    ("window not checked", pen((90, 90, 90), 1.5, pya.Qt.DotLine)),
]
sample_left = bar_left + bar_width + 60
for index, (name, sample_pen) in enumerate(samples):
    x = sample_left + (index % 3) * 270
    y = legend_top + 8 + (index // 3) * 34
    painter.setPen(sample_pen)
    painter.drawRect(pya.QRectF(x, y, 40, 20))
    painter.setPen(pen((0, 0, 0), 1))
    text(painter, pya.QRectF(x + 50, y, 210, 20), pya.Qt.AlignLeft | pya.Qt.AlignVCenter, name)
painter.end()

if not image.save(out, "PNG"):
    raise RuntimeError(f"density_map: could not write {out}")
print(f"density_map: wrote {out}, {width} x {height} pixels")
