#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tomllib

RAILS = {"VDD": 1.2, "VSS": 0.0}
LEFT_OUT = re.compile(r"^sg13g2_(fill|decap|antenna)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) (?:.*?)\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)(.*);\s*$")
PROBE_SIZE = 1000


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def sections(path):
    found = {}
    name = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                    name = words[0]
                    found[name] = []
                elif words[0] in ("DIEAREA", "UNITS"):
                    found[words[0]] = line.strip()
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
                continue
            found[name].append(line.rstrip("\n"))
    for key in ("UNITS", "DIEAREA", "VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        if key not in found:
            fail(f"{path} has no {key} section")
    return found


def via_definitions(lines):
    vias = {}
    current = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1]
            vias[current] = []
        if current is None:
            fail(f"cannot read the via line '{stripped}'")
        vias[current].append(line)
    return vias


def via_layers(text):
    found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    return found.groups() if found else None


def components(lines, path):
    found = []
    for line in lines:
        match = COMPONENT.match(line)
        if not match:
            fail(f"cannot read the component line '{line.strip()}' of {path}")
        name, master, status, x, y, orient, rest = match.groups()
        found.append({"name": name, "master": master, "status": status, "x": int(x), "y": int(y),
                      "orient": orient, "rest": rest})
    return found


def supply_pins(lines, path):
    """Rectangles of the VDD and VSS pins, in the level's own coordinates."""
    pins = {net: [] for net in RAILS}
    net = None
    shapes = []
    for line in lines:
        words = line.split()
        if words[0] == "-":
            net = words[1] if words[1] in RAILS else None
            shapes = []
        elif net and words[:2] == ["+", "LAYER"]:
            numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(words[3:]))]
            if len(numbers) != 4:
                fail(f"cannot read the pin line '{line.strip()}' of {path}")
            shapes.append((words[2], numbers))
        elif net and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
            if words[6] != "N":
                fail(f"the {net} pin of {path} is placed {words[6]}")
            x, y = int(words[3]), int(words[4])
            for layer, (x0, y0, x1, y1) in shapes:
                pins[net].append((layer, x0 + x, y0 + y, x1 + x, y1 + y))
            shapes = []
    return pins


def special_nets(lines, path):
    """Header and wiring lines of each supply net."""
    nets = {}
    net = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- "):
            net = stripped.split()[1]
            if net not in RAILS:
                fail(f"{path} has the special net {net}")
            nets[net] = {"header": stripped, "wires": []}
        elif net is None:
            fail(f"cannot read the special net line '{stripped}' of {path}")
        else:
            nets[net]["wires"].append(stripped)
    for net in RAILS:
        if net not in nets:
            fail(f"{path} has no special net {net}")
    return nets


