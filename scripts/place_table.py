#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys

TOLERANCE = 0.005
COLUMNS = ["level", "kind", "name", "layer_or_master", "orient", "x0", "y0", "x1", "y1"]

# a shape's offset (x, y) goes to (a x + b y, c x + d y) in each orientation
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}
TURNED = ("E", "W", "FE", "FW")


class LayoutError(Exception):
    pass


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise LayoutError("%s: '%s' is not a number" % (where, word))


def def_section(text, name, path):
    start = re.search(r"^%s (\d+) ;" % name, text, re.M)
    end = re.search(r"^END %s\s*$" % name, text, re.M)
    if not start or not end or end.start() < start.end():
        raise LayoutError("%s has no %s section" % (path, name))
    statements = [part.split() for part in text[start.end():end.start()].split(";") if part.strip()]
    if len(statements) != int(start.group(1)):
        raise LayoutError("%s: %s announces %s items and holds %d" % (path, name, start.group(1), len(statements)))
    return statements


def expect(words, at, token, where):
    if at >= len(words) or words[at] != token:
        raise LayoutError("%s: '%s' where '%s' was expected" % (where, words[at] if at < len(words) else "end", token))


def read_pin(words, units, path):
    where = "%s pin %s" % (path, words[1] if len(words) > 1 else "?")
    if len(words) < 2 or words[0] != "-":
        raise LayoutError("%s: cannot read '%s'" % (path, " ".join(words[:6])))
    pin = {"direction": None, "use": None, "shapes": []}
    ports = []
    at = 2
    while at < len(words):
        expect(words, at, "+", where)
        key = words[at + 1] if at + 1 < len(words) else ""
        if key in ("NET", "DIRECTION", "USE") and at + 2 < len(words):
            pin[key.lower()] = words[at + 2]
            at += 3
        elif key == "SPECIAL":
            at += 2
        elif key == "PORT":
            ports.append({"rects": [], "place": None})
            at += 2
        elif key == "LAYER":
            if not ports:
                ports.append({"rects": [], "place": None})
            for offset, token in ((3, "("), (6, ")"), (7, "("), (10, ")")):
                expect(words, at + offset, token, where)
            corners = [number(words[at + offset], where) / units for offset in (4, 5, 8, 9)]
            ports[-1]["rects"].append((words[at + 2], corners))
            at += 11
        elif key in ("FIXED", "PLACED", "COVER"):
            if not ports:
                raise LayoutError("%s: a place before any shape" % where)
            expect(words, at + 2, "(", where)
            expect(words, at + 5, ")", where)
            orient = words[at + 6] if at + 6 < len(words) else ""
            if orient not in ORIENTATIONS:
                raise LayoutError("%s: orientation '%s'" % (where, orient))
            ports[-1]["place"] = (number(words[at + 3], where) / units, number(words[at + 4], where) / units, orient)
            at += 7
        else:
            raise LayoutError("%s: '+ %s' is not read" % (where, key))
    if not ports:
        raise LayoutError("%s has no shape" % where)
    for port in ports:
        if port["place"] is None or not port["rects"]:
            raise LayoutError("%s has a port without %s" % (where, "a place" if port["rects"] else "a shape"))
        x, y, orient = port["place"]
        a, b, c, d = ORIENTATIONS[orient]
        for layer, (x0, y0, x1, y1) in port["rects"]:
            xs = [a * px + b * py for px, py in ((x0, y0), (x1, y1))]
            ys = [c * px + d * py for px, py in ((x0, y0), (x1, y1))]
            pin["shapes"].append((layer, (x + min(xs), y + min(ys), x + max(xs), y + max(ys))))
    return pin


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError("cannot read %s: %s" % (path, error.strerror))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise LayoutError("%s gives no %s" % (path, "units" if not units else "rectangular die area"))
    units = float(units.group(1))

    components = {}
    for words in def_section(text, "COMPONENTS", path):
        if len(words) < 3 or words[0] != "-":
            raise LayoutError("%s: cannot read component '%s'" % (path, " ".join(words[:6])))
        item = {"master": words[2], "place": None}
        for status in ("FIXED", "PLACED", "COVER"):
            if status in words:
                place = words[words.index(status) + 1:words.index(status) + 6]
                if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                    raise LayoutError("%s: cannot read the place of %s" % (path, words[1]))
                where = "%s component %s" % (path, words[1])
                item["place"] = (number(place[1], where) / units, number(place[2], where) / units, place[4])
        components[words[1].replace("\\", "")] = item

    pins = {}
    for words in def_section(text, "PINS", path):
        pin = read_pin(words, units, path)
        name = words[1].replace("\\", "")
        if name in pins:
            raise LayoutError("%s: pin %s is given twice" % (path, name))
        pins[name] = pin
    return {"die": tuple(float(value) / units for value in die.groups()), "components": components, "pins": pins}


