#!/usr/bin/env python3
# ==============================================================================
# route_demand.py
# Metal2 and Metal3 demand map of a route guide
# ==============================================================================

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

IMAGE_PY     = Path(__file__).resolve().parent.parent / "flow" / "lib" / "image.py"
LAYERS       = {"Metal2": (0.48, "vertical"), "Metal3": (0.42, "horizontal")}
PERCENTILES  = (50, 90, 99, 99.9, 100)
HOTTEST      = 10
PIXELS       = 8
STEPS        = 10
RAMP         = numpy.array([(255, 255, 255), (255, 237, 160), (254, 178, 76), (240, 59, 32), (128, 0, 38)], float)
MACRO_COLOUR = (60, 60, 70)
POINT_COLOUR = (0, 0, 0)
HOT_COLOUR   = (0, 90, 255)

parser = argparse.ArgumentParser()
parser.add_argument("guide")
parser.add_argument("picture")
parser.add_argument("--tile", type=float, default=20.0, help="tile side in um")
parser.add_argument("--dbu", type=int, default=1000, help="database units per um")
parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="um, else the guide extent")
parser.add_argument("--ceiling", type=float, nargs=2, default=(0.4, 0.6), metavar=("METAL2", "METAL3"),
                    help="demand at the top of the colour scale")
parser.add_argument("--points", help="file of x y [label] in um, ringed")
parser.add_argument("--boxes", help="file of x0 y0 x1 y1 [name] in um, outlined")
parser.add_argument("--title", default="")
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Guides
# ------------------------------------------------------------------------------
boxes = {layer: [] for layer in LAYERS}
extent = [0.0, 0.0]
with open(arguments.guide) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if len(fields) == 5:
            try:
                box = [int(value) / arguments.dbu for value in fields[:4]]
            except ValueError:
                sys.exit(f"route_demand.py: {arguments.guide}:{number} is not a guide box: {line.strip()}")
            extent = [max(extent[0], box[2]), max(extent[1], box[3])]
            if fields[4] in boxes:
                boxes[fields[4]].append(box)
        elif len(fields) > 1:
            sys.exit(f"route_demand.py: {arguments.guide}:{number} is not a net, bracket or box: {line.strip()}")
if not all(boxes.values()):
    sys.exit(f"route_demand.py: {arguments.guide} has no box on {' or '.join(layer for layer, found in boxes.items() if not found)}")

die = arguments.die or extent
if extent[0] > die[0] + 1 or extent[1] > die[1] + 1:
    sys.exit(f"route_demand.py: guides reach {extent[0]:g} {extent[1]:g} um, past the die, so --dbu is wrong")
tile = arguments.tile
columns, rows = int(numpy.ceil(die[0] / tile)), int(numpy.ceil(die[1] / tile))
edges_x = numpy.minimum(numpy.arange(columns + 1) * tile, die[0])
edges_y = numpy.minimum(numpy.arange(rows + 1) * tile, die[1])
area = numpy.outer(numpy.diff(edges_y), numpy.diff(edges_x))

# ------------------------------------------------------------------------------
# Demand
# ------------------------------------------------------------------------------
def spread(low, high, count):
    # Overlap of each span with its first, second, ... tile
    first = (low / tile).astype(int)
    for step in range(int((high - low).max() / tile) + 2):
        index = first + step
        overlap = numpy.minimum(high, (index + 1) * tile) - numpy.maximum(low, index * tile)
        inside = (overlap > 0) & (index < count)
        yield index, overlap, inside


# A guide box is one gcell wide and its wire runs between the centres of its
# end gcells, so the box counts its length less its width. Single-gcell boxes
# hold only vias and count nothing. Gcells and tiles do not align, so each box
# is shared across by overlap, or tiles holding three gcell columns rather than
# two would show as stripes.
demand = {}
for layer, (pitch, direction) in LAYERS.items():
    array = numpy.array(boxes[layer])
    if direction == "horizontal":
        array = array[:, [1, 0, 3, 2]]
    width = array[:, 2] - array[:, 0]
    start, end = array[:, 1] + width / 2, array[:, 3] - width / 2
    keep = end > start
    array, width, start, end = array[keep], width[keep], start[keep], end[keep]
    lanes, steps = (columns, rows) if direction == "vertical" else (rows, columns)
    length = numpy.zeros((lanes, steps))
    for lane, share, lane_inside in spread(array[:, 0], array[:, 2], lanes):
        for index, overlap, inside in spread(start, end, steps):
            both = lane_inside & inside
            numpy.add.at(length, (lane[both], index[both]), (share * overlap / width)[both])
    length = length.T if direction == "vertical" else length
    demand[layer] = length * pitch / area

# ------------------------------------------------------------------------------
# Overlays
# ------------------------------------------------------------------------------
def read_table(path, numbers):
    try:
        return [[float(value) for value in line.split()[:numbers]] + [" ".join(line.split()[numbers:])]
                for line in open(path) if line.strip()]
    except ValueError as error:
        sys.exit(f"route_demand.py: {path} has a line that does not start with {numbers} numbers ({error})")


points = read_table(arguments.points, 2) if arguments.points else []
macros = read_table(arguments.boxes, 4) if arguments.boxes else []

