#!/usr/bin/env python3

import argparse
import re
import sys
import textwrap

EDGES = ["south", "north", "west", "east"]
BITS_PER_RECEIVER = {"adc_rx_data": 6, "aligned_data": 8}
TOLERANCE = 0.005


class Pin:
    def __init__(self, name, direction, layer, box):
        self.name = name
        self.direction = direction
        self.layer = layer
        self.box = box
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        self.bus = match.group(1) if match else name
        self.bit = int(match.group(2)) if match else None

    def receiver(self):
        if self.bus not in BITS_PER_RECEIVER or self.bit is None:
            return None
        return self.bit // BITS_PER_RECEIVER[self.bus]


def read_lef(path, macro):
    with open(path) as handle:
        text = handle.read()
    pattern = r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(macro), re.escape(macro))
    body = re.search(pattern, text, re.M | re.S)
    if not body:
        sys.exit("%s: no macro %s" % (path, macro))
    body = body.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    width = float(size.group(1))
    height = float(size.group(2))

    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_text = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", pin_text):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", pin_text).group(1)
        layer = None
        shapes = []
        for line in pin_text.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            sys.exit("%s: pin %s has no shape" % (path, name))
        pins.append((name, direction, shapes))
    return width, height, pins


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if y0 <= TOLERANCE:
        return "south"
    if y1 >= height - TOLERANCE:
        return "north"
    if x0 <= TOLERANCE:
        return "west"
    if x1 >= width - TOLERANCE:
        return "east"
    return None


def along(pin, edge):
    x0, y0, x1, y1 = pin.box
    if edge in ("south", "north"):
        return (x0 + x1) / 2
    return (y0 + y1) / 2


# consecutive bits of one bus at one pitch
def group_runs(pins, edge):
    runs = []
    for pin in sorted(pins, key=lambda item: along(item, edge)):
        if runs:
            run = runs[-1]
            last = run[-1]
            step = None if last.bit is None or pin.bit is None else pin.bit - last.bit
            same_bus = pin.bus == last.bus and step in (1, -1) and pin.layer == last.layer
            same_receiver = pin.receiver() == last.receiver()
            pitch = along(pin, edge) - along(last, edge)
            if len(run) > 1:
                run_step = last.bit - run[-2].bit
                run_pitch = along(last, edge) - along(run[-2], edge)
                regular = step == run_step and abs(pitch - run_pitch) < TOLERANCE
            else:
                regular = True
            if same_bus and same_receiver and regular:
                run.append(pin)
                continue
        runs.append([pin])
    return runs


def number(value):
    return "{:,.2f}".format(value)


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def edge_section(edge, pins):
    axis = "x" if edge in ("south", "north") else "y"
    across = "y" if axis == "x" else "x"
    title = "%s edge" % edge.capitalize()
    lines = [title, "~" * len(title), ""]

    layers = sorted({pin.layer for pin in pins})
    sizes = sorted({(round(pin.box[2] - pin.box[0], 2), round(pin.box[3] - pin.box[1], 2)) for pin in pins})
    spans = sorted({(pin.box[1], pin.box[3]) if axis == "x" else (pin.box[0], pin.box[2]) for pin in pins})
    size_text = " or ".join("%s x %s um" % (number(dx), number(dy)) for dx, dy in sizes)
    span_text = " or ".join("%s = %s to %s um" % (across, number(low), number(high)) for low, high in spans)
    lines += textwrap.wrap("%d pins on %s, each %s, at %s. The table gives %s at the pin centre." % (
        len(pins), " and ".join(layers), size_text, span_text, axis), 79)
    lines.append("")

    header = ["Pins", "Dir", "Layer", "Receiver", "%s (um)" % axis, "%s, highest bit (um)" % axis, "Pitch (um)"]
    rows = []
    for run in group_runs(pins, edge):
        low = min(run, key=lambda pin: -1 if pin.bit is None else pin.bit)
        high = max(run, key=lambda pin: -1 if pin.bit is None else pin.bit)
        if low.bit is None:
            name = low.name
        elif len(run) == 1:
            name = "%s[%d]" % (low.bus, low.bit)
        else:
            name = "%s[%d:%d]" % (low.bus, high.bit, low.bit)
        receiver = low.receiver()
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(low.direction, low.direction.lower())
        pitch = ""
        if len(run) > 1:
            pitch = number(abs(along(run[1], edge) - along(run[0], edge)))
        rows.append(["``%s``" % name, direction, low.layer, "" if receiver is None else str(receiver),
                     number(along(low, edge)), number(along(high, edge)) if len(run) > 1 else "", pitch])

    # a layer shared by the edge is named above, and empty columns go
    keep = [column for column in range(len(header))
            if any(row[column] for row in rows) and not (header[column] == "Layer" and len(layers) == 1)]
    lines += table([header[column] for column in keep], [[row[column] for column in keep] for row in rows])
    lines.append("")
    return lines


def table_text(macro, width, height, shapes, source):
    by_edge = {edge: [] for edge in EDGES}
    for name, direction, pin_shapes in shapes:
        placed = [(edge_of(box, width, height), layer, box) for layer, box in pin_shapes]
        placed = [item for item in placed if item[0] is not None]
        if not placed:
            sys.exit("%s: pin %s is on no edge" % (source, name))
        edge, layer, box = placed[0]
        by_edge[edge].append(Pin(name, direction, layer, box))

    # output
    lines = [".. generated by scripts/pin_table.py from %s" % source, ""]
    counts = ["%d on the %s" % (len(by_edge[edge]), edge) for edge in EDGES if by_edge[edge]]
    counts = ", ".join(counts[:-1]) + " and " + counts[-1] if len(counts) > 1 else counts[0]
    lines += textwrap.wrap("The %s LEF view of %s x %s um holds %d signal pins: %s edge. Coordinates are in um "
                 "from the lower left corner of the block in orientation N. A bus is given by the "
                 "centre of its lowest bit, that of its highest bit and the pitch between them." % (
                     macro, number(width), number(height),
                     sum(len(pins) for pins in by_edge.values()), counts), 79)
    lines.append("")
    for edge in EDGES:
        if by_edge[edge]:
            lines += edge_section(edge, by_edge[edge])
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Pin table of a block by edge, from its LEF view.")
    parser.add_argument("lef", help="LEF view of the block")
    parser.add_argument("--macro", default="calcorr", help="macro name in the LEF")
    parser.add_argument("--output", "-o", help="reStructuredText file to write, default standard output")
    args = parser.parse_args()

    width, height, shapes = read_lef(args.lef, args.macro)
    text = table_text(args.macro, width, height, shapes, args.lef)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