def read_lef(path, macro):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LayoutError("cannot read %s: %s" % (path, error.strerror))
    found = {"size": None, "class": None, "pins": {}}
    inside = False
    pin = None
    in_port = obstruction = False
    layer = None
    for line_number, line in enumerate(lines, 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        where = "%s line %d" % (path, line_number)
        if not words:
            continue
        if not inside:
            inside = words[:2] == ["MACRO", macro]
            continue
        if obstruction:
            obstruction = words != ["END"]
        elif in_port:
            if words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                found["pins"][pin]["shapes"].append((layer, tuple(number(word, where) for word in words[1:5])))
            elif words[0] == "CLASS":
                pass
            elif words == ["END"]:
                in_port = False
            else:
                raise LayoutError("%s: '%s' in a pin port is not read" % (where, line.strip()))
        elif pin is not None:
            if words[0] in ("DIRECTION", "USE"):
                found["pins"][pin][words[0].lower()] = words[1]
            elif words[0] == "PORT":
                in_port = True
                layer = None
            elif words == ["END", pin]:
                pin = None
            elif words[0] not in ("SHAPE", "MUSTJOIN") and not words[0].startswith("ANTENNA"):
                raise LayoutError("%s: '%s' in pin %s is not read" % (where, line.strip(), pin))
        elif words[0] == "PIN":
            pin = words[1]
            if pin in found["pins"]:
                raise LayoutError("%s: pin %s is given twice" % (where, pin))
            found["pins"][pin] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "OBS":
            obstruction = True
        elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
            found["size"] = (number(words[1], where), number(words[3], where))
        elif words[0] == "CLASS":
            found["class"] = words[1]
        elif words[0] == "ORIGIN":
            if [number(word, where) for word in words[1:3]] != [0.0, 0.0]:
                raise LayoutError("%s: origin %s is not read" % (where, " ".join(words[1:3])))
        elif words == ["END", macro]:
            break
        elif words[0] not in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
            raise LayoutError("%s: '%s' is not read" % (where, line.strip()))
    else:
        raise LayoutError("%s holds no complete macro %s" % (path, macro))
    if found["size"] is None:
        raise LayoutError("%s gives no size of %s" % (path, macro))
    for name, item in found["pins"].items():
        if not item["shapes"]:
            raise LayoutError("%s: pin %s has no shape" % (path, name))
    return found


def block_masters(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise LayoutError("cannot read %s: %s" % (path, error.strerror))
        for macro in re.findall(r"^MACRO\s+(\S+)\s*$", text, re.M):
            item = read_lef_head(text, macro, path)
            if item["class"] == "BLOCK":
                masters[macro] = item["size"]
    if not masters:
        raise LayoutError("no block macro in %s" % " ".join(paths))
    return masters


def read_lef_head(text, macro, path):
    body = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(macro), re.escape(macro)), text, re.M | re.S)
    head = re.split(r"^\s*(?:PIN|OBS)\b", body.group(1) if body else "", maxsplit=1, flags=re.M)[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", head, re.M)
    kind = re.search(r"^\s*CLASS\s+(\w+)", head, re.M)
    if not size:
        raise LayoutError("%s gives no size of %s" % (path, macro))
    return {"class": kind.group(1) if kind else None,
            "size": (number(size.group(1), path), number(size.group(2), path))}


# rows: (level, kind, name, layer or master, orient, (x0, y0, x1, y1))
def outline_row(level, die):
    return (level, "outline", level, "-", "-", tuple(die))


def instance_rows(level, design, masters):
    rows = []
    for name, item in sorted(design["components"].items()):
        if item["master"] not in masters:
            continue
        if item["place"] is None:
            raise LayoutError("%s instance %s is not placed" % (level, name))
        x, y, orient = item["place"]
        width, height = masters[item["master"]]
        if orient in TURNED:
            width, height = height, width
        rows.append((level, "instance", name, item["master"], orient, (x, y, x + width, y + height)))
    return rows


def pin_rows(level, pins):
    rows = []
    for name, pin in sorted(pins.items()):
        for layer, rect in sorted(pin["shapes"]):
            rows.append((level, "pin", name, layer, "-", tuple(rect)))
    return rows


def format_row(row):
    return "\t".join(list(row[:5]) + ["%.3f" % value for value in row[5]])


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LayoutError("cannot read %s: %s" % (path, error.strerror))
    if len(lines) < 3 or not lines[0].startswith("# made by ") or lines[1].split("\t") != COLUMNS:
        raise LayoutError("%s does not begin with its origin and the columns %s" % (path, " ".join(COLUMNS)))
    rows = []
    for line_number, line in enumerate(lines[2:], 3):
        words = line.split("\t")
        if len(words) != len(COLUMNS) or words[1] not in ("outline", "instance", "pin"):
            raise LayoutError("%s line %d cannot be read" % (path, line_number))
        rows.append(tuple(words[:5]) + (tuple(number(word, "%s line %d" % (path, line_number)) for word in words[5:]),))
    return rows


def same(a, b):
    return all(abs(p - q) <= TOLERANCE for p, q in zip(a, b))


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_digests(paths, digests):
    known = {}
    for line in open(digests):
        words = line.rstrip("\n").split("\t")
        if len(words) >= 2 and not line.startswith("#"):
            known[words[0]] = words[1]
    for path in paths:
        if not os.path.exists(path):
            raise LayoutError("%s does not exist" % path)
        if known.get(path) != file_digest(path):
            raise LayoutError("%s is not the file that %s lists" % (path, digests))


def main():
    parser = argparse.ArgumentParser(description="Outlines, block places and partition pins of a released layout.")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of the memories")
    parser.add_argument("--digests", required=True, help="released checksums that the DEFs must match")
    parser.add_argument("--release", required=True, help="release name for the first line")
    parser.add_argument("--top", default="calcorr")
    parser.add_argument("--partition", default="rxquad")
    parser.add_argument("--output", "-o", required=True)
    args = parser.parse_args()

    try:
        check_digests([args.top_def, args.partition_def], args.digests)
        masters = block_masters(args.macro_lef + [args.partition_lef])
        top = read_def(args.top_def)
        partition = read_def(args.partition_def)
        view = read_lef(args.partition_lef, args.partition)
    except LayoutError as error:
        sys.exit("FAIL: %s" % error)

    # one set of partition rows serves its LEF view and its DEF, so they must agree
    die = partition["die"]
    if not same(die, (0.0, 0.0) + view["size"]):
        sys.exit("FAIL: %s outline %s differs from %s size %s" % (
            args.partition_def, die, args.partition_lef, view["size"]))
    def_pins = pin_rows(args.partition, partition["pins"])
    lef_pins = pin_rows(args.partition, view["pins"])
    matched = all(a[:4] == b[:4] and same(a[5], b[5]) for a, b in zip(def_pins, lef_pins))
    if len(def_pins) != len(lef_pins) or not matched:
        sys.exit("FAIL: the pins of %s and %s differ" % (args.partition_def, args.partition_lef))

    rows = [outline_row(args.top, top["die"])] + instance_rows(args.top, top, masters)
    rows += [outline_row(args.partition, die)] + instance_rows(args.partition, partition, masters) + def_pins
    with open(args.output, "w") as handle:
        handle.write("# made by scripts/place_table.py from release %s's routed layout: %s and %s, "
                     "as %s lists them, with %s\n" % (args.release, args.top_def, args.partition_def,
                                                      args.digests, args.partition_lef))
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write(format_row(row) + "\n")
    print("%s: %d rows" % (args.output, len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
