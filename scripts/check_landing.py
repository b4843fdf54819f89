#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib

LAYER = "TopMetal2"
NETS = ["VDD", "VSS"]
CROSSINGS = 6
STRAP_WIDTH_UM = 20.0
STRAP_OFFSET_UM = {"VDD": -20.0, "VSS": 20.0}
TAP_TOLERANCE_UM = 0.01
# LEF numbers are held as integers of 0.1 nm, so that every coordinate is exact
LEF_SCALE = 10000
THREADS = 4

failures = []


def report(ok, message):
    print(("PASS: " if ok else "FAIL: ") + message)
    if not ok:
        failures.append(message)


def fail(message):
    report(False, message)


def um(value, scale):
    text = "%.3f" % (value / scale)
    return text[:-1] if text.endswith("0") else text


def point(x, y, scale):
    return "(%s %s)" % (um(x, scale), um(y, scale))


# chip straps

def chip_straps(die, scale):
    xl, yl, xh, yh = die
    straps = []
    for net in NETS:
        for k in range(CROSSINGS):
            centre = xl + (2 * k + 1) * (xh - xl) / (2 * CROSSINGS) + STRAP_OFFSET_UM[net] * scale
            half = STRAP_WIDTH_UM * scale / 2
            straps.append((net, round(centre - half), yl, round(centre + half), yh))
    return sorted(straps, key=lambda strap: strap[1])


