#!/usr/bin/env python3
"""Worst slack of the top's paths that start or end at a partition's pins.

Reads the path slacks of sign-off runs of the top (timing/MODE/CORNER/sta.tsv)
and gives, by mode, the worst setup slack at the slow corner and the worst
hold slack at the fast corner over the paths through a partition's pins.
"""

import argparse
import os
import sys

MODES = ("func", "shift", "bist")
CHECKS = (("setup", "max", "slow_1p08V_125C"), ("hold", "min", "fast_1p32V_m40C"))


def worst(path, side, prefix):
    if not os.path.exists(path):
        sys.exit(f"FAIL: no path slacks in {path}")
    found = None
    count = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 7:
                sys.exit(f"FAIL: cannot read '{line.strip()}' in {path}")
            slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
            if not (endpoint.startswith(prefix) or startpoint.startswith(prefix)):
                continue
            count += 1
            if found is None or slack < found[0]:
                found = (slack, startpoint, endpoint)
    if found is None:
        sys.exit(f"FAIL: no path through {prefix}* in {path}")
    return found, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", metavar=("LABEL", "FOLDER"), required=True,
                        help="label and output folder of a sign-off run of the top")
    parser.add_argument("--prefix", default="u_rxquad")
    args = parser.parse_args()

    labels = [label for label, _ in args.run]
    print("mode   check  " + "  ".join(f"{label:>10}" for label in labels) + "  paths  worst path of the last run")
    for mode in MODES:
        for check, side, corner in CHECKS:
            values = []
            for _, folder in args.run:
                found, count = worst(os.path.join(folder, "timing", mode, corner, "sta.tsv"), side, args.prefix)
                values.append(found)
            slack, startpoint, endpoint = values[-1]
            print(f"{mode:6} {check:6} " + "  ".join(f"{value[0]:10.3f}" for value in values)
                  + f"  {count:5}  {startpoint} -> {endpoint}")


if __name__ == "__main__":
    main()