def moved_wire(line, dx, dy, via_names, path):
    """A wiring line moved by (dx, dy), with its vias renamed."""
    tokens = line.split()
    ending = ""
    if tokens and tokens[-1] == ";":
        tokens.pop()
        ending = " ;"
    out = []
    last = [None, None]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                fail(f"cannot read the wire '{line}' of {path}")
            if close - index not in (3, 4):
                fail(f"cannot read the wire '{line}' of {path}")
            values = tokens[index + 1:index + 3]
            extension = tokens[index + 3:close]
            point = []
            for axis, (value, offset) in enumerate(zip(values, (dx, dy))):
                if value == "*":
                    if last[axis] is None:
                        fail(f"the wire '{line}' of {path} repeats an unknown point")
                    point.append(last[axis])
                else:
                    point.append(int(value) + offset)
            last = point
            out.append(" ".join(["(", str(point[0]), str(point[1])] + extension + [")"]))
            index = close + 1
            continue
        if out and out[-1].startswith("(") and token in via_names:
            out.append(via_names[token])
        else:
            out.append(token)
        index += 1
    if not any(part.startswith("(") for part in out):
        fail(f"cannot read the wire '{line}' of {path}")
    return " ".join(out) + ending


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-master", default="rxquad")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--output-dir", required=True)
    args = parser.parse_args()

    top = sections(args.top_def)
    part = sections(args.partition_def)
    if top["UNITS"] != part["UNITS"]:
        fail(f"{args.top_def} and {args.partition_def} differ in units")
    os.makedirs(args.output_dir, exist_ok=True)

    # vias
    top_vias = via_definitions(top["VIAS"])
    part_vias = via_definitions(part["VIAS"])
    renamed = {name: f"{args.partition_master}_{name}" for name in part_vias}
    for name in renamed.values():
        if name in top_vias:
            fail(f"the partition's via {name} would meet a via of the top")
    landing_vias = {name for name, text in top_vias.items() if (via_layers(" ".join(text)) or ("",) * 3)[1] == "TopVia2"}

    # partition copies
    top_components = components(top["COMPONENTS"], args.top_def)
    copies = [c for c in top_components if c["master"] == args.partition_master]
    if not copies:
        fail(f"{args.top_def} places no {args.partition_master}")
    for copy in copies:
        if copy["orient"] != "N":
            fail(f"{copy['name']} is placed {copy['orient']}, and only upright copies are flattened")
    copies.sort(key=lambda c: c["x"])

    part_components = components(part["COMPONENTS"], args.partition_def)
    part_pins = supply_pins(part["PINS"], args.partition_def)
    top_pins = supply_pins(top["PINS"], args.top_def)
    top_nets = special_nets(top["SPECIALNETS"], args.top_def)
    part_nets = special_nets(part["SPECIALNETS"], args.partition_def)

    # instances, under plain names
    # Escaped netlist names trouble the solver's commands, so every instance
    # gets a short name and the map keeps the real one.
    placed = []
    names = []
    for index, component in enumerate(c for c in top_components if c["master"] != args.partition_master):
        if LEFT_OUT.match(component["master"]):
            continue
        flat = f"t{index}"
        placed.append((flat, component, 0, 0))
        names.append((flat, "calcorr", "-", component["name"], component["master"]))
    for number, copy in enumerate(copies):
        for index, component in enumerate(part_components):
            if LEFT_OUT.match(component["master"]):
                continue
            flat = f"p{number}_{index}"
            placed.append((flat, component, copy["x"], copy["y"]))
            names.append((flat, args.partition_master, copy["name"], component["name"], component["master"]))

    # probes where the top's TopVia2 lands on a copy's TopMetal1 pin
    probes = []
    for net in RAILS:
        for copy in copies:
            pins = [(x0 + copy["x"], y0 + copy["y"], x1 + copy["x"], y1 + copy["y"])
                    for layer, x0, y0, x1, y1 in part_pins[net] if layer == "TopMetal1"]
            if not pins:
                fail(f"the partition has no TopMetal1 pin of {net}")
            found = 0
            for line in top_nets[net]["wires"]:
                match = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match or match.group(3) not in landing_vias:
                    continue
                x, y = int(match.group(1)), int(match.group(2))
                if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in pins):
                    flat = f"probe_{net}_{copy['name']}_{found}"
                    probes.append((flat, net, copy["name"], x, y))
                    found += 1
            if found == 0:
                fail(f"no TopVia2 of the top lands on a {net} pin of {copy['name']}")

    # sources at the taps, each as wide as the supply pin under it
    limits = tomllib.load(open(args.limits, "rb"))
    taps = limits.get("power", {}).get("sources", {})
    for net, volts in RAILS.items():
        if net not in taps or not taps[net]:
            fail(f"{args.limits} gives no taps of {net}")
        lines = []
        for layer, x, y in taps[net]:
            px, py = round(x * 1000), round(y * 1000)
            under = [(x0, y0, x1, y1) for pin_layer, x0, y0, x1, y1 in top_pins[net]
                     if pin_layer == layer and x0 <= px <= x1 and y0 <= py <= y1]
            if not under:
                fail(f"the {net} tap at ({x}, {y}) lies on no {layer} pin of {net}")
            width = min(under[0][2] - under[0][0], under[0][3] - under[0][1]) / 1000
            lines.append(f"{x:.3f}, {y:.3f}, {width:.3f}, {volts:.2f}")
        with open(os.path.join(args.output_dir, f"sources_{net}.txt"), "w") as target:
            target.write("\n".join(lines) + "\n")

    # probe view
    with open(os.path.join(args.output_dir, "probe.lef"), "w") as target:
        target.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n")
        for net in RAILS:
            use = "POWER" if net == "VDD" else "GROUND"
            target.write(f"MACRO ir_probe_{net}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 1 BY 1 ;\n"
                         f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n"
                         f"      LAYER TopMetal1 ;\n        RECT 0 0 1 1 ;\n    END\n  END {net}\n"
                         f"END ir_probe_{net}\n\n")
        target.write("END LIBRARY\n")

    # flat layout
    with open(os.path.join(args.output_dir, "flat.def"), "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN calcorr_flat ;\n")
        out.write(top["UNITS"] + "\n" + top["DIEAREA"] + "\n")
        out.write(f"VIAS {len(top_vias) + len(part_vias)} ;\n")
        for text in top_vias.values():
            out.write("\n".join(text) + "\n")
        for name, text in part_vias.items():
            out.write("\n".join(text).replace(f"- {name} ", f"- {renamed[name]} ", 1) + "\n")
        out.write("END VIAS\n")
        out.write(f"COMPONENTS {len(placed) + len(probes)} ;\n")
        for flat, component, dx, dy in placed:
            out.write(f"    - {flat} {component['master']} + {component['status']} "
                      f"( {component['x'] + dx} {component['y'] + dy} ) {component['orient']} ;\n")
        for flat, net, copy, x, y in probes:
            out.write(f"    - {flat} ir_probe_{net} + FIXED ( {x - PROBE_SIZE // 2} {y - PROBE_SIZE // 2} ) N ;\n")
        out.write("END COMPONENTS\n")
        pin_lines = []
        keep = False
        for line in top["PINS"]:
            words = line.split()
            if words[0] == "-":
                keep = words[1] in RAILS
            if keep:
                pin_lines.append(line)
        out.write(f"PINS {len(RAILS)} ;\n" + "\n".join(pin_lines) + "\nEND PINS\n")
        out.write(f"SPECIALNETS {len(RAILS)} ;\n")
        for net in RAILS:
            part_header = set(re.findall(r"\( \* (\S+) \)", part_nets[net]["header"]))
            top_header = set(re.findall(r"\( \* (\S+) \)", top_nets[net]["header"]))
            pins = " ".join(f"( * {pin} )" for pin in sorted(part_header | top_header))
            use = "POWER" if net == "VDD" else "GROUND"
            out.write(f"    - {net} ( PIN {net} ) {pins} + USE {use}\n")
            wires = [line.rstrip(" ;") for line in top_nets[net]["wires"]]
            for copy in copies:
                for line in part_nets[net]["wires"]:
                    moved = moved_wire(line.rstrip(" ;"), copy["x"], copy["y"], renamed, args.partition_def)
                    wires.append(moved.replace("+ ROUTED", "NEW", 1))
            wires = [line.replace("+ ROUTED", "NEW", 1) for line in wires]
            wires[0] = wires[0].replace("NEW", "+ ROUTED", 1)
            for line in wires:
                out.write(f"      {line}\n")
            out.write("    ;\n")
        out.write("END SPECIALNETS\nEND DESIGN\n")

    # name map and probes
    with open(os.path.join(args.output_dir, "names.tsv"), "w") as target:
        target.write("flat\tlevel\tcopy\tname\tmaster\n")
        for row in names:
            target.write("\t".join(row) + "\n")
    die = [int(value) for value in re.findall(r"-?\d+", part["DIEAREA"])]
    with open(os.path.join(args.output_dir, "copies.tsv"), "w") as target:
        target.write("copy\tx\ty\twidth\theight\n")
        for copy in copies:
            target.write(f"{copy['name']}\t{copy['x'] / 1000:.3f}\t{copy['y'] / 1000:.3f}\t"
                         f"{(die[2] - die[0]) / 1000:.3f}\t{(die[3] - die[1]) / 1000:.3f}\n")
    with open(os.path.join(args.output_dir, "probes.tsv"), "w") as target:
        target.write("flat\tnet\tcopy\tx\ty\n")
        for flat, net, copy, x, y in probes:
            target.write(f"{flat}\t{net}\t{copy}\t{x / 1000:.3f}\t{y / 1000:.3f}\n")

    counts = {net: sum(1 for probe in probes if probe[1] == net) for net in RAILS}
    print(f"PASS: flat layout of {len(copies)} copies, {len(placed)} cells, "
          f"{counts['VDD']} VDD and {counts['VSS']} VSS landings probed")


if __name__ == "__main__":
    main()
