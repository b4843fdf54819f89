#!/usr/bin/env python3
# usage: check_metal_only.py START.def FINAL.def --lef TECH.lef [--lef CELLS.lef ...]
import argparse
import collections
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

SUPPLY_NETS = ("VDD", "VSS")
STRAP_LAYER = "TopMetal2"
STRAP_CUT = "TopVia2"
IDENTICAL = ("identical", "differing")
CATEGORIES = {
    "floorplan": IDENTICAL,
    "instances": IDENTICAL,
    "connections": IDENTICAL,
    "nets": IDENTICAL,
    "pins": IDENTICAL,
    "supply pins": (f"on {STRAP_LAYER} only", f"off {STRAP_LAYER}"),
    "special wires": IDENTICAL,
    "special vias": IDENTICAL,
    "wires": IDENTICAL,
    "vias": IDENTICAL,
}


class LoadError(Exception):
    pass


class Category:
    def __init__(self, name):
        self.name = name
        self.count = 0
        self.first = None

    def add(self, count, describe):
        if count and self.first is None:
            self.first = describe()
        self.count += count


class Layout:
    def __init__(self, lefs, path):
        self.db = odb.dbDatabase.create()
        for lef in lefs:
            library = odb.read_lef(self.db, lef)
            if library is None and lef != lefs[0]:
                raise LoadError(f"{lef} gives no library")
        tech = self.db.getTech()
        if tech is None:
            raise LoadError(f"{lefs[0]} gives no technology")
        for name in (STRAP_LAYER, STRAP_CUT):
            if tech.findLayer(name) is None:
                raise LoadError(f"the technology has no layer {name}")
        chip = odb.read_def(tech, path)
        if chip is None or chip.getBlock() is None:
            raise LoadError(f"{path} cannot be loaded")
        self.block = chip.getBlock()
        self.scale = self.block.getDbUnitsPerMicron()
        self.via_geometry = {}
        self.via_names = {}
        self.nets = {net.getName(): net for net in self.block.getNets()}
        if not self.nets:
            raise LoadError(f"{path} has no nets")
        if not self.block.getInsts():
            raise LoadError(f"{path} has no instances")
        for name in SUPPLY_NETS:
            if name not in self.nets:
                raise LoadError(f"{path} has no net {name}")

    def um(self, value):
        return f"{value / self.scale:.3f}"

    def point(self, x, y):
        return f"({self.um(x)} {self.um(y)})"

    # vias are keyed by their boxes, not their names, because a rewritten DEF can rename a
    # generated via without changing it
    def via(self, via, kind):
        key = (kind, via.getName())
        if key not in self.via_geometry:
            boxes = []
            cuts = collections.Counter()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                if layer.getType() == "CUT":
                    cuts[layer.getName()] += 1
            boxes = tuple(sorted(boxes))
            self.via_geometry[key] = ("+".join(sorted(cuts)) or "none", boxes)
            self.via_names.setdefault(boxes, via.getName())
        return self.via_geometry[key]

    def shape_via(self, tech_via, block_via):
        if tech_via is not None:
            return self.via(tech_via, "tech")
        return self.via(block_via, "block")

    def floorplan(self):
        items = collections.Counter()
        block = self.block
        items[("units", self.scale)] += 1
        for name, rect in (("die", block.getDieArea()), ("core", block.getCoreArea())):
            items[(name, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())] += 1
        for row in block.getRows():
            x, y = row.getOrigin()
            items[("row", row.getName(), row.getSite().getName(), x, y, row.getOrient(),
                   row.getSiteCount(), row.getSpacing(), row.getDirection())] += 1
        for grid in block.getTrackGrids():
            columns = tuple(tuple(grid.getGridPatternX(i)) for i in range(grid.getNumGridPatternsX()))
            lines = tuple(tuple(grid.getGridPatternY(i)) for i in range(grid.getNumGridPatternsY()))
            items[("tracks", grid.getTechLayer().getName(), columns, lines)] += 1
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            owner = blockage.getInstance()
            items[("blockage", box.xMin(), box.yMin(), box.xMax(), box.yMax(), blockage.isSoft(),
                   blockage.getMaxDensity(), owner.getName() if owner else "")] += 1
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            owner = obstruction.getInstance()
            items[("obstruction", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                   box.yMax(), owner.getName() if owner else "")] += 1
        return items

    def instances(self):
        table = {}
        for instance in self.block.getInsts():
            x, y = instance.getLocation()
            table[instance.getName()] = (instance.getMaster().getName(), x, y, instance.getOrient(),
                                         instance.getPlacementStatus())
        return table

    def connections(self):
        table = {}
        for instance in self.block.getInsts():
            for terminal in instance.getITerms():
                net = terminal.getNet()
                if net is not None:
                    table[f"{instance.getName()}/{terminal.getMTerm().getName()}"] = net.getName()
        return table

    def net_types(self):
        return {name: (net.getSigType(), net.isSpecial()) for name, net in self.nets.items()}

    def pins(self):
        table = {}
        shapes = {}
        for terminal in self.block.getBTerms():
            net = terminal.getNet()
            net_name = net.getName() if net else ""
            boxes = []
            for pin in terminal.getBPins():
                for box in pin.getBoxes():
                    boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                                  box.yMax(), pin.getPlacementStatus()))
            boxes = tuple(sorted(boxes))
            if net_name in SUPPLY_NETS:
                shapes[terminal.getName()] = (net_name, boxes)
                boxes = ()
            table[terminal.getName()] = (terminal.getSigType(), terminal.getIoType(), net_name, boxes)
        return table, shapes

    # supply straps and their vias apart from the rest
    def special(self):
        boxes, vias, straps = {}, {}, {}
        for name, net in self.nets.items():
            supply = name in SUPPLY_NETS
            for wire in net.getSWires():
                wire_type = wire.getWireType()
                for box in wire.getWires():
                    shape = box.getWireShapeType()
                    if box.isVia():
                        cut, geometry = self.shape_via(box.getTechVia(), box.getBlockVia())
                        x, y = box.getViaXY()
                        item = ("via", cut, x, y, geometry, shape, wire_type)
                        free = supply and cut == STRAP_CUT
                        table = vias
                    else:
                        layer = box.getTechLayer().getName()
                        item = ("box", layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), shape, wire_type)
                        free = supply and layer == STRAP_LAYER
                        table = boxes
                    if free:
                        table = straps
                    table.setdefault(name, collections.Counter())[item] += 1
        return boxes, vias, straps

    def routing(self):
        segments, vias = {}, {}
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        for name, net in self.nets.items():
            wire = net.getWire()
            if wire is None:
                continue
            net_segments = segments.setdefault(name, collections.Counter())
            net_vias = vias.setdefault(name, collections.Counter())
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(step):
                    shape = step.shape
                    if shape.isVia():
                        cut, geometry = self.shape_via(shape.getTechVia(), shape.getVia())
                        x, y = shape.getViaXY()
                        net_vias[("via", cut, x, y, geometry)] += 1
                    else:
                        net_segments[("box", shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax())] += 1
        return segments, vias

    def describe(self, net, item):
        if item[0] == "via":
            name = self.via_names.get(item[4], "?")
            text = f"{net} via {name} cut {item[1]} at {self.point(item[2], item[3])}"
            extra = item[5:]
        else:
            text = f"{net} {item[1]} {self.point(item[2], item[3])} {self.point(item[4], item[5])}"
            extra = item[6:]
        return " ".join([text] + [str(field) for field in extra])


