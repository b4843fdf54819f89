#!/usr/bin/env python3
"""Port margins of two sets of timing views, as check_views.py prints them.

Gives, at each corner, the ports with the least margin in the second set
with their arc values in both, so that views written from nominal
parasitics can be held against views written from each corner's own.
"""

import argparse
import re
import sys

ROW = re.compile(r"^(\S+) (slow|typ|fast)\s+(\S+)\s+(\S+)\s+(-?[\d.]+) (<=|>=)\s+(-?[\d.]+)\s+(\S+)\s+(-?[\d.]+) (<=|>=)\s+(-?[\d.]+)\s+(\S+)$")


def margin(value, operator, budget):
    return budget - value if operator == "<=" else value - budget


def read(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            found = ROW.match(line)
            if not found:
                continue
            level, corner, port, kind1, value1, op1, budget1, kind2, value2, op2, budget2, verdict = found.groups()
            arcs = [(kind1, float(value1), op1, float(budget1)), (kind2, float(value2), op2, float(budget2))]
            rows[(corner, port)] = (arcs, verdict)
    if not rows:
        sys.exit(f"FAIL: no port rows in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nominal", help="check_views.py output on the views from nominal parasitics")
    parser.add_argument("corner", help="check_views.py output on the views from each corner's parasitics")
    parser.add_argument("--count", type=int, default=4)
    args = parser.parse_args()

    nominal = read(args.nominal)
    corner = read(args.corner)
    print(f"{'corner':6} {'port':26} {'arc':6} {'nominal':>8} {'corner':>8} {'change':>7} {'budget':>8} {'margin':>7}")
    for name in ("slow", "typ", "fast"):
        entries = []
        for (corner_name, port), (arcs, _) in corner.items():
            if corner_name != name:
                continue
            if (corner_name, port) not in nominal:
                sys.exit(f"FAIL: {port} at {name} is in {args.corner} but not in {args.nominal}")
            for index, (kind, value, operator, budget) in enumerate(arcs):
                before = nominal[(corner_name, port)][0][index][1]
                entries.append((margin(value, operator, budget), port, kind, before, value, budget))
        for left, port, kind, before, value, budget in sorted(entries)[:args.count]:
            print(f"{name:6} {port:26} {kind:6} {before:8.3f} {value:8.3f} {value - before:+7.3f} {budget:8.3f} {left:7.3f}")


if __name__ == "__main__":
    main()