def read_taps(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail("cannot read the limits %s (%s)" % (path, error))
        return None
    sources = limits.get("power", {}).get("sources", {})
    taps = {}
    for net in NETS:
        entries = sources.get(net)
        if not entries:
            fail("%s has no taps in [power] sources.%s" % (path, net))
            return None
        taps[net] = []
        for entry in entries:
            if len(entry) != 3 or not isinstance(entry[0], str):
                fail("%s: tap %s of %s is not [layer, x, y]" % (path, entry, net))
                return None
            taps[net].append((entry[0], float(entry[1]), float(entry[2])))
    return taps


def check_taps(view, taps, die, scale):
    straps = chip_straps(die, scale)
    centreline = (die[1] + die[3]) / 2 / scale
    for net in NETS:
        centres = [(strap[1] + strap[3]) / 2 / scale for strap in straps if strap[0] == net]
        counts = [0] * len(centres)
        problems = []
        for layer, x, y in taps[net]:
            hits = [index for index, centre in enumerate(centres)
                    if abs(x - centre) < TAP_TOLERANCE_UM + 1e-9 and abs(y - centreline) < TAP_TOLERANCE_UM + 1e-9]
            if layer != LAYER:
                problems.append("tap (%.2f %.2f) is on %s" % (x, y, layer))
            elif not hits:
                problems.append("tap (%.2f %.2f) is off the strap centres" % (x, y))
            for index in hits:
                counts[index] += 1
        bare = ["%.2f" % centres[index] for index, count in enumerate(counts) if count == 0]
        if bare:
            problems.append("no tap at x " + ", ".join(bare))
        problems += ["%d taps at x %.2f" % (count, centres[index]) for index, count in enumerate(counts) if count > 1]
        if problems:
            fail("%s taps %s: %s" % (view, net, ", ".join(problems)))
        else:
            report(True, "%s taps %s: %d, each at its strap centre on the centreline y %.2f"
                   % (view, net, len(taps[net]), centreline))


# geometry

def gap_squared(first, second):
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return dx * dx + dy * dy


def relation(strap, shape, scale):
    dx = max(0, shape[0] - strap[2], strap[0] - shape[2])
    dy = max(0, shape[1] - strap[3], strap[1] - shape[3])
    if dx == 0 and dy == 0:
        inside = min(strap[2], shape[2]) > max(strap[0], shape[0]) and min(strap[3], shape[3]) > max(strap[1], shape[1])
        return "overlaps" if inside else "touches"
    return "lies %s um from" % um((dx * dx + dy * dy) ** 0.5, scale)


def uncovered(area, pieces):
    xl, yl, xh, yh = area
    clipped = []
    for piece in pieces:
        box = (max(piece[0], xl), max(piece[1], yl), min(piece[2], xh), min(piece[3], yh))
        if box[2] > box[0] and box[3] > box[1]:
            clipped.append(box)
    edges = sorted({xl, xh} | {box[0] for box in clipped} | {box[2] for box in clipped})
    stretch = None
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        low = yl
        gap = None
        for bottom, top in spans:
            if bottom > low:
                gap = (low, bottom)
                break
            low = max(low, top)
        if gap is None and low < yh:
            gap = (low, yh)
        if stretch is None:
            if gap is not None:
                stretch = [left, gap[0], right, gap[1]]
        elif gap == (stretch[1], stretch[3]) and left == stretch[2]:
            stretch[2] = right
        else:
            break
    return stretch


def check_strap(view, strap, shapes, spacing, scale):
    net, xl, yl, xh, yh = strap
    area = (xl, yl, xh, yh)
    name = "%s %s x %s to %s" % (view, net, um(xl, scale), um(xh, scale))
    reasons = []

    reach = spacing * spacing
    others = [shape for shape in shapes if shape[0] != net and gap_squared(area, shape[1:5]) < reach]
    if others:
        others.sort(key=lambda shape: (gap_squared(area, shape[1:5]), shape[2], shape[1]))
        first = others[0]
        text = "%s %s %s %s the strap" % (
            (first[0] + " " + first[5]) if first[0] else first[5], point(first[1], first[2], scale),
            point(first[3], first[4], scale), relation(area, first[1:5], scale))
        if len(others) == 2:
            text += " (1 further shape of another net)"
        elif len(others) > 2:
            text += " (%d further shapes of other nets)" % (len(others) - 1)
        reasons.append(text)

    stretch = uncovered(area, [shape[1:5] for shape in shapes if shape[0] == net])
    if stretch:
        reasons.append("no %s under x %s to %s, y %s to %s" % (
            net, um(stretch[0], scale), um(stretch[2], scale), um(stretch[1], scale), um(stretch[3], scale)))

    if reasons:
        fail(name + ": " + ", and ".join(reasons))
    else:
        report(True, name)


# routed layout

def dump_shapes(arguments):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    for path in arguments.lef:
        tech.readLef(path)
    layer = tech.getTech().findLayer(LAYER)
    if layer is None or layer.getSpacing() <= 0:
        raise SystemExit("the technology gives no layer %s with a minimum spacing" % LAYER)

    out = open(arguments.dump, "w")
    out.write("spacing\t%r\n" % (layer.getSpacing() / tech.getTech().getDbUnitsPerMicron()))
    out.flush()

    design = Design(tech)
    design.readDef(arguments.routed)
    block = design.getBlock()
    if block is None:
        raise SystemExit("%s gave no design" % arguments.routed)
    die = block.getDieArea()
    out.write("design\t%s\n" % block.getName())
    out.write("units\t%d\n" % block.getDbUnitsPerMicron())
    out.write("die\t%d\t%d\t%d\t%d\n" % (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    for net in NETS:
        if block.findNet(net):
            out.write("net\t%s\n" % net)

    def write(net, xl, yl, xh, yh, kind):
        out.write("shape\t%s\t%d\t%d\t%d\t%d\t%s\n" % (net.getName() if net else "", xl, yl, xh, yh, kind))

    def write_via(net, via, x, y):
        for box in via.getBoxes():
            if box.getTechLayer() == layer:
                write(net, x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax(), "via " + via.getName())

    # special and regular wiring
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    x, y = sbox.getViaXY()
                    write_via(net, sbox.getBlockVia() or sbox.getTechVia(), x, y)
                elif sbox.getTechLayer() == layer:
                    if sbox.getDirection() == odb.dbSBox.OCTILINEAR:
                        raise SystemExit("net %s has an octilinear %s shape" % (net.getName(), LAYER))
                    write(net, sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax(), "special wire")

        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    via = shape.getVia() or shape.getTechVia()
                    x, y = shape.getViaXY()
                    write_via(net, via, x, y)
                elif shape.getTechLayer() == layer:
                    write(net, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "wire")

    # block pins and fill
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    kind = "pin" if bterm.getNet() and bterm.getNet().getName() == bterm.getName() else "pin " + bterm.getName()
                    write(bterm.getNet(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), kind)
    for fill in block.getFills():
        if fill.getTechLayer() == layer:
            rect = fill.getRect()
            write(None, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), "fill")

    # masters' pins and obstructions
    def master_boxes(boxes):
        found = []
        for box in boxes:
            if box.isVia():
                x, y = box.getViaXY()
                for part in box.getTechVia().getBoxes():
                    if part.getTechLayer() == layer:
                        found.append((x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()))
            elif box.getTechLayer() == layer:
                found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        return found

    geometry = {}
    for library in tech.getDB().getLibs():
        for master in library.getMasters():
            shapes = []
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    shapes += [(mterm.getName(), box) for box in master_boxes(mpin.getGeometry())]
            shapes += [(None, box) for box in master_boxes(master.getObstructions())]
            if shapes:
                geometry[master.getName()] = shapes

    # The corners are transformed one by one, because dbTransform.apply does
    # not accept a Rect from Python.
    for inst in block.getInsts():
        shapes = geometry.get(inst.getMaster().getName())
        if not shapes:
            continue
        transform = inst.getTransform()
        for pin, box in shapes:
            corners = [odb.Point(box[0], box[1]), odb.Point(box[2], box[3])]
            for corner in corners:
                transform.apply(corner)
            xs = [corner.x() for corner in corners]
            ys = [corner.y() for corner in corners]
            if pin is None:
                write(None, min(xs), min(ys), max(xs), max(ys), inst.getName() + " obstruction")
            else:
                write(inst.findITerm(pin).getNet(), min(xs), min(ys), max(xs), max(ys),
                      "%s pin %s" % (inst.getName(), pin))

    out.write("end\n")
    out.close()


def read_routed(arguments, folder):
    for path in [arguments.routed] + arguments.lef:
        if not os.path.isfile(path):
            fail("cannot read %s" % path)
    if not all(os.path.isfile(path) for path in arguments.lef):
        return None

    # This script runs again inside OpenROAD's Python to list the shapes, so
    # that the database decodes every via, generated arrays included.
    dump = os.path.join(folder, "shapes.txt")
    log = os.path.join(folder, "openroad.log")
    command = [arguments.openroad, "-python", "-exit", "-no_splash", "-threads", str(THREADS),
               os.path.abspath(__file__), "--dump", dump, "--def", os.path.abspath(arguments.routed)]
    command += [item for path in arguments.lef for item in ("--lef", os.path.abspath(path))]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    except OSError as error:
        fail("cannot run %s (%s)" % (arguments.openroad, error.strerror))
        return None

    routed = {"shapes": [], "nets": set()}
    lines = open(dump).read().splitlines() if os.path.isfile(dump) else []
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "shape":
            routed["shapes"].append((fields[1], int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5]), fields[6]))
        elif fields[0] == "die":
            routed["die"] = tuple(int(field) for field in fields[1:5])
        elif fields[0] == "units":
            routed["units"] = int(fields[1])
        elif fields[0] == "spacing":
            routed["spacing_um"] = float(fields[1])
        elif fields[0] == "design":
            routed["design"] = fields[1]
        elif fields[0] == "net":
            routed["nets"].add(fields[1])
    if result.returncode != 0 or lines[-1:] != ["end"]:
        text = [line.strip() for line in open(log).read().splitlines() if line.strip()]
        errors = [line for line in text if line.startswith("[ERROR")] or text[-1:] or ["no output"]
        fail("cannot read the routed layout %s (OpenROAD exit %d: %s)" % (arguments.routed, result.returncode, errors[0]))
        routed["complete"] = False
    else:
        routed["complete"] = True
    return routed


