#!/usr/bin/env python3
# TopMetal1 of VDD and VSS around one bridge of the routed top, drawn from its DEF
# usage: bridge_picture.py DEF OUT.png --area X0 Y0 X1 Y1 (um)
import argparse
import re
import sys

import numpy

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from png_marks import write_png  # noqa: E402

LAYER = "TopMetal1"
COLOURS = {"VDD": (230, 40, 40), "VSS": (40, 90, 240)}
BRIDGE = (40, 200, 40)
BACKGROUND = (255, 255, 255)


def special_wires(path):
    """(net, x0, y0, x1, y1) in DEF units for every two-point TopMetal1 wire of VDD and VSS."""
    units = None
    shapes = []
    net = None
    layer = None
    width = 0
    in_special = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1)
            found = re.search(r"(?:ROUTED|NEW) (\S+) (\d+)", line)
            if not found:
                continue
            layer, width = found.group(1), int(found.group(2))
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", line)
            if net not in COLOURS or layer != LAYER or len(points) != 2 or re.search(r"\) \w+\s*$", line.strip()):
                continue
            (xa, ya), (xb, yb) = points
            xb = xa if xb == "*" else xb
            yb = ya if yb == "*" else yb
            xa, ya, xb, yb = int(xa), int(ya), int(xb), int(yb)
            half = width // 2
            if ya == yb:
                shapes.append((net, min(xa, xb), ya - half, max(xa, xb), ya + half))
            else:
                shapes.append((net, xa - half, min(ya, yb), xa + half, max(ya, yb)))
    if units is None or not shapes:
        sys.exit(f"FAIL: {path} holds no {LAYER} wires of VDD or VSS")
    return units, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--area", nargs=4, type=float, required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    units, shapes = special_wires(args.def_file)
    x0, y0, x1, y1 = (value * units for value in args.area)
    scale = args.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = numpy.full((height, args.width, 3), BACKGROUND, dtype=numpy.uint8)

    def box(xa, ya, xb, yb):
        left = max(0, int((xa - x0) * scale))
        right = min(args.width, int((xb - x0) * scale) + 1)
        bottom = max(0, int((ya - y0) * scale))
        top = min(height, int((yb - y0) * scale) + 1)
        return left, right, height - top, height - bottom

    # stripes first, then the bridges, each wider than it is tall, outlined on top
    bridges = []
    for net, xa, ya, xb, yb in shapes:
        if xb < x0 or xa > x1 or yb < y0 or ya > y1:
            continue
        left, right, row_top, row_bottom = box(xa, ya, xb, yb)
        image[row_top:row_bottom, left:right] = COLOURS[net]
        if xb - xa > yb - ya:
            bridges.append((left, right, row_top, row_bottom))
    if not bridges:
        sys.exit("FAIL: no bridge lies in the area")
    for left, right, row_top, row_bottom in bridges:
        for edge in range(3):
            image[max(0, row_top - 3 + edge), max(0, left - 3):right + 3] = BRIDGE
            image[min(height - 1, row_bottom + edge), max(0, left - 3):right + 3] = BRIDGE
            image[max(0, row_top - 3):row_bottom + 3, max(0, left - 3 + edge)] = BRIDGE
            image[max(0, row_top - 3):row_bottom + 3, min(args.width - 1, right + edge)] = BRIDGE
    write_png(args.output, image)
    print(f"{args.output}: {len(bridges)} bridge(s) in the area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
