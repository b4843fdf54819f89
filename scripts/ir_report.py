#!/usr/bin/env python3

import argparse
import csv
import math
import os
import sys
import textwrap

SUPPLY = 1.2
RAILS = ("VDD", "VSS")
KIND_NAMES = {
    "register": ("register", "registers"), "clock_buffer": ("clock buffer", "clock buffers"),
    "clock_gate": ("clock gate", "clock gates"), "logic": ("logic cell", "logic cells"),
    "fill": ("fill cell", "fill cells"), "macro": ("macro", "macros"),
}


def read_summary(path):
    summary = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            summary.setdefault(fields[0], []).append(fields[1:])
    for key in ("level", "power_W", "busiest", "die") + tuple(
            f"{rail}_{item}" for rail in RAILS
            for item in ("worst_V", "average_V", "worst_pin", "near_counts", "near_power_W", "nearest_source")):
        if key not in summary:
            sys.exit(f"FAIL: {path} has no {key}")
    return summary


def first(summary, key):
    return summary[key][0]


def number(summary, key):
    return float(first(summary, key)[0])


def counts_text(field):
    words = field.split()
    pairs = dict(zip(words[0::2], (int(count) for count in words[1::2])))
    order = ("register", "clock_buffer", "clock_gate", "logic", "fill", "macro")
    return ", ".join(f"{pairs[kind]} {KIND_NAMES[kind][pairs[kind] != 1]}" for kind in order if pairs.get(kind))


def table(headings, rows):
    cells = [headings] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def macros(summary):
    found = []
    for fields in summary.get("macro", []):
        name, master, vdd, vss, power, x0, y0, x1, y1 = fields
        found.append({"name": name, "master": master, "VDD": float(vdd), "VSS": float(vss), "power": float(power),
                      "box": tuple(float(value) for value in (x0, y0, x1, y1))})
    return found


def pin_edges(summary):
    found = []
    for fields in summary.get("pin_edge", []):
        name, vdd, vss, power, counts, box = fields
        found.append({"name": name, "VDD": float(vdd), "VSS": float(vss), "power": float(power),
                      "counts": counts, "box": tuple(float(value) for value in box.split())})
    return found


def distance_to_box(x, y, box):
    x0, y0, x1, y1 = box
    return math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1))


def top_region(x, y, partitions):
    boxes = [partition["box"] for partition in partitions]
    if y < min(box[1] for box in boxes):
        return "the south band"
    if y > max(box[3] for box in boxes):
        return "the north band"
    if x < min(box[0] for box in boxes):
        return "the west end"
    if x > max(box[2] for box in boxes):
        return "the east end"
    return "a channel"


