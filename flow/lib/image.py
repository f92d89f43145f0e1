# ==============================================================================
# image.py
# Placement picture from a stage's instance list
# ==============================================================================
import argparse
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("data")
parser.add_argument("picture")
parser.add_argument("--mode", choices=("density", "units"), default="density")
parser.add_argument("--title", default="")
arguments = parser.parse_args()

records = [line.split() for line in open(arguments.data)]
if not records or records[0][0] != "die":
    sys.exit(f"image.py: {arguments.data} does not begin with the die line")
die_x, die_y = (float(value) for value in records[0][1:3])

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
# Class of every top-level instance that names cells, in legend order. Cells
# without a unit (repair and clock buffers, hold delays, antenna diodes, the
# tie cells of unnamed registers) go in the last class.
UNITS = [
    ("transform engine",      (31, 119, 180),  ["u_fft_engine"]),
    ("split unit",            (255, 127, 14),  ["u_split_unit"]),
    ("spectral unit",         (44, 160, 44),   ["u_spectral_unit"]),
    ("DFE",                   (214, 39, 40),   ["u_dfe"]),
    ("sequencer, core reset", (148, 103, 189), ["u_sequencer", "u_core_reset"]),
    ("input port",            (23, 190, 207),  ["u_input_port"]),
    ("ring and registers",    (227, 119, 194), ["u_ring_node", "u_ring_regs", "u_register_receiver",
                                                "u_status_sender", "u_lock_monitor", "u_ring_reset"]),
    ("SRAM wrappers",         (188, 189, 34),  ["u_win", "u_spec", "u_coef", "u_dly128", "u_dly64", "u_buf"]),
    ("other/buffers",         (175, 175, 175), []),
]
OTHER = len(UNITS) - 1
UNIT_CLASS = {prefix: index for index, (_, _, prefixes) in enumerate(UNITS) for prefix in prefixes}

MACRO_COLOUR = (60, 60, 70)
PIN_COLOUR = (0, 0, 0)
LOOP_COLOUR = (0, 0, 0)
OUTLINE_COLOUR = (150, 150, 150)
SPARE_COLOUR = (255, 221, 0)
SPARE_EDGE = (0, 0, 0)

# ------------------------------------------------------------------------------
# Text
# ------------------------------------------------------------------------------
# 5 x 8 bitmap font for printable ASCII from the space on, one byte per row
# with the left column in bit 4 and the descender in the last row.
GLYPHS = """
    0000000000000000 0404040404000400 0a0a0a0000000000 0a0a1f0a1f0a0a00 040f140e051e0400 1819020408130300
    0c12140815120d00 0404080000000000 0204080808040200 0804020202040800 0004150e15040000 0004041f04040000
    00000000000c0408 0000001f00000000 00000000000c0c00 0001020408100000 0e11131519110e00 040c040404040e00
    0e11010204081f00 1f02040201110e00 02060a121f020200 1f101e0101110e00 0608101e11110e00 1f01020408080800
    0e11110e11110e00 0e11110f01020c00 000c0c000c0c0000 000c0c000c040800 0204081008040200 00001f001f000000
    0804020102040800 0e11010204000400 0e11010d15150e00 0e11111f11111100 1e11111e11111e00 0e11101010110e00
    1c12111111121c00 1f10101e10101f00 1f10101e10101000 0e11101711110f00 1111111f11111100 0e04040404040e00
    0702020202120c00 1112141814121100 1010101010101f00 111b151511111100 1111191513111100 0e11111111110e00
    1e11111e10101000 0e11111115120d00 1e11111e14121100 0f10100e01011e00 1f04040404040400 1111111111110e00
    11111111110a0400 1111111515150a00 11110a040a111100 11110a0404040400 1f01020408101f00 0e08080808080e00
    0010080402010000 0e02020202020e00 040a110000000000 000000000000001f 0804020000000000 00000e010f110f00
    1010161911111e00 00000e1010110e00 01010d1311110f00 00000e111f100e00 0609081c08080800 00000f11110f010e
    1010161911111100 04000c0404040e00 020006020202120c 1010121418141200 0c04040404040e00 00001a1515111100
    0000161911111100 00000e1111110e00 00001e11111e1010 00000f11110f0101 0000161910101000 00000e100e011e00
    08081c0808090600 0000111111130d00 00001111110a0400 0000111115150a00 0000110a040a1100 00001111110f010e
    00001f0204081f00 0204040804040200 0404040404040400 0804040204040800 0000081502000000
""".split()
TEXT_SIZE = 2
TEXT_ADVANCE = 6 * TEXT_SIZE
TEXT_HEIGHT = 8 * TEXT_SIZE