def area(items):
    return sum((item[4] - item[2]) * (item[5] - item[3]) * count for item, count in items.items())


def compare_tables(category, start, final, show):
    for name in sorted(set(start) | set(final)):
        before = start.get(name)
        after = final.get(name)
        if before != after:
            category.add(1, lambda: f"{name} {show(before)} in start, {show(after)} in final")


def compare_counters(category, start, final, net, describe_start, describe_final):
    if start == final:
        return
    removed = start - final
    added = final - start
    count = sum(removed.values()) + sum(added.values())
    found = []
    if removed:
        found.append(f"{describe_start(net, min(removed))} only in start")
    if added:
        found.append(f"{describe_final(net, min(added))} only in final")
    category.add(count, lambda: ", ".join(found))


def compare_nets(category, start, final, describe_start, describe_final):
    empty = collections.Counter()
    for net in sorted(set(start) | set(final)):
        compare_counters(category, start.get(net, empty), final.get(net, empty), net,
                         describe_start, describe_final)


def describe_floorplan(net, item):
    return " ".join(str(field) for field in item)


def check(arguments):
    try:
        start = Layout(arguments.lef, arguments.start)
        final = Layout(arguments.lef, arguments.final)
    except LoadError as error:
        print(f"FAIL: {error}")
        return 1
    categories = {name: Category(name) for name in CATEGORIES}

    # floorplan and placement
    compare_counters(categories["floorplan"], start.floorplan(), final.floorplan(), "block",
                     describe_floorplan, describe_floorplan)

    def show_instance(entry):
        if entry is None:
            return "absent"
        master, x, y, orient, status = entry
        return f"{master} {start.point(x, y)} {orient} {status}"

    compare_tables(categories["instances"], start.instances(), final.instances(), show_instance)
    compare_tables(categories["connections"], start.connections(), final.connections(),
                   lambda net: net or "unconnected")
    compare_tables(categories["nets"], start.net_types(), final.net_types(),
                   lambda entry: " ".join(str(field) for field in entry) if entry else "absent")

    # block pins
    start_pins, start_supply = start.pins()
    final_pins, final_supply = final.pins()
    def show_pin(entry):
        if entry is None:
            return "absent"
        sig_type, io_type, net, boxes = entry
        shapes = [f"{box[0]} {start.point(box[1], box[2])} {start.point(box[3], box[4])} {box[5]}"
                  for box in boxes]
        return ", ".join([f"{sig_type} {io_type} net {net}"] + shapes)

    compare_tables(categories["pins"], start_pins, final_pins, show_pin)
    for pin, (net, boxes) in sorted(final_supply.items()):
        wrong = [box for box in boxes if box[0] != STRAP_LAYER]
        if not boxes:
            categories["supply pins"].add(1, lambda: f"{pin} has no shape in final")
        elif wrong:
            categories["supply pins"].add(
                len(wrong), lambda: f"{pin} has a shape on {wrong[0][0]} at "
                f"{final.point(wrong[0][1], wrong[0][2])} {final.point(wrong[0][3], wrong[0][4])}")

    # wiring
    start_boxes, start_vias, start_straps = start.special()
    final_boxes, final_vias, final_straps = final.special()
    compare_nets(categories["special wires"], start_boxes, final_boxes, start.describe, final.describe)
    compare_nets(categories["special vias"], start_vias, final_vias, start.describe, final.describe)
    start_segments, start_routed_vias = start.routing()
    final_segments, final_routed_vias = final.routing()
    compare_nets(categories["wires"], start_segments, final_segments, start.describe, final.describe)
    compare_nets(categories["vias"], start_routed_vias, final_routed_vias, start.describe, final.describe)

    # supply changes
    empty = collections.Counter()
    for net in SUPPLY_NETS:
        before = start_straps.get(net, empty)
        after = final_straps.get(net, empty)
        removed = before - after
        added = after - before
        kept = before & after
        boxes = [collections.Counter({item: count for item, count in part.items() if item[0] == "box"})
                 for part in (removed, added, kept)]
        vias = [collections.Counter({item: count for item, count in part.items() if item[0] == "via"})
                for part in (removed, added, kept)]
        print(f"PASS: {net} {STRAP_LAYER} boxes: {sum(boxes[0].values())} removed "
              f"({area(boxes[0]) / start.scale ** 2:.1f} um2), {sum(boxes[1].values())} added "
              f"({area(boxes[1]) / final.scale ** 2:.1f} um2), {sum(boxes[2].values())} unchanged")
        cuts = [sum(len([box for box in item[4] if box[0] == STRAP_CUT]) * count for item, count in part.items())
                for part in vias]
        print(f"PASS: {net} {STRAP_CUT} vias: {sum(vias[0].values())} removed ({cuts[0]} cuts), "
              f"{sum(vias[1].values())} added ({cuts[1]} cuts), {sum(vias[2].values())} unchanged "
              f"({cuts[2]} cuts)")
        before_pins = collections.Counter(box for name, (owner, shapes) in start_supply.items()
                                          if owner == net for box in shapes)
        after_pins = collections.Counter(box for name, (owner, shapes) in final_supply.items()
                                         if owner == net for box in shapes)
        print(f"PASS: {net} pin shapes: {sum((before_pins - after_pins).values())} removed, "
              f"{sum((after_pins - before_pins).values())} added, {sum(after_pins.values())} in final")

    # verdict
    failed = [category for category in categories.values() if category.count]
    for category in categories.values():
        if category.count:
            print(f"FAIL: {category.name}: {category.count} {CATEGORIES[category.name][1]}, "
                  f"first: {category.first}")
        else:
            print(f"PASS: {category.name} {CATEGORIES[category.name][0]}")
    if failed:
        print(f"FAIL: {arguments.final} differs from {arguments.start} outside {STRAP_LAYER} and "
              f"{STRAP_CUT} of {' and '.join(SUPPLY_NETS)}")
        return 1
    print(f"PASS: {arguments.final} differs from {arguments.start} only in {STRAP_LAYER} and "
          f"{STRAP_CUT} of {' and '.join(SUPPLY_NETS)}")
    return 0


