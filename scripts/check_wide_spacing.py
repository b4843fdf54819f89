#!/usr/bin/env python3
"""Checks a GDS against a wide-line spacing rule of the kit: lines closer
than SPACE to a line wider than WIDTH, over a parallel run of more than RUN.

The rule's three figures are read from the kit's DRC rule values (JSON,
keys NAME, NAME_w and NAME_cr), the layer and the layer whose regions the
rule leaves out are given. The whole layout is flattened on that layer, the
parts wider than WIDTH are found by shrinking and growing by half of it,
and every edge pair closer than SPACE between a line and a wide part, over
a projection of more than RUN, is a marker. Each edge pair is checked on
its own: a shape in between does not hide it, and a line is not hidden by
the wide part that is itself. A missing top cell, rule value or layer
shape is a failure.
"""
import argparse
import json
import sys

import klayout.db as db


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


def layer_spec(text):
    try:
        number, datatype = text.split("/")
        return int(number), int(datatype)
    except ValueError:
        raise argparse.ArgumentTypeError("a layer is NUMBER/DATATYPE, not %r" % text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="the GDS's top cell")
    parser.add_argument("--rules", required=True, help="the kit's DRC rule values (JSON)")
    parser.add_argument("--rule", required=True, help="the rule's key, e.g. TM2_bR")
    parser.add_argument("--name", required=True, help="the rule's name in reports, e.g. TM2.bR")
    parser.add_argument("--layer", required=True, type=layer_spec)
    parser.add_argument("--exclude", type=layer_spec, help="a layer whose regions the rule leaves out")
    parser.add_argument("--markers", help="write every marker's box here, one a line (um)")
    args = parser.parse_args()

    try:
        rules = json.load(open(args.rules))["drc_rules"]
        space = float(rules[args.rule])
        width = float(rules[args.rule + "_w"])
        run = float(rules[args.rule + "_cr"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail("cannot read %s, %s_w and %s_cr from %s: %r" % (args.rule, args.rule, args.rule, args.rules, error))

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (args.gds, error))
    top = layout.cell(args.top)
    if top is None:
        fail("%s has no cell %s" % (args.gds, args.top))
    dbu = layout.dbu

    def region(spec):
        index = layout.find_layer(spec[0], spec[1])
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    lines = region(args.layer)
    lines.merge()
    if lines.is_empty():
        fail("%s has no shape on layer %d/%d" % (args.top, args.layer[0], args.layer[1]))
    if args.exclude:
        lines -= region(args.exclude)
    half = int(round(width / 2.0 / dbu))
    wide = lines.sized(-half).sized(half)
    pairs = lines.separation_check(wide, int(round(space / dbu)), False, db.Region.Euclidian, None,
                                   int(round(run / dbu)) + 1, None, False)
    # a pair of lines is found from either side: one marker for each box
    boxes = sorted(set((pair.bbox().left * dbu, pair.bbox().bottom * dbu, pair.bbox().right * dbu,
                        pair.bbox().top * dbu) for pair in pairs.each()))
    if args.markers:
        with open(args.markers, "w") as out:
            for box in boxes:
                out.write("%.3f %.3f %.3f %.3f\n" % box)
    print("%s: %d shapes on layer %d/%d after merging, %d parts wider than %.2f um; space %.2f um over a run of "
          "more than %.2f um" % (args.name, lines.count(), args.layer[0], args.layer[1], wide.count(), width, space, run))
    if boxes:
        places = ["(%.2f, %.2f)" % ((x0 + x1) / 2.0, (y0 + y1) / 2.0) for x0, y0, x1, y1 in boxes]
        more = " and %d more" % (len(places) - 4) if len(places) > 4 else ""
        print("FAIL: %s %s: %d marker%s at %s%s" % (args.top, args.name, len(boxes), "" if len(boxes) == 1 else "s",
                                                 ", ".join(places[:4]), more))
        sys.exit(1)
    print("PASS: %s %s: no marker" % (args.top, args.name))


if __name__ == "__main__":
    main()
