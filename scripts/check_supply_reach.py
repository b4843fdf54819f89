#!/usr/bin/env python3

import argparse
import collections
import os
import subprocess
import sys
import tempfile
import tomllib

DESIGN = "calcorr"
NETS = ("VDD", "VSS")
STRIPE_LAYER = "TopMetal2"
RAIL_SHAPE = "FOLLOWPIN"
RAIL_LAYER = "Metal1"
BUCKET_UM = 20
THREADS = 4


class ReadError(Exception):
    pass


def um(value, scale):
    text = "%.3f" % (value / scale)
    return text[:-1] if text.endswith("0") else text


def box_text(box, scale):
    return "(%s %s) (%s %s)" % (um(box[0], scale), um(box[1], scale), um(box[2], scale), um(box[3], scale))


# wiring inside OpenROAD

def dump_wiring(arguments):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    for path in arguments.lef:
        tech.readLef(path)
    design = Design(tech)
    design.readDef(arguments.routed)
    block = design.getBlock()
    if block is None:
        raise SystemExit("%s gave no design" % arguments.routed)

    out = open(arguments.dump, "w")
    out.write("design\t%s\n" % block.getName())
    out.write("units\t%d\n" % block.getDbUnitsPerMicron())
    for name in NETS:
        net = block.findNet(name)
        if net is None:
            continue
        out.write("net\t%s\n" % name)
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getBlockVia() or sbox.getTechVia()
                    x, y = sbox.getViaXY()
                    if via is None:
                        out.write("unknown\t%s\t%d\t%d\n" % (name, x, y))
                        continue
                    fields = ["via", name, via.getName()]
                    for box in via.getBoxes():
                        layer = box.getTechLayer()
                        if layer is not None and layer.getType() == "ROUTING":
                            fields += [layer.getName(), str(x + box.xMin()), str(y + box.yMin()),
                                       str(x + box.xMax()), str(y + box.yMax())]
                    out.write("\t".join(fields) + "\n")
                elif sbox.getDirection() == odb.dbSBox.OCTILINEAR:
                    out.write("octilinear\t%s\t%s\n" % (name, sbox.getTechLayer().getName()))
                else:
                    out.write("wire\t%s\t%s\t%s\t%d\t%d\t%d\t%d\n" % (
                        name, sbox.getTechLayer().getName(), sbox.getWireShapeType(),
                        sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    out.write("end\n")
    out.close()


def read_wiring(arguments, folder):
    for path in [arguments.routed] + arguments.lef:
        if not os.path.isfile(path):
            raise ReadError("cannot read %s" % path)

    # The script runs again inside OpenROAD's Python to list the wiring, so
    # that the database decodes every via, generated arrays included.
    dump = os.path.join(folder, "wiring.txt")
    log = os.path.join(folder, "openroad.log")
    command = [arguments.openroad, "-python", "-exit", "-no_splash", "-threads", str(THREADS),
               os.path.abspath(__file__), "--dump", dump, "--def", os.path.abspath(arguments.routed)]
    command += [item for path in arguments.lef for item in ("--lef", os.path.abspath(path))]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    except OSError as error:
        raise ReadError("cannot run %s (%s)" % (arguments.openroad, error.strerror))

    # The DEF reader reports some faults, an undefined via among them, as
    # warnings and drops the shape, so any line that names an error fails.
    lines = open(dump).read().splitlines() if os.path.isfile(dump) else []
    text = [line.strip() for line in open(log).read().splitlines() if line.strip()]
    errors = [line for line in text
              if line.startswith("[ERROR") or (line.startswith("[WARNING") and "error" in line.lower())]
    if result.returncode != 0 or lines[-1:] != ["end"] or errors:
        errors = errors or text[-1:] or ["no output"]
        raise ReadError("cannot read %s (OpenROAD exit %d: %s)" % (arguments.routed, result.returncode, errors[0]))

    wiring = {"nets": {}, "problems": []}
    for line in lines[:-1]:
        fields = line.split("\t")
        kind = fields[0]
        if kind == "design":
            wiring["design"] = fields[1]
        elif kind == "units":
            wiring["units"] = int(fields[1])
        elif kind == "net":
            wiring["nets"][fields[1]] = {"wires": [], "vias": []}
        elif kind == "wire":
            box = tuple(int(field) for field in fields[4:8])
            wiring["nets"][fields[1]]["wires"].append((fields[2], fields[3], box))
        elif kind == "via":
            boxes = []
            for index in range(3, len(fields), 5):
                boxes.append((fields[index], tuple(int(field) for field in fields[index + 1:index + 5])))
            if len({layer for layer, box in boxes}) < 2:
                wiring["problems"].append("%s via %s has fewer than two metal layers" % (fields[1], fields[2]))
            wiring["nets"][fields[1]]["vias"].append((fields[2], boxes))
        elif kind == "unknown":
            wiring["problems"].append("%s has a via of unknown master at (%s %s)" % (
                fields[1], um(int(fields[2]), wiring["units"]), um(int(fields[3]), wiring["units"])))
        elif kind == "octilinear":
            wiring["problems"].append("%s has an octilinear wire on %s" % (fields[1], fields[2]))
        else:
            wiring["problems"].append("unexpected line in the wiring list: %s" % line)
    return wiring


# taps

def read_taps(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReadError("cannot read the limits %s (%s)" % (path, error))
    sources = limits.get("power", {}).get("sources", {})
    taps = {}
    for net in NETS:
        entries = sources.get(net)
        if not entries:
            raise ReadError("%s has no taps in [power] sources.%s" % (path, net))
        taps[net] = []
        for entry in entries:
            if len(entry) != 3 or entry[0] != STRIPE_LAYER:
                raise ReadError("%s: tap %s of %s is not [\"%s\", x, y]" % (path, entry, net, STRIPE_LAYER))
            taps[net].append((float(entry[1]), float(entry[2])))
    return taps


# connectivity

class Components:
    def __init__(self, size):
        self.parent = list(range(size))

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def touching(first, second):
    dx = min(first[2], second[2]) - max(first[0], second[0])
    dy = min(first[3], second[3]) - max(first[1], second[1])
    return dx >= 0 and dy >= 0 and dx + dy > 0


def connect(nodes, bucket):
    components = Components(len(nodes))
    buckets = {}
    for node, boxes in enumerate(nodes):
        for layer, box in boxes:
            for column in range(box[0] // bucket, box[2] // bucket + 1):
                for row in range(box[1] // bucket, box[3] // bucket + 1):
                    entries = buckets.setdefault((layer, column, row), [])
                    for other, other_box in entries:
                        if touching(box, other_box):
                            components.join(node, other)
                    entries.append((node, box))
    return components


def check_net(net, wiring, taps, scale):
    # Partition and macro pins are not in the top's wiring, so a via that
    # lands on one joins only the top's metal that it touches.
    nodes = []
    top_shapes = []
    rails = 0
    for layer, shape, box in wiring["wires"]:
        if shape == RAIL_SHAPE:
            if layer != RAIL_LAYER:
                raise ReadError("%s has a %s wire on %s" % (net, RAIL_SHAPE, layer))
            rails += 1
            continue
        if layer == STRIPE_LAYER:
            top_shapes.append((len(nodes), box))
        nodes.append([(layer, box)])
    for name, boxes in wiring["vias"]:
        nodes.append(boxes)
    if not nodes:
        raise ReadError("%s has no special wiring" % net)
    if not top_shapes:
        raise ReadError("%s has no %s wire" % (net, STRIPE_LAYER))

    # landing stripes
    stripes = set()
    for x, y in taps:
        px, py = round(x * scale), round(y * scale)
        holders = [node for node, box in top_shapes if box[0] <= px <= box[2] and box[1] <= py <= box[3]]
        if not holders:
            raise ReadError("the %s tap at (%.2f %.2f) lies on no %s wire of %s" % (net, x, y, STRIPE_LAYER, net))
        stripes.update(holders)

    components = connect(nodes, BUCKET_UM * scale)
    roots = [components.find(node) for node in range(len(nodes))]
    sizes = collections.Counter(roots)
    top_counts = collections.Counter(roots[node] for node, box in top_shapes)
    reached = {roots[node] for node in stripes}

    stranded = sorted((box, roots[node]) for node, box in top_shapes if roots[node] not in reached)
    for box, root in stranded:
        print("FAIL: %s %s %s reaches no %s landing stripe (its component holds %d wires and vias, %d of them on %s)" % (
            net, STRIPE_LAYER, box_text(box, scale), net, sizes[root], top_counts[root], STRIPE_LAYER))
    if not stranded:
        print("PASS: %s: %d %s shapes reach %d landing stripes in %d component%s (%d wires and vias joined, %d cell rails left out)" % (
            net, len(top_shapes), STRIPE_LAYER, len(stripes), len(top_counts), "" if len(top_counts) == 1 else "s",
            len(nodes), rails))
    return len(stranded)


def main():
    parser = argparse.ArgumentParser(description="reach of every TopMetal2 supply shape to a landing stripe of its net")
    parser.add_argument("--limits")
    parser.add_argument("--def", dest="routed", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then every master's")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.dump:
        dump_wiring(arguments)
        return 0

    if not (arguments.limits and arguments.lef):
        parser.error("--limits and at least one --lef are needed")

    stranded = 0
    try:
        taps = read_taps(arguments.limits)
        with tempfile.TemporaryDirectory(prefix="check_supply_reach.") as folder:
            wiring = read_wiring(arguments, folder)
        if wiring["problems"]:
            raise ReadError("; ".join(wiring["problems"][:3]))
        if wiring.get("design") != DESIGN:
            raise ReadError("%s holds design %s, not %s" % (arguments.routed, wiring.get("design"), DESIGN))
        for net in NETS:
            if net not in wiring["nets"]:
                raise ReadError("%s has no net %s" % (arguments.routed, net))
        for net in NETS:
            stranded += check_net(net, wiring["nets"][net], taps[net], wiring["units"])
    except ReadError as error:
        print("FAIL: %s" % error)
        print("check_supply_reach: the check cannot run")
        return 1

    if stranded:
        print("check_supply_reach: %d %s shapes reach no landing stripe of their net" % (stranded, STRIPE_LAYER))
        return 1
    print("check_supply_reach: every %s shape of %s reaches a landing stripe of its net" % (STRIPE_LAYER, " and ".join(NETS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