def check_routed(arguments, routed, taps):
    problems = ["%s has no net %s" % (arguments.routed, net) for net in NETS if net not in routed["nets"]]
    if routed["design"] != arguments.level:
        problems.append("%s holds design %s, not %s" % (arguments.routed, routed["design"], arguments.level))
    if problems:
        for problem in problems:
            fail(problem)
        return
    scale = routed["units"]
    if taps:
        check_taps("routed", taps, routed["die"], scale)
    spacing = round(routed["spacing_um"] * scale)
    for strap in chip_straps(routed["die"], scale):
        check_strap("routed", strap, routed["shapes"], spacing, scale)


# abstract

def lef_number(token):
    return round(float(token) * LEF_SCALE)


def statement(tokens, index):
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    return tokens[index:end], end + 1


def skip_to_end(tokens, index, name=None):
    while index < len(tokens):
        if tokens[index] == "END" and (name is None or tokens[index + 1:index + 2] == [name]):
            return index + (1 if name is None else 2)
        index += 1
    raise ValueError("no END%s" % ("" if name is None else " " + name))


def read_geometry(tokens, index, owner, rects, problems):
    layer = None
    while True:
        if index >= len(tokens):
            raise ValueError("%s has no END" % owner)
        keyword = tokens[index]
        if keyword == "END":
            return index + 1
        words, index = statement(tokens, index)
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in ("WIDTH", "CLASS"):
            pass
        elif keyword == "RECT":
            numbers = words[1:]
            if numbers[:1] == ["MASK"]:
                numbers = numbers[2:]
            if layer != LAYER:
                continue
            if len(numbers) != 4:
                problems.append("%s: RECT %s on %s is not read" % (owner, " ".join(numbers), LAYER))
                continue
            x1, y1, x2, y2 = (lef_number(number) for number in numbers)
            rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword in ("POLYGON", "PATH"):
            if layer == LAYER:
                problems.append("%s: %s on %s is not read" % (owner, keyword, LAYER))
        elif keyword == "VIA":
            problems.append("%s: VIA %s is not read" % (owner, " ".join(words[1:])))
        else:
            problems.append("%s: statement %s is not read" % (owner, keyword))