def draw_text(image, text, x, y, colour):
    for index, char in enumerate(text):
        code = ord(char) if 32 <= ord(char) < 127 else ord("?")
        rows = bytes.fromhex(GLYPHS[code - 32])
        glyph = numpy.array([[row >> (4 - column) & 1 for column in range(5)] for row in rows], dtype=bool)
        glyph = glyph.repeat(TEXT_SIZE, axis=0).repeat(TEXT_SIZE, axis=1)
        left = x + index * TEXT_ADVANCE
        if left < 0 or y < 0:
            continue
        target = image[y:y + glyph.shape[0], left:left + glyph.shape[1]]
        target[glyph[:target.shape[0], :target.shape[1]]] = colour


def with_title(image, title):
    if not title:
        return image
    band = numpy.full((TEXT_HEIGHT + 20, image.shape[1], 3), 255, dtype=numpy.uint8)
    draw_text(band, title, 10, 10, (0, 0, 0))
    return numpy.concatenate([band, image])


def write_png(image, picture):
    height, width = image.shape[:2]
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)
    with open(picture, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
# A group is a few pixels across, so it is ringed in yellow edged with black,
# which stands out on every unit colour and on white.
RING_WIDTH = 5


def group_boxes(spares):
    boxes = {}
    for x0, y0, x1, y1, group in spares:
        box = boxes.setdefault(group, [x0, y0, x1, y1])
        box[:] = [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
    return boxes


def draw_ring(image, column, row, radius):
    top, left = max(row - radius - 1, 0), max(column - radius - 1, 0)
    window = image[top:row + radius + 2, left:column + radius + 2]
    rows, columns = numpy.ogrid[top - row:top - row + window.shape[0], left - column:left - column + window.shape[1]]
    distance = numpy.hypot(rows, columns)
    window[(distance < radius + 0.5) & (distance >= radius - RING_WIDTH + 0.5)] = SPARE_EDGE
    window[(distance < radius - 0.5) & (distance >= radius - RING_WIDTH + 1.5)] = SPARE_COLOUR


def ring_groups(image, spares, scale):
    # Rings in die pixels, north up
    height = image.shape[0]
    for x0, y0, x1, y1 in group_boxes(spares).values():
        column = int((x0 + x1) / 2 * scale)
        row = height - 1 - int((y0 + y1) / 2 * scale)
        radius = int(numpy.hypot(x1 - x0, y1 - y0) / 2 * scale) + RING_WIDTH + 2
        draw_ring(image, column, row, radius)


# ------------------------------------------------------------------------------
# Density picture
# ------------------------------------------------------------------------------
def density_picture():
    width = 1200
    scale = width / die_x
    height = int(die_y * scale) + 1

    # Cell area per pixel gives the shade, macros are drawn solid on top.
    density = numpy.zeros((height, width))
    macros, pins, spares = [], [], []
    for record in records[1:]:
        if record[0] == "cell":
            x0, y0, x1, y1 = (float(value) for value in record[1:5])
            column = min(int((x0 + x1) / 2 * scale), width - 1)
            row = min(int((y0 + y1) / 2 * scale), height - 1)
            density[row, column] += (x1 - x0) * (y1 - y0) * scale * scale
        elif record[0] == "macro":
            macros.append([float(value) for value in record[1:5]])
        elif record[0] == "pin":
            pins.append([float(value) for value in record[1:3]])
        elif record[0] == "spare":
            x0, y0, x1, y1 = (float(value) for value in record[1:5])
            column = min(int((x0 + x1) / 2 * scale), width - 1)
            row = min(int((y0 + y1) / 2 * scale), height - 1)
            density[row, column] += (x1 - x0) * (y1 - y0) * scale * scale
            spares.append([x0, y0, x1, y1, record[5]])

    # Density is averaged over blocks of a few pixels, or single cells show as dots.
    block = 6
    rows_cut, columns_cut = height // block * block, width // block * block
    coarse = density[:rows_cut, :columns_cut].reshape(rows_cut // block, block, columns_cut // block, block).mean(axis=(1, 3))
    density[:rows_cut, :columns_cut] = numpy.repeat(numpy.repeat(coarse, block, axis=0), block, axis=1)
    shade = numpy.clip(density, 0.0, 1.0)
    image = numpy.empty((height, width, 3), dtype=numpy.uint8)
    image[..., 0] = 255 - shade * 175
    image[..., 1] = 255 - shade * 150
    image[..., 2] = 255 - shade * 90
    for x0, y0, x1, y1 in macros:
        image[int(y0 * scale):int(y1 * scale) + 1, int(x0 * scale):int(x1 * scale) + 1] = (60, 60, 70)
    for x, y in pins:
        row, column = min(int(y * scale), height - 1), min(int(x * scale), width - 1)
        image[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = (210, 30, 30)
    image = image[::-1]
    if not spares:
        return image

    # Spare rings and their key below the die
    ring_groups(image, spares, scale)
    key = numpy.full((TEXT_HEIGHT + 20, width, 3), 255, dtype=numpy.uint8)
    draw_ring(key, 24, 10 + TEXT_HEIGHT // 2, TEXT_HEIGHT // 2 + 2)
    draw_text(key, f"spare group ({len(group_boxes(spares))})", 44, 10, (0, 0, 0))
    return numpy.concatenate([image, key])


# ------------------------------------------------------------------------------
# Unit picture
# ------------------------------------------------------------------------------
def blur(array, radius):
    # Box mean over 2 radius + 1 pixels along both picture axes
    for axis in (-2, -1):
        size = array.shape[axis]
        total = numpy.cumsum(array, axis=axis)
        total = numpy.concatenate([numpy.zeros_like(numpy.take(total, [0], axis=axis)), total], axis=axis)
        upper = numpy.take(total, numpy.minimum(numpy.arange(size) + radius + 1, size), axis=axis)
        lower = numpy.take(total, numpy.maximum(numpy.arange(size) - radius, 0), axis=axis)
        array = (upper - lower) / (2 * radius + 1)
    return array


def units_picture():
    width = 1400
    margin = 12
    scale = width / die_x
    height = int(die_y * scale) + 1

    # Cells by class
    classes, rows, columns, areas = [], [], [], []
    counts = numpy.zeros(len(UNITS), dtype=int)
    prefixes = {}
    macros, pins, loops, spares = [], [], [], []
    fillers = 0
    for record in records[1:]:
        if record[0] == "cell":
            if len(record) != 9:
                sys.exit(f"image.py: cell line without unit columns, so the data was not written with IMAGE_MODE=units: {' '.join(record)}")
            x0, y0, x1, y1 = (float(value) for value in record[1:5])
            master, kind, unit, source = record[5:9]
            if kind == "CORE_SPACER" or "fill" in master or "decap" in master:
                fillers += 1
                continue
            if unit == "-":
                index = OTHER
            elif unit in UNIT_CLASS:
                index = UNIT_CLASS[unit]
                named, inferred = prefixes.get(unit, (0, 0))
                prefixes[unit] = (named + 1, inferred) if source == "name" else (named, inferred + 1)
            else:
                sys.exit(f"image.py: unit {unit} has no class in UNITS")
            counts[index] += 1
            classes.append(index)
            columns.append(min(int((x0 + x1) / 2 * scale), width - 1))
            rows.append(min(int((y0 + y1) / 2 * scale), height - 1))
            areas.append((x1 - x0) * (y1 - y0) * scale * scale)
        elif record[0] == "macro":
            macros.append([float(value) for value in record[1:5]] + [record[7] if len(record) > 7 else ""])
        elif record[0] == "pin":
            pins.append([float(value) for value in record[1:3]])
        elif record[0] == "loop":
            loops.append([float(value) for value in record[1:5]] + [record[5]])
        elif record[0] == "spare":
            spares.append([float(value) for value in record[1:5]] + [record[5]])
        else:
            sys.exit(f"image.py: unknown record {record[0]}")
    if not classes:
        sys.exit("image.py: no standard cell in the data")

    print(f"{'unit':<22} {'by name':>8} {'by nets':>8}")
    for unit in sorted(prefixes, key=lambda name: -sum(prefixes[name])):
        print(f"{unit:<22} {prefixes[unit][0]:>8} {prefixes[unit][1]:>8}")
    print(f"{'(no unit, grey)':<22} {counts[OTHER]:>8}")
    print(f"{'(filler, not drawn)':<22} {fillers:>8}")
    if spares:
        print(f"{'(spare, ringed)':<22} {len(spares):>8}")

    # Each pixel takes the colour of the class with the most cell area within
    # two pixels, shaded in four steps of density. Blended colours and finer
    # shades look alike at this size but treble the file.
    area = numpy.zeros((len(UNITS), height, width), dtype=numpy.float32)
    numpy.add.at(area, (numpy.array(classes), numpy.array(rows), numpy.array(columns)), numpy.array(areas, dtype=numpy.float32))
    area = blur(area, 2)
    palette = numpy.array([colour for _, colour, _ in UNITS], dtype=numpy.float32)
    colour = palette[area.argmax(axis=0)]
    strength = numpy.ceil(numpy.clip(area.sum(axis=0) / 0.3, 0.0, 1.0) * 4) / 4
    die = (255 - (255 - colour) * strength[..., None]).round().astype(numpy.uint8)
    die = numpy.ascontiguousarray(die[::-1])

    # Die outline, macros, pins and the decision loop in die pixels, north up
    def pixel(x, y):
        return int(x * scale), height - 1 - int(y * scale)

    die[[0, -1], :] = OUTLINE_COLOUR
    die[:, [0, -1]] = OUTLINE_COLOUR

    for x0, y0, x1, y1, name in macros:
        left, bottom = pixel(x0, y0)
        right, top = pixel(x1, y1)
        die[max(top, 0):bottom + 1, left:right + 1] = MACRO_COLOUR
    for x, y in pins:
        column, row = pixel(x, y)
        column, row = min(column, width - 1), min(max(row, 0), height - 1)
        die[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = PIN_COLOUR
    dash = numpy.arange(max(width, height)) % 12 < 8
    for x0, y0, x1, y1, _ in loops:
        left, bottom = pixel(x0, y0)
        right, top = pixel(x1, y1)
        for row in (top, top + 1, bottom - 1, bottom):
            span = die[row, left:right + 1]
            span[dash[:len(span)]] = LOOP_COLOUR
        for column in (left, left + 1, right - 1, right):
            span = die[top:bottom + 1, column]
            span[dash[:len(span)]] = LOOP_COLOUR
    for x0, y0, x1, y1, _ in spares:
        left, bottom = pixel(x0, y0)
        right, top = pixel(x1, y1)
        die[max(top, 0):bottom + 1, left:right + 1] = SPARE_COLOUR
    ring_groups(die, spares, scale)

    # Legend
    entries = [(label, colour, f"{counts[index]:,}") for index, (label, colour, _) in enumerate(UNITS)]
    entries.append(("SRAM macros", MACRO_COLOUR, f"{len(macros)}"))
    entries.append(("pins", PIN_COLOUR, f"{len(pins)}"))
    if loops:
        entries.append(("decision-loop region" if loops[0][4] == "region" else "decision-loop register box", "loop", ""))
    if spares:
        entries.append(("spare group", "ring", f"{len(group_boxes(spares))}"))
    columns_per_row = 3
    entry_width = width // columns_per_row
    entry_height = TEXT_HEIGHT + 10
    legend_rows = -(-len(entries) // columns_per_row)
    caption = "Cells without a unit in their name take the unit of the nearest named cell on their nets. Filler is not drawn."

    top = margin
    canvas_height = top + height + margin + legend_rows * entry_height + margin + TEXT_HEIGHT + margin
    canvas = numpy.full((canvas_height, width + 2 * margin, 3), 255, dtype=numpy.uint8)
    canvas[top:top + height, margin:margin + width] = die

    for x0, y0, x1, y1, name in macros:
        left, bottom = pixel(x0, y0)
        right, upper = pixel(x1, y1)
        text_x = margin + (left + right) // 2 - (len(name) * TEXT_ADVANCE) // 2
        text_y = top + (upper + bottom) // 2 - TEXT_HEIGHT // 2
        draw_text(canvas, name, text_x, text_y, (255, 255, 255))

    legend_top = top + height + margin
    for index, (label, colour, count) in enumerate(entries):
        x = margin + index % columns_per_row * entry_width
        y = legend_top + index // columns_per_row * entry_height
        if colour == "ring":
            draw_ring(canvas, x + 14, y + TEXT_HEIGHT // 2, TEXT_HEIGHT // 2 + 2)
        elif colour == "loop":
            swatch = canvas[y:y + TEXT_HEIGHT, x:x + 28]
            swatch[[0, 1, -2, -1], :] = numpy.where(dash[:28, None], LOOP_COLOUR, 255)
            swatch[:, [0, 1, -2, -1]] = numpy.where(dash[:TEXT_HEIGHT, None, None], LOOP_COLOUR, 255)
        else:
            canvas[y:y + TEXT_HEIGHT, x:x + 28] = colour
        draw_text(canvas, label, x + 36, y, (0, 0, 0))
        draw_text(canvas, count, x + entry_width - 24 - len(count) * TEXT_ADVANCE, y, (90, 90, 90))
    draw_text(canvas, caption, margin, legend_top + legend_rows * entry_height + margin // 2, (90, 90, 90))
    return canvas


image = density_picture() if arguments.mode == "density" else units_picture()
write_png(with_title(image, arguments.title), arguments.picture)