def signoff_rail(directory, level, rail, cell):
    folder = os.path.join(directory, level)
    log = os.path.join(folder, "ir", f"{rail}.log")
    voltages = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    powers = os.path.join(folder, "power", "instances.tsv")
    if not all(os.path.isfile(path) for path in (log, voltages, powers)):
        return None
    figures = {}
    with open(log) as source:
        for line in source:
            for key, label in (("worst", "Worstcase IR drop"), ("power", "Total power"), ("supply", "Supply voltage")):
                if line.startswith(label):
                    figures[key] = float(line.split(":")[1].split()[0])
    if set(figures) != {"worst", "power", "supply"}:
        sys.exit(f"FAIL: cannot read {log}")
    nominal = figures["supply"] if rail == "VDD" else 0.0
    with open(voltages) as source:
        for row in csv.DictReader(source):
            if row["Instance"].replace("\\", "") == cell:
                figures["at_cell"] = max(figures.get("at_cell", 0.0), abs(float(row["Voltage"]) - nominal))
    with open(powers) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            if row["instance"].replace("\\", "") == cell:
                figures["cell_power"] = float(row["total_w"])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--pictures", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    top = read_summary(args.top)
    part = read_summary(args.partition)
    levels = (("calcorr", top), ("rxquad", part))
    top_macros = macros(top)
    partitions = [macro for macro in top_macros if macro["master"] == "rxquad"]
    if not partitions:
        sys.exit(f"FAIL: {args.top} lists no partition")
    busiest = first(top, "busiest")[0]

    out = []
    out.append("Static IR drop at the power-virus activity")
    out.append("=" * len(out[0]))
    out.append("")
    out.append(f"Written by scripts/ir_report.py for ``{args.target}`` at commit {args.commit}.")
    out.append("")

    # method
    busiest_power = next(p["power"] for p in partitions if p["name"] == busiest)
    low = min(p["power"] for p in partitions)
    out.append(
        "The testbench's power-virus run (full-scale uncorrelated noise on every input, dwell 512, readout "
        "streaming) is played on the flat routed netlist at the typical corner. The activity of its second "
        "Walsh cycle, the window of the power check, is written as SAIF for the top and for the busiest "
        f"partition copy, {busiest} at {busiest_power * 1e3:.2f} mW. The four copies lie between "
        f"{low * 1e3:.2f} and {busiest_power * 1e3:.2f} mW, within {(busiest_power / low - 1) * 100:.1f}%, "
        "because each receives the same full-scale noise. Each level's routed database is solved with "
        "that activity, its extracted parasitics and the kit's layer resistances. The top is fed at its six "
        "TopMetal2 taps per rail and holds each partition as a macro at that copy's own virus power. The "
        "partition is fed where the top's TopMetal2 straps land on its TopMetal1 pins, as it is joined "
        "from above.")
    out.append("")
    out.append(
        "The SAIF files are build/ir/activity/calcorr.saif.gz and rxquad.saif.gz, and each loads with "
        "``read_saif -scope`` and the level's name. On them the timer gives the top's cells "
        f"{number(top, 'own_power_W') * 1e3:.2f} mW and the partition's {number(part, 'own_power_W') * 1e3:.2f} "
        f"mW, against {number(top, 'played_power_W') * 1e3:.2f} and {number(part, 'played_power_W') * 1e3:.2f} "
        "mW from the played energy, because it shares a cell's internal power among its inputs by their "
        "activity.")
    out.append("")

    # worst points
    out.append("Worst points")
    out.append("------------")
    out.append("")
    rows = []
    for level, summary in levels:
        for rail in RAILS:
            worst = number(summary, f"{rail}_worst_V")
            name, x, y, _ = first(summary, f"{rail}_worst_pin")
            source = first(summary, f"{rail}_nearest_source")
            place = f"{float(x):.1f}, {float(y):.1f}"
            if f"{rail}_worst_in_macro" in summary:
                place = "macro's supply pins"
            rows.append([level, rail, f"{number(summary, 'power_W') * 1e3:.1f}", f"{worst * 1e3:.3f}",
                         f"{worst / SUPPLY * 100:.3f}", f"{number(summary, f'{rail}_average_V') * 1e3:.3f}",
                         place, f"{float(source[0]):.0f}", f"``{name}``"])
    out.append(table(["Level", "Rail", "Power (mW)", "Worst (mV)", "Worst (%)", "Mean (mV)", "Place (um)",
                      "Source (um)", "Cell at the worst point"], rows))
    out.append("")
    out.append("Source is the distance from the worst point to the nearest tap at the top, and to the nearest "
               "strap landing in the partition.")
    out.append("")

    rows = []
    for level, summary in levels:
        for rail in RAILS:
            named = first(summary, f"{rail}_near_named")
            named = named[0].split() if named and named[0] else []
            names = ", ".join(f"``{entry.split(':')[1]}``" for entry in named) or "none"
            rows.append([level, rail, counts_text(first(summary, f"{rail}_near_counts")[0]),
                         f"{number(summary, f'{rail}_near_power_W') * 1e6:.0f}", names])
    out.append("Within 20 um of each worst point:")
    out.append("")
    out.append(table(["Level", "Rail", "Cells", "Power (uW)", "Macros and clock buffers"], rows))
    out.append("")

    # where the peaks lie
    sentences = []
    top_cells = {}
    for rail in RAILS:
        top_cells.setdefault(first(top, f"{rail}_worst_pin")[0], []).append(rail)
    for cell, rails in top_cells.items():
        name, x, y, _ = first(top, f"{rails[0]}_worst_pin")
        x, y = float(x), float(y)
        source = first(top, f"{rails[0]}_nearest_source")
        region = top_region(x, y, partitions)
        sentence = (f"The top's worst {' and '.join(rails)} point lies at ``{cell}`` in {region}, "
                    f"{abs(x - float(source[1])):.0f} um along the strip from the tap at x = {float(source[1]):.1f} um")
        below = [p for p in partitions if p["box"][0] <= x <= p["box"][2]]
        if region in ("the south band", "the north band") and below:
            centre = (below[0]["box"][0] + below[0]["box"][2]) / 2
            sentence += (f" and {abs(x - centre):.0f} um from the centre line of ``{below[0]['name']}``, where "
                         "the band is farthest from the channels that feed it")
        sentences.append(sentence + ".")
    edges = pin_edges(part)
    at_back = []
    for rail in RAILS:
        name, x, y, _ = first(part, f"{rail}_worst_pin")
        x, y = float(x), float(y)
        memory = min(macros(part), key=lambda macro: distance_to_box(x, y, macro["box"]))
        edge = next(edge for edge in edges if edge["name"] == memory["name"])
        if distance_to_box(x, y, memory["box"]) <= 20.0 and distance_to_box(x, y, edge["box"]) > 40.0:
            at_back.append(rail)
            sentences.append(
                f"The partition's worst {rail} point lies "
                f"{distance_to_box(x, y, memory['box']):.0f} um from the back of ``{memory['name']}``, "
                "away from its pin edge, where the Metal1 rails end at the memory's halo.")
        else:
            sentences.append(
                f"The partition's worst {rail} point lies {distance_to_box(x, y, edge['box']):.0f} um from the "
                f"pin edge of ``{memory['name']}``.")
    out.append(" ".join(sentences))
    out.append("")

    # named risk
    out.append("Memory pin edges")
    out.append("----------------")
    out.append("")
    rows = []
    for level, summary in levels:
        for edge in pin_edges(summary):
            counts = dict(zip(edge["counts"].split()[0::2], edge["counts"].split()[1::2]))
            rows.append([level, f"``{edge['name']}``", f"{edge['VDD'] * 1e3:.3f}", f"{edge['VSS'] * 1e3:.3f}",
                         counts.get("register", "0"), counts.get("clock_buffer", "0"), f"{edge['power'] * 1e6:.0f}"])
    out.append("The plan (Power grid) expects the current to peak midway between the taps, where the last "
               "clock buffers stand beside each memory's read-add-write loop on its pin edge. The strip below "
               "reaches 40 um out from each pin edge, past the halo and the hold-buffer rows.")
    out.append("")
    out.append(table(["Level", "Memory", "VDD (mV)", "VSS (mV)", "Registers", "Clock buffers", "Power (uW)"],
                     rows))
    out.append("")
    strip_worst = {level: max(max(edge["VDD"], edge["VSS"]) for edge in pin_edges(summary))
                   for level, summary in levels}
    level_worst = {level: max(number(summary, f"{rail}_worst_V") for rail in RAILS) for level, summary in levels}
    out.append(
        f"The pin edges see at most {strip_worst['rxquad'] * 1e3:.3f} mV in the partition, against its worst of "
        f"{level_worst['rxquad'] * 1e3:.3f} mV, and {strip_worst['calcorr'] * 1e3:.3f} mV at the top, against "
        f"{level_worst['calcorr'] * 1e3:.3f} mV. The top's grid gives the partitions' supply pins "
        f"{min(min(p['VDD'], p['VSS']) for p in partitions) * 1e3:.2f} to "
        f"{max(max(p['VDD'], p['VSS']) for p in partitions) * 1e3:.2f} mV.")
    out.append("")
    rows = [[f"``{p['name']}``", f"{p['power'] * 1e3:.2f}", f"{p['VDD'] * 1e3:.3f}", f"{p['VSS'] * 1e3:.3f}"]
            for p in partitions]
    out.append(table(["Copy", "Virus power (mW)", "VDD at its pins (mV)", "VSS at its pins (mV)"], rows))
    out.append("")
    out.append("The solver spreads a macro's power over its supply pins and reports the worst of them.")
    out.append("")

    # margin
    out.append("Margin")
    out.append("------")
    out.append("")
    out.append(f"Static drop is linear in current, so the drops at {args.factor:g} times the virus power are "
               "the ones above scaled by that factor. A partition's cells see the top's drop at that copy's "
               "supply pins and the partition's own worst on top of it. The top's own cells see the top's drop "
               "alone.")
    out.append("")
    rows = []
    failures = []
    verdicts = []
    block_worst = []
    for rail in RAILS:
        at_pins = max(p[rail] for p in partitions)
        own = number(part, f"{rail}_worst_V")
        stacked = (at_pins + own) * args.factor
        alone = number(top, f"{rail}_worst_V") * args.factor
        rows.append([rail, f"{at_pins * 1e3:.3f}", f"{own * 1e3:.3f}", f"{stacked * 1e3:.3f}",
                     f"{stacked / SUPPLY * 100:.3f}", f"{alone * 1e3:.3f}", f"{alone / SUPPLY * 100:.3f}"])
        verdicts.append(f"{rail} {stacked * 1e3:.2f} mV ({stacked / SUPPLY * 100:.3f}%) with both levels, "
                        f"{alone * 1e3:.2f} mV ({alone / SUPPLY * 100:.3f}%) in the top's own cells")
        # the worst cell of the whole block on this rail, and where it lies
        if alone >= stacked:
            name, x, y, _ = first(top, f"{rail}_worst_pin")
            x, y = float(x), float(y)
            block_worst.append(f"{rail} {alone / SUPPLY * 100:.3f}% at the top's ``{name}`` "
                               f"({x:.0f}, {y:.0f}) um, in {top_region(x, y, partitions)}")
        else:
            copy = max(partitions, key=lambda p: p[rail])
            name, x, y, _ = first(part, f"{rail}_worst_pin")
            x, y = float(x) + copy["box"][0], float(y) + copy["box"][1]
            block_worst.append(f"{rail} {stacked / SUPPLY * 100:.3f}% at ``{name}`` of ``{copy['name']}`` "
                               f"({x:.0f}, {y:.0f}) um")
        for where, value in (("with both levels", stacked), ("in the top's own cells", alone)):
            if value / SUPPLY * 100 > args.limit_pct:
                failures.append(f"{rail} {value * 1e3:.2f} mV ({value / SUPPLY * 100:.3f}%) {where} "
                                f"is above {args.limit_pct:g}%")
    out.append(table(["Rail", "Top at the pins (mV)", "Partition (mV)", f"Both x {args.factor:g} (mV)",
                      "Both (%)", f"Top alone x {args.factor:g} (mV)", "Top alone (%)"], rows))
    out.append("")
    out.append("The worst cell of the block on each rail, at that power: " + "; ".join(block_worst) + ".")
    out.append("")
    if failures:
        out.append("The margin is not met: " + ", ".join(failures) + ".")
    else:
        out.append(f"Both rails meet the specification's {args.limit_pct:g}% per rail.")
    out.append("")

    # resistances
    out.append("Layer resistances")
    out.append("-----------------")
    out.append("")
    out.append("The routed database holds the routing estimates' wire values as sheet resistances, so the kit's "
               "are put back before the solve. The figures are ohms per square, or per cut.")
    out.append("")
    rows = [[name, f"{float(database):.4g}", f"{float(kit):.4g}"] for name, database, kit in top.get("resistance", [])
            if float(database) != float(kit)]
    out.append(table(["Layer", "Database", "Kit"], rows))
    out.append("")

    # sign-off
    out.append("Sign-off")
    out.append("--------")
    out.append("")
    rows = []
    missing = []
    for level, summary in levels:
        for rail in RAILS:
            cell = first(summary, f"{rail}_worst_pin")[0]
            figures = signoff_rail(args.signoff_dir, level, rail, cell)
            if figures is None:
                missing.append(f"{level} {rail}")
                continue
            rows.append([level, rail, f"{figures['power'] * 1e3:.1f}", f"{figures['worst'] * 1e3:.3f}",
                         f"{number(summary, 'power_W') * 1e3:.1f}", f"{number(summary, f'{rail}_worst_V') * 1e3:.3f}",
                         f"{figures['at_cell'] * 1e3:.3f}" if "at_cell" in figures else "-",
                         f"{figures['cell_power'] * 1e6:.1f}" if "cell_power" in figures else "-",
                         f"{number(summary, f'{rail}_worst_power_W') * 1e6:.1f}"])
    if rows:
        out.append("The sign-off solves each level on activity of its own. The last three columns compare both "
                   "solves at the cell of the worst point here.")
        out.append("")
        out.append(table(["Level", "Rail", "Sign-off (mW)", "Sign-off (mV)", "Here (mW)", "Here (mV)",
                          "Sign-off at the cell (mV)", "Cell power, sign-off (uW)", "Cell power, here (uW)"], rows))
        out.append("")
    compared = {}
    for row in rows:
        if row[6] != "-":
            compared.setdefault(row[0], []).append(float(row[5]) / float(row[6]))
    if "calcorr" in compared and "rxquad" in compared:
        top_low, top_high = min(compared["calcorr"]), max(compared["calcorr"])
        part_low, part_high = min(compared["rxquad"]), max(compared["rxquad"])
        out.append(
            f"At the cells of the worst points here, the top's drop is {top_low:.2f} to {top_high:.2f} times the "
            f"sign-off's and the partition's {part_low:.2f} to {part_high:.2f} times, with the cell powers "
            "given above.")
        if len(at_back) == len(RAILS):
            out[-1] += (" The partition's worst points sit where Metal1 rails end beside a memory, so they "
                        "follow each solve's Metal1 and via resistances more than the power.")
        out.append("")
    if missing:
        out.append(f"No sign-off solve was found under {args.signoff_dir} for " + ", ".join(missing) + ".")
        out.append("")

    if args.pictures:
        out.append("Pictures")
        out.append("--------")
        out.append("")
        for picture in args.pictures:
            out.append(f"- ``{picture}``")
        out.append("")

    text = [line if "\n" in line else textwrap.fill(line, 79, break_long_words=False, break_on_hyphens=False)
            for line in out]
    with open(args.output, "w") as target:
        target.write("\n".join(text) + "\n")

    if failures:
        print("FAIL: " + ", ".join(failures) + f", at {args.factor:g} times the virus power")
        sys.exit(1)
    print("PASS: " + "; ".join(verdicts) + f", at {args.factor:g} times the virus power against "
          f"{args.limit_pct:g}%")
    print("worst cell of the block: " + "; ".join(block_worst))


if __name__ == "__main__":
    main()
