#!/usr/bin/env python3

import argparse
import csv
import struct
import sys
import zlib

import numpy as np

# 5 x 7 glyphs, a row a byte, the leftmost pixel in bit 4
GLYPHS = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f",
    "3": "1f02040201110e", "4": "02060a121f0202", "5": "1f101e0101110e",
    "6": "0608101e11110e", "7": "1f010204080808", "8": "0e11110e11110e",
    "9": "0e11110f01020c", "A": "0e1111111f1111", "B": "1e11111e11111e",
    "C": "0e11101010110e", "D": "1c12111111121c", "E": "1f10101e10101f",
    "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211",
    "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111",
    "O": "0e11111111110e", "P": "1e11111e101010", "Q": "0e11111115120d",
    "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a",
    "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e",
    "d": "01010d1311110f", "e": "00000e111f100e", "f": "0609081c080808",
    "g": "000f11110f010e", "h": "10101619111111", "i": "04000c0404040e",
    "j": "0200060202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e",
    "p": "00001e111e1010", "q": "00000d130f0101", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d",
    "v": "00001111110a04", "w": "0000111115150a", "x": "0000110a040a11",
    "y": "000011110f010e", "z": "00001f0204081f", " ": "00000000000000",
    ".": "00000000000c0c", ",": "000000000c0408", "%": "18190204081303",
    "(": "02040808080402", ")": "08040202020408", "_": "0000000000001f",
    ":": "000c0c000c0c00", "-": "0000001f000000", "=": "00001f001f0000",
    "/": "00010204081000", "[": "0e08080808080e", "]": "0e02020202020e",
    "+": "0004041f040400",
}

# viridis, sampled at five points
COLOUR_STOPS = np.array([
    [68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37],
], dtype=float)

BACKGROUND = (32, 32, 32)
EMPTY = (72, 72, 72)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
MARK = (230, 30, 40)


def glyph_rows(char):
    code = GLYPHS.get(char)
    if code is None:
        raise ValueError(f"no glyph for {char!r}")
    return [int(code[i:i + 2], 16) for i in range(0, 14, 2)]


def text_width(text, scale):
    return len(text) * 6 * scale - scale


def draw_text(image, x, y, text, colour, scale=1):
    for index, char in enumerate(text):
        left = x + index * 6 * scale
        for row, bits in enumerate(glyph_rows(char)):
            for column in range(5):
                if bits & (0x10 >> column):
                    top = y + row * scale
                    image[top:top + scale, left + column * scale:left + (column + 1) * scale] = colour


def draw_box(image, x0, y0, x1, y1, colour, width=1):
    height, full_width = image.shape[:2]
    x0, x1 = max(0, x0), min(full_width - 1, x1)
    y0, y1 = max(0, y0), min(height - 1, y1)
    image[y0:y0 + width, x0:x1 + 1] = colour
    image[y1 - width + 1:y1 + 1, x0:x1 + 1] = colour
    image[y0:y1 + 1, x0:x0 + width] = colour
    image[y0:y1 + 1, x1 - width + 1:x1 + 1] = colour


def colours(values):
    position = np.clip(values, 0.0, 1.0) * (len(COLOUR_STOPS) - 1)
    lower = np.floor(position).astype(int).clip(0, len(COLOUR_STOPS) - 2)
    share = (position - lower)[..., None]
    return (COLOUR_STOPS[lower] * (1 - share) + COLOUR_STOPS[lower + 1] * share).astype(np.uint8)


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"tEXt", b"Software\x00scripts/ir_picture.py"))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def read_summary(path):
    summary = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            summary.setdefault(fields[0], []).append(fields[1:])
    return summary


def read_sources(path):
    points = []
    with open(path) as source:
        for line in source:
            fields = [field.strip() for field in line.split(",")]
            if len(fields) != 4:
                raise ValueError(f"cannot read the source line {line.strip()!r} of {path}")
            points.append((float(fields[0]), float(fields[1]), float(fields[2])))
    if not points:
        raise ValueError(f"{path} holds no sources")
    return points