def run_openroad(argv):
    command = ["openroad", "-python", "-exit", "-threads", "4", os.path.abspath(__file__)] + argv
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace")
    except OSError as error:
        print(f"FAIL: cannot run openroad: {error}")
        return 1
    lines = result.stdout.splitlines()
    verdict = None
    complaints = 0
    for line in lines:
        if line.startswith(("PASS:", "FAIL:")):
            print(line)
            verdict = line
        elif line.startswith(("[ERROR", "[WARNING ODB")):
            print(f"FAIL: openroad: {line}")
            complaints += 1
    if result.returncode != 0 and (verdict is None or verdict.startswith("PASS:")):
        if complaints:
            print(f"FAIL: openroad stopped with status {result.returncode} on the errors above")
        else:
            crash = re.compile(r"\s*\d+# |Stack trace:|Signal \d+ received|terminate called|\s*what\(\):")
            messages = [line for line in lines if line.strip() and not crash.match(line)]
            last = messages[-1] if messages else "no output"
            print(f"FAIL: openroad stopped with status {result.returncode} after: {last}")
        return 1
    if verdict is None:
        print("FAIL: no verdict from openroad")
        return 1
    if complaints:
        print(f"FAIL: {complaints} errors or warnings while reading, so parts of a layout may be missing")
        return 1
    return 0 if verdict.startswith("PASS:") else 1


def main():
    parser = argparse.ArgumentParser(description="check that FINAL differs from START only in the "
                                     "TopMetal2 and TopVia2 supply wiring")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the cell LEFs")
    arguments = parser.parse_args()
    for path in [arguments.start, arguments.final] + arguments.lef:
        if not os.path.isfile(path):
            print(f"FAIL: cannot read {path}")
            return 1
    if odb is None:
        return run_openroad(sys.argv[1:])
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
