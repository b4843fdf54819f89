#!/usr/bin/env python3
# marks on a layout picture that covers exactly the die
# usage: png_marks.py IN.png OUT.png MARKS
# MARKS holds a line 'die WIDTH HEIGHT' and lines x,y,rrggbb (a diamond) or
# x0,y0,x1,y1,rrggbb (an outlined box), in um
import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"FAIL: {path} is not a PNG")
    position, chunks = 8, []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    header = dict(chunks)[b"IHDR"]
    width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", header)
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"FAIL: {path} is not 8-bit RGB or RGBA without interlace")
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * channels
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = numpy.frombuffer(raw[start + 1:start + 1 + stride], dtype=numpy.uint8).astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 0xFF
        else:
            # sub, average and Paeth depend on the pixel to the left
            current = numpy.zeros(stride, dtype=numpy.int32)
            for index in range(stride):
                left = current[index - channels] if index >= channels else 0
                up = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                if kind == 1:
                    value = left
                elif kind == 3:
                    value = (left + up) // 2
                elif kind == 4:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    value = (left, up, corner)[distances.index(min(distances))]
                else:
                    sys.exit(f"FAIL: {path} row {row} has filter {kind}")
                current[index] = (line[index] + value) & 0xFF
        image[row] = current
        previous = current
    return image.reshape(height, width, channels)[:, :, :3].astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def diamond(image, column, row, size, colour):
    height, width, _ = image.shape
    for offset_row in range(-size - 1, size + 2):
        for offset_column in range(-size - 1, size + 2):
            y, x = row + offset_row, column + offset_column
            if not (0 <= y < height and 0 <= x < width):
                continue
            reach = abs(offset_row) + abs(offset_column)
            if reach <= size:
                image[y, x] = colour
            elif reach <= size + 1:
                image[y, x] = (255, 255, 255)


def box(image, corners, colour):
    height, width, _ = image.shape
    (column0, row0), (column1, row1) = corners
    column0, column1 = sorted((max(0, column0), min(width - 1, column1)))
    row0, row1 = sorted((max(0, row0), min(height - 1, row1)))
    for thickness in range(2):
        image[row0:row1 + 1, min(column0 + thickness, width - 1)] = colour
        image[row0:row1 + 1, max(column1 - thickness, 0)] = colour
        image[min(row0 + thickness, height - 1), column0:column1 + 1] = colour
        image[max(row1 - thickness, 0), column0:column1 + 1] = colour


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: png_marks.py IN.png OUT.png MARKS")
    image = read_png(sys.argv[1])
    lines = open(sys.argv[3]).read().split()
    if len(lines) < 3 or lines[0] != "die":
        sys.exit(f"FAIL: {sys.argv[3]} does not begin with the die size")
    die_width, die_height = float(lines[1]), float(lines[2])
    height, width, _ = image.shape
    size = max(3, width // 250)
    for mark in lines[3:]:
        try:
            *numbers, colour = mark.split(",")
            rgb = tuple(int(colour[i:i + 2], 16) for i in (0, 2, 4))
            if len(numbers) not in (2, 4):
                raise ValueError(mark)
            points = [(round(float(x) / die_width * (width - 1)), round((1 - float(y) / die_height) * (height - 1)))
                      for x, y in zip(numbers[0::2], numbers[1::2])]
        except ValueError:
            sys.exit(f"FAIL: cannot read the mark '{mark}'")
        if len(points) == 1:
            diamond(image, *points[0], size, rgb)
        else:
            box(image, points, rgb)
    write_png(sys.argv[2], image)


if __name__ == "__main__":
    main()