def nice_step(span, count):
    raw = span / count
    magnitude = 10 ** np.floor(np.log10(raw))
    for factor in (1, 2, 5, 10):
        if factor * magnitude >= raw:
            return factor * magnitude
    return 10 * magnitude


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--sources", help="sources to mark, if not the ones the summary names")
    parser.add_argument("--net", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("output")
    args = parser.parse_args()

    summary = read_summary(args.summary)
    level = summary["level"][0][0]
    die = [float(value) for value in summary["die"][0]]
    worst_volts = float(summary[f"{args.net}_worst_V"][0][0])
    worst_name, worst_x, worst_y, _ = summary[f"{args.net}_worst_pin"][0]
    worst_x, worst_y = float(worst_x), float(worst_y)
    power = float(summary["power_W"][0][0])
    sources = read_sources(args.sources or summary[f"{args.net}_sources"][0][0])

    # geometry of the picture
    margin = 12
    scale = (args.width - 2 * margin) / (die[2] - die[0])
    map_width = args.width - 2 * margin
    map_height = int(round((die[3] - die[1]) * scale))
    title_height = 30
    legend_height = 70
    height = title_height + map_height + legend_height
    image = np.zeros((height, args.width, 3), dtype=np.uint8)
    image[:] = BACKGROUND

    def to_pixel(x, y):
        column = margin + int((x - die[0]) * scale)
        row = title_height + map_height - 1 - int((y - die[1]) * scale)
        return column, row

    # drop of every cell, the worst one in each pixel
    drop = np.full((map_height, map_width), -1.0)
    macros = []
    column_name = f"{args.net}_drop_V"
    with open(args.cells) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            value = row[column_name]
            if value == "-":
                continue
            x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            if row["kind"] == "macro":
                macros.append((row["name"], x0, y0, x1, y1, float(value)))
                continue
            left = int((x0 - die[0]) * scale)
            right = max(left + 1, int(np.ceil((x1 - die[0]) * scale)))
            bottom = map_height - int((y0 - die[1]) * scale)
            top = min(bottom - 1, map_height - int(np.ceil((y1 - die[1]) * scale)))
            block = drop[max(top, 0):bottom, left:right]
            np.maximum(block, float(value), out=block)
    if (drop >= 0).sum() == 0:
        sys.exit(f"{args.cells} gives no {args.net} drop")

    # Macros have one value, the worst over their supply pins, so they are
    # striped to show that it is not a map.
    stripes = np.zeros((map_height, map_width), dtype=bool)
    for name, x0, y0, x1, y1, value in macros:
        left = int((x0 - die[0]) * scale)
        right = int(np.ceil((x1 - die[0]) * scale))
        bottom = map_height - int((y0 - die[1]) * scale)
        top = map_height - int(np.ceil((y1 - die[1]) * scale))
        drop[top:bottom, left:right] = value
        rows, columns = np.mgrid[top:bottom, left:right]
        stripes[top:bottom, left:right] = ((rows + columns) // 3) % 4 == 0

    full_scale = worst_volts
    painted = colours(drop / full_scale)
    painted[drop < 0] = EMPTY
    painted[stripes] = (painted[stripes] * 0.45).astype(np.uint8)
    image[title_height:title_height + map_height, margin:margin + map_width] = painted

    # outlines of the macros
    for name, x0, y0, x1, y1, value in macros:
        left, bottom = to_pixel(x0, y0)
        right, top = to_pixel(x1, y1)
        draw_box(image, left, top, right, bottom, WHITE)

    # partition copies, solved flat with the top
    for name, _, _, x0, y0, x1, y1 in summary.get("copy", []):
        left, bottom = to_pixel(float(x0), float(y0))
        right, top = to_pixel(float(x1), float(y1))
        draw_box(image, left, top, right, bottom, WHITE)
        draw_text(image, left + 6, top + 6, name, WHITE, 2)

    # sources: taps of the top as squares, landings on the partition as dots
    for x, y, size in sources:
        column, row = to_pixel(x, y)
        if level == "calcorr":
            half = max(4, int(size * scale / 2))
            draw_box(image, column - half - 1, row - half - 1, column + half + 1, row + half + 1, BLACK)
            draw_box(image, column - half, row - half, column + half, row + half, WHITE, 2)
        else:
            image[row - 1:row + 2, column - 1:column + 2] = WHITE

    # worst point
    column, row = to_pixel(worst_x, worst_y)
    ring = 9
    rows, columns = np.mgrid[-ring - 2:ring + 3, -ring - 2:ring + 3]
    distance = np.hypot(rows, columns)
    for width_low, width_high, colour in ((ring - 2.5, ring + 2.5, BLACK), (ring - 1.2, ring + 1.2, MARK)):
        mask = (distance >= width_low) & (distance <= width_high)
        for dy, dx in zip(rows[mask], columns[mask]):
            if 0 <= row + dy < height and 0 <= column + dx < args.width:
                image[row + dy, column + dx] = colour
    label = f"worst {worst_volts * 1e3:.2f} mV"
    label_x = column + ring + 6
    if label_x + text_width(label, 2) > args.width - margin:
        label_x = column - ring - 6 - text_width(label, 2)
    label_y = min(max(row - 7, title_height + 2), title_height + map_height - 16)
    draw_text(image, label_x - 1, label_y - 1, label, BLACK, 2)
    draw_text(image, label_x, label_y, label, WHITE, 2)

    # title
    percent = worst_volts / 1.2 * 100
    what = "static drop"
    if f"{args.net}_copy" in summary:
        what = f"own part in {summary[f'{args.net}_copy'][0][0]}"
    title = (f"{level} {args.net} {what}, virus power {power * 1e3:.1f} mW, "
             f"worst {worst_volts * 1e3:.2f} mV ({percent:.3f}%) at {worst_name}")
    if text_width(title, 2) > args.width - 2 * margin:
        title = f"{level} {args.net} {what}, worst {worst_volts * 1e3:.2f} mV ({percent:.3f}%)"
    draw_text(image, margin, 8, title, WHITE, 2)

    # colour scale and key
    bar_top = title_height + map_height + 14
    bar_width = min(400, map_width // 2)
    ramp = colours(np.linspace(0.0, 1.0, bar_width))
    image[bar_top:bar_top + 12, margin:margin + bar_width] = ramp[None, :, :]
    draw_box(image, margin - 1, bar_top - 1, margin + bar_width, bar_top + 12, WHITE)
    step = nice_step(full_scale * 1e3, 4)
    tick = 0.0
    while tick <= full_scale * 1e3 + 1e-9:
        column = margin + int(tick / (full_scale * 1e3) * (bar_width - 1))
        image[bar_top + 12:bar_top + 17, column] = WHITE
        label = f"{tick:g}"
        draw_text(image, min(column - text_width(label, 1) // 2, margin + bar_width - 4), bar_top + 20, label, WHITE)
        tick += step
    draw_text(image, margin + bar_width + 10, bar_top + 2, "drop (mV)", WHITE, 1)
    key = "squares: taps" if level == "calcorr" else "dots: TopMetal2 landings"
    draw_text(image, margin, bar_top + 36, f"{key}, striped: macros at the worst of their supply pins", WHITE, 1)

    # length scale
    length = nice_step((die[2] - die[0]) / 5, 1)
    pixels = int(length * scale)
    right = args.width - margin
    image[bar_top + 8:bar_top + 10, right - pixels:right] = WHITE
    image[bar_top + 4:bar_top + 14, right - pixels] = WHITE
    image[bar_top + 4:bar_top + 14, right - 1] = WHITE
    label = f"{length:g} um"
    draw_text(image, right - pixels // 2 - text_width(label, 1) // 2, bar_top + 20, label, WHITE)

    write_png(args.output, image)


if __name__ == "__main__":
    main()
