#!/usr/bin/env python3

import argparse
import csv
import os
import sys
import textwrap
import tomllib

SUPPLY = 1.2
RAILS = ("VDD", "VSS")
KIND_NAMES = {
    "register": ("register", "registers"), "clock_buffer": ("clock buffer", "clock buffers"),
    "clock_gate": ("clock gate", "clock gates"), "logic": ("logic cell", "logic cells"),
    "macro": ("macro", "macros"),
}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_summary(path, keys):
    summary = {}
    try:
        with open(path) as source:
            for line in source:
                fields = line.rstrip("\n").split("\t")
                summary.setdefault(fields[0], []).append(fields[1:])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for key in keys:
        if key not in summary:
            fail(f"{path} has no {key}")
    return summary


def share(limits_path):
    try:
        limits = tomllib.load(open(limits_path, "rb"))
        return float(limits["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the IR share of {limits_path}: {error}")


def pct(volts, factor=1.0):
    return volts * factor / SUPPLY * 100


def counts_text(field):
    words = field.split()
    pairs = dict(zip(words[0::2], (int(count) for count in words[1::2])))
    return ", ".join(f"{pairs[kind]} {KIND_NAMES[kind][pairs[kind] != 1]}" for kind in KIND_NAMES if pairs.get(kind))


def table(headings, rows):
    cells = [headings] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def signoff_worst(directory, level, rail):
    log = os.path.join(directory, level, "ir", f"{rail}.log")
    if not os.path.isfile(log):
        return None
    figures = {}
    with open(log) as source:
        for line in source:
            for key, label in (("worst", "Worstcase IR drop"), ("power", "Total power")):
                if line.startswith(label):
                    figures[key] = float(line.split(":")[1].split()[0])
    if set(figures) != {"worst", "power"}:
        fail(f"cannot read {log}")
    return figures


def signoff_at(directory, rail, cell):
    path = os.path.join(directory, "calcorr", "ir", f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        return None
    nominal = SUPPLY if rail == "VDD" else 0.0
    found = None
    with open(path) as source:
        for row in csv.DictReader(source):
            if row["Instance"].replace("\\", "") == cell:
                drop = abs(float(row["Voltage"]) - nominal)
                found = drop if found is None else max(found, drop)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--partition-limits", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--cell-goal-pct", type=float, default=1.0)
    parser.add_argument("--top-goal-pct", type=float, default=1.0)
    parser.add_argument("--pictures", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    keys = ["level", "die", "power_W", "own_power_W", "played_power_W", "copy"] + [
        f"{rail}_{item}" for rail in RAILS
        for item in ("worst", "top_worst", "landing_worst", "partition", "region", "tap", "sources", "bridge")]
    top = read_summary(args.top, keys)
    part = read_summary(args.partition, ["level"] + [f"{rail}_copy" for rail in RAILS])
    top_share = share(args.top_limits)
    partition_share = share(args.partition_limits)
    factor = args.factor

    copies = [{"name": name, "power": float(power), "played": float(played)}
              for name, power, played, *_ in top["copy"]]
    worst = {rail: top[f"{rail}_worst"][0] for rail in RAILS}
    top_worst = {rail: top[f"{rail}_top_worst"][0] for rail in RAILS}
    landing_worst = {rail: top[f"{rail}_landing_worst"][0] for rail in RAILS}
    per_copy = {rail: {fields[0]: fields for fields in top[f"{rail}_partition"]} for rail in RAILS}
    for rail in RAILS:
        if sorted(per_copy[rail]) != sorted(copy["name"] for copy in copies):
            fail(f"{args.top} gives no {rail} figures of every copy")

    out = []
    out.append("Static IR drop at the power-virus activity")
    out.append("=" * len(out[0]))
    out.append("")
    out.append(f"Written by scripts/ir_report.py for ``{args.target}`` at commit {args.commit}.")
    out.append("")

    # method
    low = min(copy["played"] for copy in copies)
    high = max(copy["played"] for copy in copies)
    out.append(
        "The testbench's power-virus run (full-scale uncorrelated noise on every input, dwell 512, readout "
        "streaming) is played on the flat routed netlist at the typical corner. The activity of its second "
        "Walsh cycle, the window of the power check, is written as SAIF for the top and for each partition "
        f"copy, whose powers lie between {low * 1e3:.2f} and {high * 1e3:.2f} mW. Each level's timer session "
        "reads its own routed database, extracted parasitics and SAIF, and gives every cell its power, each "
        "copy on its own activity.")
    out.append("")
    out.append(
        "Both levels are solved as one grid per rail. The top's routed layout holds each copy's cells and "
        "supply wiring in place of the copy, so a copy's Metal5 and TopMetal1 grid joins its supply pins "
        "as drawn, and the top's TopMetal2 lands on them through its own TopVia2. Fill, decap and antenna "
        "cells are left out. Each rail is fed at its six taps, each over a square as wide as the TopMetal2 "
        "landing stripe under it, with the kit's layer resistances. A zero-power probe sits on TopMetal1 "
        "under every TopVia2 where the top lands on a copy, and gives the drop at the copy's supply pins.")
    out.append("")
    out.append(
        f"On the SAIF the timer gives the top's cells {float(top['own_power_W'][0][0]) * 1e3:.2f} mW against "
        f"{float(top['played_power_W'][0][0]) * 1e3:.2f} mW from the played energy, and the copies "
        f"{min(copy['power'] for copy in copies) * 1e3:.2f} to {max(copy['power'] for copy in copies) * 1e3:.2f} "
        "mW, because it shares a cell's internal power among its inputs by their activity. The solve "
        f"draws {float(top['power_W'][0][0]) * 1e3:.2f} mW in all.")
    out.append("")

    # worst cells
    out.append("Worst cells")
    out.append("-----------")
    out.append("")
    rows = []
    for rail in RAILS:
        for label, fields in (("strip", worst[rail]), ("top's own", top_worst[rail])):
            name, level, copy, kind, x, y, drop, power, tap_x, distance, counts, near_power = fields
            where = level if copy == "-" else f"{level} ({copy})"
            rows.append([rail, label, f"``{name}``", where, f"{float(x):.1f}, {float(y):.1f}",
                         f"{float(drop) * 1e3:.3f}", f"{pct(float(drop), factor):.3f}",
                         f"{float(distance):.0f}", counts_text(counts), f"{float(near_power) * 1e6:.0f}"])
    out.append(f"Drops are at the virus power, and the percentages at {factor:g} times it. The last columns "
               f"give the distance to the nearest tap and the cells within 20 um.")
    out.append("")
    out.append(table(["Rail", "Over", "Cell", "Level", "Place (um)", "Drop (mV)", f"x {factor:g} (%)",
                      "Tap (um)", "Cells within 20 um", "Their power (uW)"], rows))
    out.append("")

    # levels' shares
    out.append("Shares of the levels")
    out.append("--------------------")
    out.append("")
    out.append(
        f"The top's own drop is the worst over its own cells and the copies' supply pins, against its share "
        f"of {top_share:g}% at the virus power. A partition cell's own part is its drop less the drop at the "
        f"nearest landing on its copy, against the partition's share of {partition_share:g}%.")
    out.append("")
    rows = []
    top_own = {}
    partition_own = {}
    for rail in RAILS:
        own_cells = float(top_worst[rail][6])
        pins = float(landing_worst[rail][3])
        top_own[rail] = max(own_cells, pins)
        copy_name = max(per_copy[rail], key=lambda name: float(per_copy[rail][name][5]))
        partition_own[rail] = (float(per_copy[rail][copy_name][5]), copy_name, per_copy[rail][copy_name][6])
        rows.append([rail, f"{own_cells * 1e3:.3f}", f"{pins * 1e3:.3f} (``{landing_worst[rail][0]}``)",
                     f"{pct(top_own[rail]):.3f}", f"{partition_own[rail][0] * 1e3:.3f} (``{copy_name}``)",
                     f"{pct(partition_own[rail][0]):.3f}"])
    out.append(table(["Rail", "Top's cells (mV)", "Copies' pins (mV)", "Top's own (%)", "Partition's own (mV)",
                      "Partition's own (%)"], rows))
    out.append("")
    rows = []
    for copy in copies:
        row = [f"``{copy['name']}``", f"{copy['power'] * 1e3:.2f}"]
        for rail in RAILS:
            fields = per_copy[rail][copy["name"]]
            row += [f"{float(fields[1]) * 1e3:.3f} to {float(fields[2]) * 1e3:.3f}", f"{float(fields[3]) * 1e3:.3f}",
                    f"{float(fields[5]) * 1e3:.3f}"]
        rows.append(row)
    out.append(table(["Copy", "Power (mW)", "VDD pins (mV)", "VDD cells (mV)", "VDD own (mV)", "VSS pins (mV)",
                      "VSS cells (mV)", "VSS own (mV)"], rows))
    out.append("")
    out.append("Pins give the least and most drop over a copy's landings, cells the worst cell of the copy.")
    out.append("")

    # ends and crossings
    out.append("Ends and crossings")
    out.append("------------------")
    out.append("")
    out.append(
        "Each crossing of the chip's strap pairs spans a sixth of the strip around its taps. The west end "
        "(x below 100 um) and east end (x above 5,400 um) are the top's own area beyond the outer copies, "
        "and the first and sixth crossings are given without them.")
    out.append("")
    regions = {rail: top[f"{rail}_region"] for rail in RAILS}
    rows = []
    for index, fields in enumerate(regions["VDD"]):
        other = regions["VSS"][index]
        row = [fields[0], f"{float(fields[1]):.0f} to {float(fields[2]):.0f}"]
        for values in (fields, other):
            drop = float(values[3])
            place = values[4] if values[5] == "-" else f"{values[4]} of {values[5]}"
            row += [f"{drop * 1e3:.3f}", f"{pct(drop, factor):.3f}", f"``{place}``"]
        rows.append(row)
    out.append(table(["Region", "x (um)", "VDD (mV)", f"x {factor:g} (%)", "VDD worst cell", "VSS (mV)",
                      f"x {factor:g} (%)", "VSS worst cell"], rows))
    out.append("")
    middle = {rail: max(float(fields[3]) for fields in regions[rail] if fields[0].startswith("crossing")
                        and fields[0] not in ("crossing 1", "crossing 6")) for rail in RAILS}
    ends = {rail: {fields[0]: float(fields[3]) for fields in regions[rail]} for rail in RAILS}
    out.append(
        "The middle crossings (2 to 5) reach at most " + " and ".join(
            f"{middle[rail] * 1e3:.3f} mV on {rail}" for rail in RAILS) + ". The west end with the first crossing "
        "reaches " + " and ".join(
            f"{max(ends[rail]['west end'], ends[rail]['crossing 1']) * 1e3:.3f} mV on {rail}" for rail in RAILS)
        + ", the east end " + " and ".join(f"{ends[rail]['east end'] * 1e3:.3f} mV on {rail}" for rail in RAILS)
        + ".")
    out.append("")

    # taps
    out.append("Tap currents")
    out.append("------------")
    out.append("")
    rows = []
    for rail in RAILS:
        currents = [float(fields[2]) for fields in top[f"{rail}_tap"]]
        rows.append([rail] + [f"{value * 1e3:.2f}" for value in currents] + [f"{sum(currents) * 1e3:.2f}"])
    taps = len(top["VDD_tap"])
    out.append("The current into each tap is summed over the wires and vias that leave its square, west to east.")
    out.append("")
    out.append(table(["Rail"] + [f"Tap {index + 1} (mA)" for index in range(taps)] + ["Sum (mA)"], rows))
    out.append("")

    # bridges
    out.append("Bridges")
    out.append("-------")
    out.append("")
    rows = []
    for rail in RAILS:
        if not top.get(f"{rail}_bridge"):
            fail(f"{args.top} gives no {rail} bridge")
        for x0, y0, x1, y1, current, drop in top[f"{rail}_bridge"]:
            rows.append([rail, f"{float(x0):.2f} to {float(x1):.2f}", f"{float(y0):.2f} to {float(y1):.2f}",
                         f"{float(y1) - float(y0):.2f}", f"{float(current) * 1e3:.2f}",
                         f"{float(current) * factor * 1e3:.2f}", f"{float(drop) * factor * 1e3:.3f}"])
    out.append("Each bridge's current is the largest, along it, of the currents through its TopMetal1 at one "
               "point; the drop is that current over the bridge's whole length, an upper bound.")
    out.append("")
    out.append(table(["Rail", "x (um)", "y (um)", "Width (um)", "Current (mA)", f"At {factor:g} times (mA)",
                      f"Drop at {factor:g} times (mV)"], rows))
    out.append("")

    # margin
    out.append("Margin")
    out.append("------")
    out.append("")
    failures = []
    verdicts = []
    goals = []
    rows = []
    for rail in RAILS:
        cell = float(worst[rail][6])
        rows.append([rail, f"{pct(cell, factor):.3f}", f"{args.limit_pct:g}", f"{pct(top_own[rail]):.3f}",
                     f"{top_share:g}", f"{pct(partition_own[rail][0]):.3f}", f"{partition_share:g}"])
        verdicts.append(f"{rail} worst cell {pct(cell, factor):.3f}% at {factor:g} times, top's own "
                        f"{pct(top_own[rail]):.3f}%, partition's own {pct(partition_own[rail][0]):.3f}%")
        if pct(cell, factor) > args.limit_pct:
            failures.append(f"{rail} worst cell {cell * factor * 1e3:.2f} mV ({pct(cell, factor):.3f}%) at "
                            f"{factor:g} times is above {args.limit_pct:g}%")
        if pct(top_own[rail]) > top_share:
            failures.append(f"{rail} top's own drop {pct(top_own[rail]):.3f}% is above its share of {top_share:g}%")
        if pct(partition_own[rail][0]) > partition_share:
            failures.append(f"{rail} own part of {partition_own[rail][1]} {pct(partition_own[rail][0]):.3f}% is "
                            f"above the partition's share of {partition_share:g}%")
        goals.append(f"{rail} worst cell {pct(cell, factor):.3f}% at {factor:g} times against "
                     f"{args.cell_goal_pct:g}% ({'met' if pct(cell, factor) <= args.cell_goal_pct else 'missed'}), "
                     f"top's own {pct(top_own[rail]):.3f}% against {args.top_goal_pct:g}% "
                     f"({'met' if pct(top_own[rail]) <= args.top_goal_pct else 'missed'})")
    out.append(table(["Rail", f"Worst cell x {factor:g} (%)", "Limit (%)", "Top's own (%)", "Share (%)",
                      "Partition's own (%)", "Share (%)"], rows))
    out.append("")
    if failures:
        out.append("The margin is not met: " + ", ".join(failures) + ".")
    else:
        out.append(f"Both rails meet the specification's {args.limit_pct:g}% per rail and both levels' shares.")
    out.append("")
    out.append(f"The current work aims at {args.cell_goal_pct:g}% for the worst cell at {factor:g} times and "
               f"{args.top_goal_pct:g}% for the top's own drop at the virus power: " + "; ".join(goals) + ".")
    out.append("")

    # resistances
    out.append("Layer resistances")
    out.append("-----------------")
    out.append("")
    out.append("The solve takes the kit's sheet and cut resistances, in ohms per square or per cut.")
    out.append("")
    rows = [[name, f"{float(kit):.4g}"] for name, _, kit in top.get("resistance", [])]
    out.append(table(["Layer", "Kit"], rows))
    out.append("")

    # sign-off
    out.append("Sign-off")
    out.append("--------")
    out.append("")
    rows = []
    missing = []
    for rail in RAILS:
        for level, here in (("calcorr", top_own[rail]), ("rxquad", partition_own[rail][0])):
            figures = signoff_worst(args.signoff_dir, level, rail)
            if figures is None:
                missing.append(f"{level} {rail}")
                continue
            rows.append([level, rail, f"{figures['power'] * 1e3:.1f}", f"{figures['worst'] * 1e3:.3f}",
                         f"{here * 1e3:.3f}"])
    if rows:
        out.append("The sign-off solves each level alone on activity of its own, and joins all of a partition's "
                   "pins of one net into one node. Its worst drop stands beside the level's own drop here, the "
                   "top's with the copies' pins and the partition's own part.")
        out.append("")
        out.append(table(["Level", "Rail", "Sign-off (mW)", "Sign-off (mV)", "Here (mV)"], rows))
        out.append("")
        compared = []
        for rail in RAILS:
            name = top_worst[rail][0]
            at_cell = signoff_at(args.signoff_dir, rail, name)
            if at_cell is not None:
                compared.append(f"{rail} {at_cell * 1e3:.3f} mV at ``{name}``, against "
                                f"{float(top_worst[rail][6]) * 1e3:.3f} mV here")
        if compared:
            out.append("At the top's own worst cells the sign-off reads " + "; ".join(compared) + ".")
            out.append("")
    if missing:
        out.append(f"No sign-off solve was found under {args.signoff_dir} for " + ", ".join(missing) + ".")
        out.append("")

    if args.pictures:
        out.append("Pictures")
        out.append("--------")
        out.append("")
        out.append("The top's pictures give every cell of the strip with the copies outlined. The partition's "
                   "give the own part of the copy with the largest, in its own coordinates, with its landings "
                   "as dots.")
        out.append("")
        for picture in args.pictures:
            out.append(f"- ``{picture}``")
        out.append("")

    text = [line if "\n" in line else textwrap.fill(line, 79, break_long_words=False, break_on_hyphens=False)
            for line in out]
    with open(args.output, "w") as target:
        target.write("\n".join(text) + "\n")

    block_worst = []
    for rail in RAILS:
        name, level, copy, kind, x, y, drop, *_ = worst[rail]
        where = f"the top's ``{name}``" if copy == "-" else f"``{name}`` of ``{copy}``"
        block_worst.append(f"{rail} {pct(float(drop), factor):.3f}% at {where} ({float(x):.0f}, {float(y):.0f}) um")
    if failures:
        print("FAIL: " + ", ".join(failures))
    else:
        print("PASS: " + "; ".join(verdicts) + f", against {args.limit_pct:g}% and the shares of {top_share:g}% "
              f"and {partition_share:g}%")
    print("worst cell of the block: " + "; ".join(block_worst))
    for rail in RAILS:
        currents = ", ".join(f"{float(fields[2]) * 1e3:.2f}" for fields in top[f"{rail}_tap"])
        print(f"{rail} tap currents (mA, west to east): {currents}")
        bridges = ", ".join(f"{float(fields[4]) * 1e3:.2f} mA, {float(fields[5]) * factor * 1e3:.3f} mV at {factor:g} times"
                            for fields in top[f"{rail}_bridge"])
        print(f"{rail} bridges: {bridges}")
    for goal in goals:
        print(f"target: {goal}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