def read_abstract(path, level):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail("cannot read the LEF view %s (%s)" % (path, error.strerror))
        return None
    tokens = re.sub(r"#[^\n]*", " ", text).split()
    macro = {"pins": {}, "obstructions": [], "size": None, "origin": (0, 0)}
    problems = []
    found = False
    index = 0
    try:
        while index < len(tokens):
            keyword = tokens[index]
            if keyword == "MACRO" and tokens[index + 1] != level:
                index = skip_to_end(tokens, index + 2, tokens[index + 1])
            elif keyword == "MACRO":
                found = True
                index += 2
                while tokens[index:index + 2] != ["END", level]:
                    keyword = tokens[index]
                    if keyword == "PIN":
                        name = tokens[index + 1]
                        rects = macro["pins"].setdefault(name, [])
                        index += 2
                        while tokens[index:index + 2] != ["END", name]:
                            if tokens[index] == "PORT":
                                index = read_geometry(tokens, index + 1, "pin " + name, rects, problems)
                            else:
                                index = statement(tokens, index)[1]
                        index += 2
                    elif keyword == "OBS":
                        index = read_geometry(tokens, index + 1, "OBS", macro["obstructions"], problems)
                    elif keyword == "DENSITY":
                        index = skip_to_end(tokens, index + 1)
                    else:
                        words, index = statement(tokens, index)
                        if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                            macro["size"] = (lef_number(words[1]), lef_number(words[3]))
                        elif keyword == "ORIGIN" and len(words) == 3:
                            macro["origin"] = (lef_number(words[1]), lef_number(words[2]))
                        elif keyword in ("SIZE", "ORIGIN"):
                            problems.append("%s %s is not read" % (keyword, " ".join(words[1:])))
                index += 2
            elif keyword in ("PROPERTYDEFINITIONS", "UNITS"):
                index = skip_to_end(tokens, index + 1, keyword)
            elif keyword in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
                index = skip_to_end(tokens, index + 2, tokens[index + 1])
            elif keyword == "END":
                index += 2
            else:
                index = statement(tokens, index)[1]
    except IndexError:
        fail("cannot read the LEF view %s (it ends inside MACRO %s)" % (path, level))
        return None
    except ValueError as error:
        fail("cannot read the LEF view %s (%s)" % (path, error))
        return None

    if not found:
        fail("the LEF view %s has no MACRO %s" % (path, level))
        return None
    if macro["size"] is None:
        problems.append("MACRO %s has no SIZE" % level)
    for net in NETS:
        if net not in macro["pins"]:
            problems.append("MACRO %s has no pin %s" % (level, net))
    if problems:
        for problem in problems:
            fail("cannot read the LEF view %s: %s" % (path, problem))
        return None

    x0, y0 = macro["origin"]
    shapes = []
    for name, rects in list(macro["pins"].items()) + [("", macro["obstructions"])]:
        for rect in rects:
            shapes.append((name, rect[0] + x0, rect[1] + y0, rect[2] + x0, rect[3] + y0, "pin" if name else "OBS"))
    return {"die": (0, 0) + macro["size"], "shapes": shapes}


def check_abstract(abstract, taps, spacing_um):
    if taps:
        check_taps("lef", taps, abstract["die"], LEF_SCALE)
    spacing = round(spacing_um * LEF_SCALE)
    for strap in chip_straps(abstract["die"], LEF_SCALE):
        check_strap("lef", strap, abstract["shapes"], spacing, LEF_SCALE)


def main():
    parser = argparse.ArgumentParser(description="chip supply straps over the routed layout and the LEF view")
    parser.add_argument("level", nargs="?")
    parser.add_argument("--limits")
    parser.add_argument("--def", dest="routed", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then every master's")
    parser.add_argument("--view", help="the level's LEF view")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.dump:
        dump_shapes(arguments)
        return 0

    if not (arguments.level and arguments.limits and arguments.view and arguments.lef):
        parser.error("the level, --limits, --view and at least one --lef are needed")
    taps = read_taps(arguments.limits)

    with tempfile.TemporaryDirectory(prefix="check_landing.") as folder:
        routed = read_routed(arguments, folder)
    if routed and routed["complete"]:
        check_routed(arguments, routed, taps)

    abstract = read_abstract(arguments.view, arguments.level)
    if abstract and routed and "spacing_um" in routed:
        check_abstract(abstract, taps, routed["spacing_um"])
    elif abstract:
        fail("the LEF view is not checked, because the technology LEF gave no spacing for %s" % LAYER)

    if failures:
        print("check_landing: %d failures" % len(failures))
        return 1
    print("check_landing: every chip strap lands on its own net in both views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
