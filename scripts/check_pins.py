#!/usr/bin/env python3
import argparse
import difflib
import re
import sys
import tomllib

import pin_table
from place_table import LayoutError, block_masters, instance_rows, pin_rows, read_def, read_lef, read_table, same

STRIPE_HALF_WIDTH = 15.0
SUPPLY_LAYER = "TopMetal2"
SUPPLY_NETS = ("VDD", "VSS")
# fail lines of one comparison before the rest are only named
SHOWN = 10

failures = 0


def fail(message):
    global failures
    failures += 1
    print("FAIL: " + message)


def box_text(rect):
    return "(%.3f, %.3f) to (%.3f, %.3f)" % tuple(rect)


def expected_stripes(limits, height):
    with open(limits, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    stripes = {}
    for net in SUPPLY_NETS:
        taps = sources.get(net)
        if not taps:
            raise LayoutError("%s gives no taps of %s" % (limits, net))
        stripes[net] = sorted((SUPPLY_LAYER, (x - STRIPE_HALF_WIDTH, 0.0, x + STRIPE_HALF_WIDTH, height))
                              for layer, x, y in taps)
    return stripes


def lines_text(lines):
    if not lines:
        return "no line"
    text = " / ".join("'%s'" % line for line in lines[:3])
    return text + (" and %d more lines" % (len(lines) - 3) if len(lines) > 3 else "")


def check_signal_table(label, macro, width, height, pins, table, committed):
    signals = [(name, pin["direction"] or "", pin["shapes"]) for name, pin in sorted(pins.items())
               if pin["use"] not in ("POWER", "GROUND")]
    try:
        made = pin_table.table_text(macro, width, height, signals, label).splitlines()[1:]
    except SystemExit as error:
        fail("the pin table cannot be made from the %s: %s" % (label, error))
        return
    # lines that differ, with those that only moved down or up left out
    differing = [item for item in difflib.SequenceMatcher(None, committed, made, autojunk=False).get_opcodes()
                 if item[0] != "equal"]
    for kind, first, last, made_first, made_last in differing[:SHOWN]:
        where = "line %d" % (first + 2) if last == first + 1 else (
            "lines %d to %d" % (first + 2, last + 1) if last > first else "after line %d" % (first + 1))
        fail("%s %s: %s, the %s gives %s" % (table, where, lines_text(committed[first:last]), label,
                                              lines_text(made[made_first:made_last])))
    if len(differing) > SHOWN:
        fail("%s: %d more runs of lines differ from the %s" % (table, len(differing) - SHOWN, label))
    if not differing:
        print("PASS: signal pins and outline of the %s equal %s (%d lines)" % (label, table, len(made)))


def check_stripes(label, pins, stripes):
    for net in SUPPLY_NETS:
        found = sorted(pins.get(net, {}).get("shapes", []))
        wanted = stripes[net]
        if len(found) == len(wanted) and all(a[0] == b[0] and same(a[1], b[1]) for a, b in zip(found, wanted)):
            print("PASS: %s pins of the %s are the %d landing stripes, %.2f um wide and full height" % (
                net, label, len(wanted), 2 * STRIPE_HALF_WIDTH))
        else:
            fail("%s pins of the %s are %s, the taps give %s" % (
                net, label, ", ".join("%s %s" % (layer, box_text(rect)) for layer, rect in found) or "none",
                ", ".join("%s %s" % (layer, box_text(rect)) for layer, rect in wanted)))


def report_rest(label, kind, names):
    if names:
        fail("%s: %d more %s differ: %s%s" % (label, len(names), kind, " ".join(names[:20]),
                                             " ..." if len(names) > 20 else ""))


def check_outline(label, rect, released, release):
    if same(rect, released[5]):
        return True
    fail("%s outline %s, %s %s" % (label, box_text(rect), release, box_text(released[5])))
    return False


def check_instances(label, rows, released, release):
    found = {row[2]: row for row in rows}
    wanted = {row[2]: row for row in released}
    messages = []
    for name in sorted(set(found) | set(wanted)):
        have, want = found.get(name), wanted.get(name)
        if have is None:
            messages.append((name, "instance %s %s is missing, %s places it at %s %s" % (
                name, want[3], release, box_text(want[5]), want[4])))
        elif want is None:
            messages.append((name, "instance %s %s at %s %s is not in %s" % (
                name, have[3], box_text(have[5]), have[4], release)))
        elif have[3:5] != want[3:5] or not same(have[5], want[5]):
            differences = []
            if have[3] != want[3]:
                differences.append("master %s, %s %s" % (have[3], release, want[3]))
            if have[4] != want[4]:
                differences.append("orientation %s, %s %s" % (have[4], release, want[4]))
            dx, dy = have[5][0] - want[5][0], have[5][1] - want[5][1]
            if have[3] == want[3] and have[4] == want[4]:
                differences.append("moved %+.3f %+.3f um" % (dx, dy))
            messages.append((name, "instance %s at %s %s: %s; %s at %s %s" % (
                name, box_text(have[5]), have[4], ", ".join(differences), release, box_text(want[5]), want[4])))
    for name, message in messages[:SHOWN]:
        fail("%s %s" % (label, message))
    report_rest(label, "instances", [name for name, message in messages[SHOWN:]])
    return not messages


def unmatched(shapes, others):
    left = list(others)
    rest = []
    for layer, rect in shapes:
        match = next((index for index, other in enumerate(left) if other[0] == layer and same(rect, other[1])), None)
        if match is None:
            rest.append((layer, rect))
        else:
            left.pop(match)
    return rest


def shapes_text(shapes):
    text = ", ".join("%s %s" % (layer, box_text(rect)) for layer, rect in shapes[:3])
    return text + (" and %d more" % (len(shapes) - 3) if len(shapes) > 3 else "") if shapes else "none"


def check_partition_pins(label, rows, released, release):
    found, wanted = {}, {}
    for table, source in ((found, rows), (wanted, released)):
        for row in source:
            table.setdefault(row[2], []).append((row[3], row[5]))
    messages = []
    for name in sorted(set(found) | set(wanted)):
        extra = unmatched(found.get(name, []), wanted.get(name, []))
        lost = unmatched(wanted.get(name, []), found.get(name, []))
        if extra or lost:
            messages.append((name, "pin %s: %s, %s %s" % (name, shapes_text(extra), release, shapes_text(lost))))
    for name, message in messages[:SHOWN]:
        fail("%s %s" % (label, message))
    report_rest(label, "pins", [name for name, message in messages[SHOWN:]])
    return not messages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the top's LEF view")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--table", required=True, help="committed pin tables")
    parser.add_argument("--limits", required=True, help="locked limits with the taps")
    parser.add_argument("--places", required=True, help="table of the released layout")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of the memories")
    parser.add_argument("--top", default="calcorr")
    parser.add_argument("--partition", default="rxquad")
    args = parser.parse_args()

    # every input, or the check cannot run
    try:
        view = read_lef(args.lef, args.top)
        routed = read_def(args.def_file)
        partition_view = read_lef(args.partition_lef, args.partition)
        partition_routed = read_def(args.partition_def)
        masters = block_masters(args.macro_lef + [args.partition_lef])
        released = read_table(args.places)
        stripes_view = expected_stripes(args.limits, view["size"][1])
        stripes_routed = expected_stripes(args.limits, routed["die"][3] - routed["die"][1])
        with open(args.table) as handle:
            committed = handle.read().splitlines()[1:]
        with open(args.places) as handle:
            origin = re.search(r"from (release \S+?)'s", handle.readline())
    except (LayoutError, OSError, tomllib.TOMLDecodeError) as error:
        print("FAIL: %s" % error)
        print("check_pins: cannot run")
        return 1
    if not committed:
        fail("%s is empty" % args.table)
    release = origin.group(1) if origin else args.places

    # signal pins and outline of the top
    check_signal_table("top's LEF view", args.top, view["size"][0], view["size"][1], view["pins"], args.table,
                       committed)
    check_signal_table("top's routed DEF", args.top, routed["die"][2] - routed["die"][0],
                       routed["die"][3] - routed["die"][1], routed["pins"], args.table, committed)

    # supply pins of the top
    check_stripes("top's LEF view", view["pins"], stripes_view)
    check_stripes("top's routed DEF", routed["pins"], stripes_routed)

    # outlines, block places and partition pins against the released layout
    def rows_of(level, kind):
        return [row for row in released if row[0] == level and row[1] == kind]

    outlines = {level: rows_of(level, "outline") for level in (args.top, args.partition)}
    if any(len(rows) != 1 for rows in outlines.values()):
        fail("%s gives no single outline of %s and of %s" % (args.places, args.top, args.partition))
        print("check_pins: %d failures" % failures)
        return 1
    top_outline = outlines[args.top][0]
    partition_outline = outlines[args.partition][0]
    try:
        top_blocks = instance_rows(args.top, routed, masters)
        partition_blocks = instance_rows(args.partition, partition_routed, masters)
    except LayoutError as error:
        fail(str(error))
        print("check_pins: %d failures" % failures)
        return 1

    kept = [check_outline("%s LEF view" % args.top, (0.0, 0.0) + view["size"], top_outline, release),
            check_outline("%s routed DEF" % args.top, routed["die"], top_outline, release),
            check_instances("%s routed DEF" % args.top, top_blocks, rows_of(args.top, "instance"), release)]
    if all(kept):
        print("PASS: the top's outline in its LEF view and routed DEF and its %d block places equal %s's" % (
            len(rows_of(args.top, "instance")), release))
    kept = [check_outline("%s LEF view" % args.partition, (0.0, 0.0) + partition_view["size"], partition_outline,
                          release),
            check_partition_pins("%s LEF view" % args.partition, pin_rows(args.partition, partition_view["pins"]),
                                 rows_of(args.partition, "pin"), release)]
    if all(kept):
        print("PASS: outline and %d pin shapes of the partition's LEF view equal %s's" % (
            len(rows_of(args.partition, "pin")), release))
    kept = [check_outline("%s routed DEF" % args.partition, partition_routed["die"], partition_outline, release),
            check_partition_pins("%s routed DEF" % args.partition, pin_rows(args.partition, partition_routed["pins"]),
                                 rows_of(args.partition, "pin"), release),
            check_instances("%s routed DEF" % args.partition, partition_blocks, rows_of(args.partition, "instance"),
                            release)]
    if all(kept):
        print("PASS: outline, %d pin shapes and %d memory places of the partition's routed DEF equal %s's" % (
            len(rows_of(args.partition, "pin")), len(rows_of(args.partition, "instance")), release))

    if failures:
        print("check_pins: %d failures" % failures)
        return 1
    print("check_pins: both levels keep %s's pins, outlines, block places and supply stripes" % release)
    return 0


if __name__ == "__main__":
    sys.exit(main())
