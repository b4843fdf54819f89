#!/usr/bin/env python3
# usage: supply_reach_unbridged.py --limits LIMITS ROUTED.def OUT.def
import argparse
import sys
import tomllib

NETS = ("VDD", "VSS")
STRIPE_LAYER = "TopMetal2"
LEADS = ("+ ROUTED", "+ FIXED", "+ COVER")


def parse_element(line):
    tokens = line.split()
    if tokens[-1:] == [";"]:
        tokens = tokens[:-1]
    if tokens[0] == "NEW":
        lead, tokens = "NEW", tokens[1:]
    elif " ".join(tokens[:2]) in LEADS:
        lead, tokens = " ".join(tokens[:2]), tokens[2:]
    else:
        return None
    layer, width = tokens[0], int(tokens[1])
    shape = None
    points = []
    via = None
    index = 2
    while index < len(tokens):
        if tokens[index] == "+":
            if tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
            index += 3 if tokens[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
        elif tokens[index] == "(":
            end = tokens.index(")", index)
            fields = tokens[index + 1:end]
            x = points[-1][0] if fields[0] == "*" else int(fields[0])
            y = points[-1][1] if fields[1] == "*" else int(fields[1])
            points.append((x, y))
            index = end + 1
        elif via is None and points:
            via = tokens[index]
            index += 1
            if index < len(tokens):
                raise ValueError("via %s is followed by %s" % (via, " ".join(tokens[index:])))
        else:
            raise ValueError("token %s is not read" % tokens[index])
    if not points:
        raise ValueError("no points")
    return {"lead": lead, "layer": layer, "shape": shape, "width": width, "points": points, "via": via}


def extent(element):
    # special wires end flush with their points
    half = element["width"] // 2
    if element["via"] is not None or len(element["points"]) == 1:
        x, y = element["points"][-1]
        return (x, y, x, y)
    boxes = []
    for (x1, y1), (x2, y2) in zip(element["points"], element["points"][1:]):
        if y1 == y2:
            boxes.append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        elif x1 == x2:
            boxes.append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
        else:
            raise ValueError("diagonal segment")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_taps(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    return {net: [(round(entry[1] * 1000), round(entry[2] * 1000)) for entry in sources[net]] for net in NETS}


def main():
    parser = argparse.ArgumentParser(description="takes out the supply's lower metal under the outermost stripes")
    parser.add_argument("--limits", required=True)
    parser.add_argument("routed")
    parser.add_argument("out")
    arguments = parser.parse_args()

    lines = open(arguments.routed).read().splitlines(keepends=True)
    units = [line.split()[3] for line in lines[:50] if line.startswith("UNITS DISTANCE MICRONS")]
    if units != ["1000"]:
        sys.exit("%s: only 1000 units a micron are read" % arguments.routed)
    taps = read_taps(arguments.limits)

    # supply elements by line
    elements = {}
    net = None
    special = False
    for number, line in enumerate(lines):
        if line.startswith("SPECIALNETS"):
            special = True
        elif line.startswith("END SPECIALNETS"):
            special = False
        elif special and line.lstrip().startswith("- "):
            net = line.split()[1]
        if not special or net not in NETS:
            continue
        try:
            element = parse_element(line)
        except (ValueError, IndexError) as error:
            sys.exit("%s:%d: %s" % (arguments.routed, number + 1, error))
        if element:
            element["net"] = net
            element["box"] = extent(element)
            elements[number] = element

    # outermost stripes of the other net
    def stripe(net, tap):
        for element in elements.values():
            box = element["box"]
            if (element["net"] == net and element["layer"] == STRIPE_LAYER and element["via"] is None
                    and box[0] <= tap[0] <= box[2] and box[1] <= tap[1] <= box[3]):
                return box
        sys.exit("no %s stripe holds the tap at %s" % (net, tap))

    spans = [stripe("VDD", min(taps["VDD"])), stripe("VSS", max(taps["VSS"]))]

    removed = set()
    for number, element in elements.items():
        box = element["box"]
        if element["layer"] == STRIPE_LAYER or element["shape"] == "FOLLOWPIN":
            continue
        if any(box[0] < span[2] and box[2] > span[0] for span in spans):
            removed.add(number)
    if not removed:
        sys.exit("no supply metal below %s lies under the outermost stripes" % STRIPE_LAYER)

    # A removed lead hands its keyword to the next element that stays.
    with open(arguments.out, "w") as out:
        lead = None
        for number, line in enumerate(lines):
            element = elements.get(number)
            if element and element["lead"] != "NEW":
                lead = element["lead"]
            if number in removed:
                if line.split()[-1] == ";":
                    out.write("      ;\n")
                continue
            if element and element["lead"] == "NEW" and lead is not None:
                line = line.replace("NEW", lead, 1)
            if element:
                lead = None
            out.write(line)

    print("west %.3f" % (spans[0][0] / 1000))
    print("east %.3f" % (spans[1][2] / 1000))
    print("removed %d" % len(removed))


if __name__ == "__main__":
    main()