centre_x, centre_y = numpy.meshgrid((edges_x[:-1] + edges_x[1:]) / 2, (edges_y[:-1] + edges_y[1:]) / 2)
open_tile = numpy.ones((rows, columns), bool)
for x0, y0, x1, y1, _ in macros:
    open_tile &= ~((centre_x > x0) & (centre_x < x1) & (centre_y > y0) & (centre_y < y1))

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
print(f"{arguments.guide}: {columns} x {rows} tiles of {tile:g} um, {open_tile.sum()} outside macros")
print("demand is guide length times track pitch over tile area")
print(f"{'percentile':<12}" + "".join(f"{layer:>10}" for layer in LAYERS))
for percentile in PERCENTILES:
    label = "max" if percentile == 100 else f"{percentile:g}"
    print(f"{label:<12}" + "".join(f"{numpy.percentile(demand[layer][open_tile], percentile):>10.3f}" for layer in LAYERS))

hottest = {}
for layer in LAYERS:
    order = numpy.argsort(demand[layer], axis=None)[::-1][:HOTTEST]
    hottest[layer] = [divmod(int(index), columns) for index in order]
    print(f"\n{layer} hottest tiles")
    print(f"{'rank':<6}{'x':>9}{'y':>9}{'demand':>9}" + (f"{'to point':>10}{'point':>7}" if points else ""))
    for rank, (row, column) in enumerate(hottest[layer], 1):
        x, y = centre_x[row, column], centre_y[row, column]
        line = f"{rank:<6}{x:>9.1f}{y:>9.1f}{demand[layer][row, column]:>9.3f}"
        if points:
            distance, name = min((numpy.hypot(px - x, py - y), name) for px, py, name in points)
            line += f"{distance:>10.1f}{name:>7}"
        print(line)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# The font is read from image.py, which draws a picture when it is imported.
GLYPHS = re.search(r'GLYPHS = """(.*?)"""', IMAGE_PY.read_text(), re.S).group(1).split()


def draw_text(image, text, x, y, colour):
    for index, char in enumerate(text):
        rows_bits = bytes.fromhex(GLYPHS[(ord(char) if 32 <= ord(char) < 127 else 63) - 32])
        glyph = numpy.array([[bits >> (4 - bit) & 1 for bit in range(5)] for bits in rows_bits], bool)
        glyph = glyph.repeat(2, 0).repeat(2, 1)
        target = image[y:y + 16, x + index * 12:x + index * 12 + 10]
        target[glyph[:target.shape[0], :target.shape[1]]] = colour


def shade(values, ceiling):
    level = numpy.minimum(numpy.floor(numpy.clip(values / ceiling, 0, 1) * STEPS), STEPS - 1) / (STEPS - 1)
    position = level * (len(RAMP) - 1)
    return numpy.stack([numpy.interp(position, numpy.arange(len(RAMP)), RAMP[:, channel]) for channel in range(3)], -1)


width, height = columns * PIXELS, rows * PIXELS
scale = PIXELS / tile
panels = []
for (layer, (pitch, direction)), ceiling in zip(LAYERS.items(), arguments.ceiling):
    panel = shade(demand[layer], ceiling).repeat(PIXELS, 0).repeat(PIXELS, 1).round().astype(numpy.uint8)
    for row, column in hottest[layer]:
        cell = panel[row * PIXELS:(row + 1) * PIXELS, column * PIXELS:(column + 1) * PIXELS]
        cell[[0, 1, -2, -1], :], cell[:, [0, 1, -2, -1]] = HOT_COLOUR, HOT_COLOUR
    for x0, y0, x1, y1, name in macros:
        left, right = int(x0 * scale), min(int(x1 * scale), width - 1)
        bottom, top = int(y0 * scale), min(int(y1 * scale), height - 1)
        panel[[bottom, bottom + 1, top - 1, top], left:right + 1] = MACRO_COLOUR
        panel[bottom:top + 1, [left, left + 1, right - 1, right]] = MACRO_COLOUR
    rows_grid, columns_grid = numpy.ogrid[:height, :width]
    for x, y, _ in points:
        ring = numpy.hypot(columns_grid - x * scale, rows_grid - y * scale)
        panel[(ring >= 4) & (ring < 6)] = POINT_COLOUR
    panel = numpy.ascontiguousarray(panel[::-1])
    for x0, y0, x1, y1, name in macros:
        draw_text(panel, name, int(x0 * scale) + 6, height - int(y1 * scale) + 6, MACRO_COLOUR)
    band = numpy.full((36, width, 3), 255, numpy.uint8)
    label = f"{arguments.title} {layer}, {pitch} um {direction} tracks, 0 to {ceiling:g}".strip()
    draw_text(band, label, 10, 10, (0, 0, 0))
    for step in range(STEPS):
        left = 30 + len(label) * 12 + step * 24
        band[10:26, left:left + 24] = shade(numpy.array((step + 0.5) / STEPS * ceiling), ceiling)
    panels += [band, panel]

key = numpy.full((36, width, 3), 255, numpy.uint8)
draw_text(key, f"Blue boxes mark the {HOTTEST} hottest tiles of each layer, black rings the points.", 10, 10, (0, 0, 0))
image = numpy.concatenate(panels + [key])

# PNG as written by image.py
def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


rows_bytes = b"".join(b"\x00" + image[row].tobytes() for row in range(image.shape[0]))
with open(arguments.picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows_bytes, 9)))
    handle.write(chunk(b"IEND", b""))
