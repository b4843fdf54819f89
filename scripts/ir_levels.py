#!/usr/bin/env python3

import argparse
import csv
import math
import os
import sys

RAILS = {"VDD": 1.2, "VSS": 0.0}
NEAR_UM = 20.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_tsv(path):
    try:
        with open(path) as source:
            return list(csv.DictReader(source, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_sources(path):
    points = []
    with open(path) as source:
        for line in source:
            fields = [field.strip() for field in line.split(",")]
            if len(fields) != 4:
                fail(f"cannot read the source line '{line.strip()}' of {path}")
            points.append(tuple(float(value) for value in fields))
    if not points:
        fail(f"{path} holds no sources")
    return points


def voltages(path, nominal):
    """Worst drop of each instance over its pins on the net."""
    drops = {}
    places = {}
    with open(path) as source:
        reader = csv.reader(source)
        heading = next(reader, None)
        if heading is None or heading[0] != "Instance" or heading[-1] != "Voltage":
            fail(f"{path} is not a table of pin voltages")
        for row in reader:
            try:
                name, x, y, volts = row[0], float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"cannot read the line '{','.join(row)}' of {path}")
            drop = abs(volts - nominal)
            if drop > drops.get(name, -1.0):
                drops[name] = drop
                places[name] = (row[1], row[2], x, y)
    if not drops:
        fail(f"{path} holds no voltages")
    return drops, places


def tap_currents(path, layer, taps):
    """Current leaving each tap's square, summed over the wires and vias that cross its edge."""
    totals = [0.0] * len(taps)
    crossings = [0] * len(taps)
    with open(path) as source:
        reader = csv.reader(source)
        heading = next(reader, None)
        if heading is None or len(heading) != 7:
            fail(f"{path} is not a table of wire currents")
        for row in reader:
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1, current = float(x0), float(y0), float(x1), float(y1), abs(float(current))
            except ValueError:
                fail(f"cannot read the line '{','.join(row)}' of {path}")
            if layer0 != layer and layer1 != layer:
                continue
            for index, (x, y, size, _) in enumerate(taps):
                half = size / 2 + 1e-6
                first = layer0 == layer and abs(x0 - x) <= half and abs(y0 - y) <= half
                second = layer1 == layer and abs(x1 - x) <= half and abs(y1 - y) <= half
                if first != second:
                    totals[index] += current
                    crossings[index] += 1
    for index, (x, y, _, _) in enumerate(taps):
        if crossings[index] == 0:
            fail(f"no wire of {path} leaves the tap at ({x:.2f}, {y:.2f})")
    return totals


def read_bridges(path):
    """The bridges that the grid stage lists in its landing summary."""
    bridges = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if fields[:1] != ["bridge"]:
            continue
        if len(fields) != 10 or fields[2] != "x" or fields[4] != "to" or fields[6] != "y" or fields[8] != "to":
            fail(f"cannot read the line '{line}' of {path}")
        bridges.append((fields[1], float(fields[3]), float(fields[7]), float(fields[5]), float(fields[9])))
    if not bridges:
        fail(f"{path} lists no bridge")
    return bridges


def bridge_current(path, box):
    """The largest current through a bridge: at each micron along it, the
    currents of its TopMetal1 wires that span that point, summed with the
    sign of their direction along the bridge."""
    x0, y0, x1, y1 = box
    segments = []
    with open(path) as source:
        reader = csv.reader(source)
        next(reader, None)
        for row in reader:
            if row[0] != "TopMetal1" or row[3] != "TopMetal1":
                continue
            try:
                ax, ay, bx, by, current = (float(value) for value in (row[1], row[2], row[4], row[5], row[6]))
            except ValueError:
                fail(f"cannot read the line '{','.join(row)}' of {path}")
            if ay != by or not (y0 - 1e-3 <= ay <= y1 + 1e-3):
                continue
            if min(ax, bx) < x0 - 1e-3 or max(ax, bx) > x1 + 1e-3:
                continue
            segments.append((min(ax, bx), max(ax, bx), current if ax < bx else -current))
    if not segments:
        fail(f"no TopMetal1 wire of {path} lies along the bridge at x {x0:.2f} to {x1:.2f}, y {y0:.2f} to {y1:.2f}")
    peak = 0.0
    for step in range(1, int(x1 - x0)):
        x = x0 + step
        peak = max(peak, abs(sum(current for low, high, current in segments if low < x < high)))
    return peak


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat-dir", required=True)
    parser.add_argument("--solve-dir", help="folder of the solve, if not the flat layout's")
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--activity-dir", required=True)
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--landing", required=True, help="the grid stage's landing summary, which lists the bridges")
    args = parser.parse_args()
    solve_dir = args.solve_dir or args.flat_dir
    os.makedirs(args.output_dir, exist_ok=True)

    # instances, their levels, kinds, powers and places
    names = {row["flat"]: row for row in read_tsv(os.path.join(args.flat_dir, "names.tsv"))}
    places = {row["flat"]: tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
              for row in read_tsv(os.path.join(solve_dir, "places.tsv"))}
    top_power = {row["name"]: row for row in read_tsv(os.path.join(args.ir_dir, "calcorr_power.tsv"))}
    partition_power = {row["name"]: row for row in read_tsv(os.path.join(args.ir_dir, "rxquad_power.tsv"))}
    probes = read_tsv(os.path.join(args.flat_dir, "probes.tsv"))
    solve = {}
    with open(os.path.join(solve_dir, "solve.tsv")) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            solve.setdefault(fields[0], []).append(fields[1:])
    virus = {row["level"]: row for row in read_tsv(os.path.join(args.activity_dir, "power.tsv"))}
    copies = sorted(key for key in virus if key.startswith("u_"))
    if not copies:
        fail(f"{args.activity_dir}/power.tsv names no partition copy")

    cells = {}
    for flat, row in names.items():
        if flat not in places:
            fail(f"the solve has no place for {flat}")
        table = top_power if row["level"] == "calcorr" else partition_power
        entry = table.get(row["name"])
        if entry is None:
            fail(f"no power for {row['name']} of {row['level']}")
        power = float(entry["top" if row["level"] == "calcorr" else row["copy"]])
        cells[flat] = {"level": row["level"], "copy": row["copy"], "name": row["name"].replace("\\", ""),
                       "raw": row["name"], "kind": entry["kind"], "power": power, "box": places[flat]}
    for copy in copies:
        if not any(row["copy"] == copy for row in probes):
            fail(f"no landing probe on {copy}")
    origins = {}
    partition_lines = {}
    with open(os.path.join(args.flat_dir, "copies.tsv")) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            origins[row["copy"]] = (float(row["x"]), float(row["y"]))
            partition_lines[row["copy"]] = (float(row["x"]), float(row["y"]), float(row["x"]) + float(row["width"]),
                                            float(row["y"]) + float(row["height"]))

    # drops of each rail
    summary = {"calcorr": [], "rxquad": []}
    drops = {}
    probe_drops = {}
    for net, nominal in RAILS.items():
        by_name, pin_places = voltages(os.path.join(solve_dir, f"{net}_voltage.csv"), nominal)
        missing = [flat for flat in cells if flat not in by_name]
        if missing:
            fail(f"the {net} solve gives no voltage for {len(missing)} cells, {cells[missing[0]]['name']} first")
        drops[net] = {flat: by_name[flat] for flat in cells}
        for flat in cells:
            cells[flat].setdefault("pins", {})[net] = pin_places[flat]
        probe_drops[net] = []
        for row in probes:
            if row["net"] != net:
                continue
            if row["flat"] not in by_name:
                fail(f"the {net} solve gives no voltage for the landing probe {row['flat']}")
            probe_drops[net].append((row["copy"], float(row["x"]), float(row["y"]), by_name[row["flat"]]))

        # A landing probe lies on TopMetal1 under the top's TopVia2, so it must
        # see less drop than every cell of its copy below it.
        for copy in copies:
            landing = min(drop for name, x, y, drop in probe_drops[net] if name == copy)
            best_cell = min(drops[net][flat] for flat, cell in cells.items() if cell["copy"] == copy)
            if landing > best_cell:
                fail(f"{net} landings of {copy} drop {landing * 1e3:.3f} mV, below its best cell's "
                     f"{best_cell * 1e3:.3f} mV, so the probes do not sit on the partition's pins")

    # per-level voltage tables as the solver writes them, with the real names
    for level in ("calcorr", "rxquad"):
        for net, nominal in RAILS.items():
            with open(os.path.join(args.output_dir, f"{level}_{net}.csv"), "w") as target:
                target.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
                for flat, cell in cells.items():
                    if cell["level"] != level:
                        continue
                    name = cell["raw"] if level == "calcorr" else f"{cell['copy']}/{cell['raw']}"
                    terminal, layer, x, y = cell["pins"][net]
                    volts = nominal - drops[net][flat] if net == "VDD" else drops[net][flat]
                    target.write(f"{name},{terminal},{layer},{x:.4f},{y:.4f},{volts:.6f}\n")

    # cells of the strip for the top's pictures
    with open(os.path.join(args.output_dir, "calcorr_cells.tsv"), "w") as target:
        target.write("name\tlevel\tcopy\tkind\tx0\ty0\tx1\ty1\tVDD_drop_V\tVSS_drop_V\tpower_W\n")
        for flat, cell in cells.items():
            target.write("\t".join([cell["name"], cell["level"], cell["copy"], cell["kind"]]
                                   + [f"{value:.3f}" for value in cell["box"]]
                                   + [f"{drops[net][flat]:.4e}" for net in RAILS] + [f"{cell['power']:.4e}"]) + "\n")

    # own part of each partition cell: its drop less the drop at the nearest landing
    own = {net: {} for net in RAILS}
    for net in RAILS:
        for copy in copies:
            landings = [(x, y, drop) for name, x, y, drop in probe_drops[net] if name == copy]
            for flat, cell in cells.items():
                if cell["copy"] != copy:
                    continue
                x0, y0, x1, y1 = cell["box"]
                cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
                nearest = min(landings, key=lambda point: (point[0] - cx) ** 2 + (point[1] - cy) ** 2)
                own[net][flat] = (drops[net][flat] - nearest[2], nearest)

    die = [float(value) for value in solve["die"][0]] if "die" in solve else None
    if die is None:
        fail(f"{solve_dir}/solve.tsv gives no die")
    for line in solve.get("resistance", []):
        summary["calcorr"].append(["resistance"] + line)
    sheet = [line for line in solve.get("resistance", []) if line[0] == "TopMetal1"]
    if len(sheet) != 1:
        fail(f"{solve_dir}/solve.tsv gives no resistance for TopMetal1")
    sheet_resistance = float(sheet[0][-1])
    bridges = read_bridges(args.landing)
    summary["calcorr"].append(["level", "calcorr"])
    summary["calcorr"].append(["die"] + [f"{value:.3f}" for value in die])
    total = sum(cell["power"] for cell in cells.values())
    summary["calcorr"].append(["power_W", f"{total:.6e}"])
    summary["calcorr"].append(["own_power_W", f"{sum(c['power'] for c in cells.values() if c['level'] == 'calcorr'):.6e}"])
    summary["calcorr"].append(["played_power_W", virus["top"]["power_W"]])
    for copy in copies:
        played = float(virus[copy]["power_W"])
        used = sum(c["power"] for c in cells.values() if c["copy"] == copy)
        box = partition_lines[copy]
        summary["calcorr"].append(["copy", copy, f"{used:.6e}", f"{played:.6e}"] + [f"{value:.3f}" for value in box])

    for net, nominal in RAILS.items():
        sources = read_sources(first_source(solve, net))
        summary["calcorr"].append([f"{net}_sources", first_source(solve, net)])

        # worst cell of the strip, and the top's own worst
        worst = max(cells, key=lambda flat: drops[net][flat])
        top_worst = max((flat for flat in cells if cells[flat]["level"] == "calcorr"), key=lambda flat: drops[net][flat])
        pin_worst = max(probe_drops[net], key=lambda probe: probe[3])
        for key, flat in ((f"{net}_worst", worst), (f"{net}_top_worst", top_worst)):
            cell = cells[flat]
            x0, y0, x1, y1 = cell["box"]
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            nearest = min(sources, key=lambda source: math.hypot(source[0] - cx, source[1] - cy))
            near = [other for other in cells.values()
                    if math.hypot(max(other["box"][0] - cx, 0, cx - other["box"][2]),
                                  max(other["box"][1] - cy, 0, cy - other["box"][3])) <= NEAR_UM]
            counts = {}
            for other in near:
                counts[other["kind"]] = counts.get(other["kind"], 0) + 1
            summary["calcorr"].append([key, cell["name"], cell["level"], cell["copy"], cell["kind"], f"{cx:.3f}",
                                       f"{cy:.3f}", f"{drops[net][flat]:.6e}", f"{cell['power']:.6e}",
                                       f"{nearest[0]:.3f}", f"{math.hypot(nearest[0] - cx, nearest[1] - cy):.3f}",
                                       " ".join(f"{kind} {count}" for kind, count in sorted(counts.items())),
                                       f"{sum(other['power'] for other in near):.6e}"])
        summary["calcorr"].append([f"{net}_worst_V", f"{drops[net][worst]:.6e}"])
        summary["calcorr"].append([f"{net}_worst_pin", cells[worst]["name"],
                                   *[f"{(a + b) / 2:.3f}" for a, b in zip(cells[worst]["box"][:2], cells[worst]["box"][2:])],
                                   f"{drops[net][worst]:.6e}"])
        summary["calcorr"].append([f"{net}_landing_worst", pin_worst[0], f"{pin_worst[1]:.3f}", f"{pin_worst[2]:.3f}",
                                   f"{pin_worst[3]:.6e}"])
        summary["calcorr"].append([f"{net}_average_V",
                                   f"{sum(drops[net].values()) / len(drops[net]):.6e}"])

        # each copy: the drop at its landings and its own part
        for copy in copies:
            landing = [drop for name, x, y, drop in probe_drops[net] if name == copy]
            part = max((flat for flat in own[net] if cells[flat]["copy"] == copy), key=lambda flat: own[net][flat][0])
            cell_worst = max((flat for flat in cells if cells[flat]["copy"] == copy), key=lambda flat: drops[net][flat])
            value, (lx, ly, ldrop) = own[net][part]
            x0, y0, x1, y1 = cells[part]["box"]
            summary["calcorr"].append([f"{net}_partition", copy, f"{min(landing):.6e}", f"{max(landing):.6e}",
                                       f"{drops[net][cell_worst]:.6e}", cells[cell_worst]["name"],
                                       f"{value:.6e}", cells[part]["name"], f"{(x0 + x1) / 2:.3f}",
                                       f"{(y0 + y1) / 2:.3f}", f"{lx:.3f}", f"{ly:.3f}", f"{ldrop:.6e}"])

        # ends and crossings
        width = die[2] - die[0]
        edges = [0.0, 100.0, width / 6] + [width * k / 6 for k in range(2, 6)] + [5400.0, width]
        labels = ["west end"] + [f"crossing {k}" for k in range(1, 7)] + ["east end"]
        for label, low, high in zip(labels, edges[:-1], edges[1:]):
            inside = [flat for flat, cell in cells.items() if low <= (cell["box"][0] + cell["box"][2]) / 2 < high]
            if not inside:
                fail(f"no cell lies between x = {low:.1f} and {high:.1f} um")
            flat = max(inside, key=lambda flat: drops[net][flat])
            cell = cells[flat]
            summary["calcorr"].append([f"{net}_region", label, f"{low:.1f}", f"{high:.1f}", f"{drops[net][flat]:.6e}",
                                       cell["name"], cell["copy"], f"{(cell['box'][0] + cell['box'][2]) / 2:.1f}",
                                       f"{(cell['box'][1] + cell['box'][3]) / 2:.1f}"])

        # taps
        currents = tap_currents(os.path.join(solve_dir, f"{net}_current.csv"), "TopMetal2", sources)
        expected = total / RAILS["VDD"]
        if abs(sum(currents) / expected - 1.0) > 0.02:
            fail(f"the {net} taps carry {sum(currents) * 1e3:.2f} mA, against {expected * 1e3:.2f} mA drawn")
        for (x, y, size, _), current in zip(sources, currents):
            summary["calcorr"].append([f"{net}_tap", f"{x:.3f}", f"{y:.3f}", f"{current:.6e}"])

        # bridges: the peak current along each, and the drop that it gives
        # over the bridge's whole length as an upper bound
        for bridge_net, bx0, by0, bx1, by1 in bridges:
            if bridge_net != net:
                continue
            current = bridge_current(os.path.join(solve_dir, f"{net}_current.csv"), (bx0, by0, bx1, by1))
            drop = current * sheet_resistance * (bx1 - bx0) / (by1 - by0)
            summary["calcorr"].append([f"{net}_bridge", f"{bx0:.3f}", f"{by0:.3f}", f"{bx1:.3f}", f"{by1:.3f}",
                                       f"{current:.6e}", f"{drop:.6e}"])

    # the partition's own map, of the copy with the largest own part of each rail
    partition = summary["rxquad"]
    partition.append(["level", "rxquad"])
    box = partition_lines[copies[0]]
    partition.append(["die", "0.000", "0.000", f"{box[2] - box[0]:.3f}", f"{box[3] - box[1]:.3f}"])
    chosen = {}
    for net in RAILS:
        copy = max(copies, key=lambda name: max(own[net][flat][0] for flat in own[net] if cells[flat]["copy"] == name))
        chosen[net] = copy
        cx, cy = origins[copy]
        flat = max((flat for flat in own[net] if cells[flat]["copy"] == copy), key=lambda flat: own[net][flat][0])
        x0, y0, x1, y1 = cells[flat]["box"]
        partition.append([f"{net}_copy", copy])
        partition.append([f"{net}_worst_V", f"{own[net][flat][0]:.6e}"])
        partition.append([f"{net}_worst_pin", cells[flat]["name"], f"{(x0 + x1) / 2 - cx:.3f}", f"{(y0 + y1) / 2 - cy:.3f}",
                          f"{own[net][flat][0]:.6e}"])
        with open(os.path.join(args.output_dir, f"rxquad_landings_{net}.txt"), "w") as target:
            for name, x, y, drop in probe_drops[net]:
                if name == copy:
                    target.write(f"{x - cx:.3f}, {y - cy:.3f}, 4.400, {RAILS[net]:.2f}\n")
        partition.append([f"{net}_sources", os.path.join(args.output_dir, f"rxquad_landings_{net}.txt")])
    partition.append(["power_W", f"{max(float(virus[copy]['power_W']) for copy in copies):.6e}"])
    with open(os.path.join(args.output_dir, "rxquad_cells.tsv"), "w") as target:
        target.write("name\tkind\tx0\ty0\tx1\ty1\tVDD_drop_V\tVSS_drop_V\tpower_W\n")
        by_copy = {}
        for flat, cell in cells.items():
            if cell["copy"] != "-":
                by_copy[(cell["copy"], cell["raw"])] = flat
        for flat, cell in cells.items():
            if cell["copy"] != chosen["VDD"]:
                continue
            cx, cy = origins[cell["copy"]]
            other = by_copy[(chosen["VSS"], cell["raw"])]
            x0, y0, x1, y1 = cell["box"]
            target.write("\t".join([cell["name"], cell["kind"], f"{x0 - cx:.3f}", f"{y0 - cy:.3f}", f"{x1 - cx:.3f}",
                                    f"{y1 - cy:.3f}", f"{max(own['VDD'][flat][0], 0.0):.4e}",
                                    f"{max(own['VSS'][other][0], 0.0):.4e}", f"{cell['power']:.4e}"]) + "\n")

    for level, lines in summary.items():
        with open(os.path.join(args.output_dir, f"{level}_summary.tsv"), "w") as target:
            for line in lines:
                target.write("\t".join(line) + "\n")
    worst = {net: max(drops[net].values()) for net in RAILS}
    print(f"PASS: {len(cells)} cells mapped, worst drop VDD {worst['VDD'] * 1e3:.3f} mV, VSS {worst['VSS'] * 1e3:.3f} mV")


def first_source(solve, net):
    key = f"{net}_sources"
    if key not in solve:
        fail(f"the solve names no sources of {net}")
    return solve[key][0][0]


if __name__ == "__main__":
    main()
