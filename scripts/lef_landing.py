#!/usr/bin/env python3
import argparse
import re
import sys

LAYER = "TopMetal2"
NETS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"lef_landing: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = open(args.lef).read().splitlines()
    size = None
    pins = []
    obstruction = None
    section = None
    pin = None
    layer = None
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and section is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs":
            if obstruction is not None and obstruction[1] is None:
                obstruction[1] = index
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                if obstruction is not None and obstruction[1] is None:
                    obstruction[1] = index
                if layer == LAYER:
                    obstruction = [index + 1, None]
        elif words[0] in ("POLYGON", "VIA") and layer == LAYER and section in ("pin", "obs"):
            fail(f"line {index + 1}: {words[0]} on {LAYER} is not read")
        elif words[0] == "RECT" and layer == LAYER and section == "pin" and pin in NETS:
            numbers = [float(word) for word in words[1:] if re.match(r"^-?[0-9.]+$", word)]
            if len(numbers) != 4:
                fail(f"line {index + 1}: cannot read '{line.strip()}'")
            pins.append(numbers)

    if size is None:
        fail(f"{args.lef} has no SIZE")
    if obstruction is None or obstruction[1] is None:
        fail(f"{args.lef} has no obstruction on {LAYER}")
    width, height = size
    if not pins:
        fail(f"{args.lef} has no supply pin on {LAYER}")
    for x0, y0, x1, y1 in pins:
        if y0 > 0.0 or y1 < height:
            fail(f"supply pin ({x0} {y0}) ({x1} {y1}) does not run over the full height {height}")

    # The obstruction keeps to the columns between the full-height pins.
    columns = []
    edge = 0.0
    for x0, y0, x1, y1 in sorted(pins):
        if x0 < edge:
            fail(f"supply pins overlap at x {x0}")
        if x0 > edge:
            columns.append((edge, x0))
        edge = x1
    if edge < width:
        columns.append((edge, width))

    rects = [f"     RECT  {x0:g} 0 {x1:g} {height:g} ;" for x0, x1 in columns]
    start, end = obstruction
    for line in lines[start:end]:
        if line.split() and line.split()[0] != "RECT":
            fail(f"cannot read '{line.strip()}' in the obstruction on {LAYER}")
    lines[start:end] = rects
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"lef_landing: {len(pins)} supply pins on {LAYER}, obstruction in {len(columns)} columns")


if __name__ == "__main__":
    main()
