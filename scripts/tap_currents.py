#!/usr/bin/env python3
# current into each supply tap, from the sign-off's segment currents
# usage: tap_currents.py --limits LIMITS.toml --ir-dir RUN/ir --half UM [--power-mw MW --volts V]
import argparse
import csv
import sys
import tomllib


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--half", type=float, required=True, help="half the side of a tap's square, um")
    parser.add_argument("--power-mw", type=float)
    parser.add_argument("--volts", type=float, default=1.2)
    args = parser.parse_args()

    sources = tomllib.load(open(args.limits, "rb")).get("power", {}).get("sources", {})
    if not sources:
        fail(f"{args.limits} gives no supply taps")

    print("| Net | Tap x (um) | Tap y (um) | Current (mA) |")
    print("|---|---|---|---|")
    totals = {}
    for net, taps in sources.items():
        path = f"{args.ir_dir}/{net}.current.csv"
        try:
            rows = list(csv.reader(open(path)))
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if len(rows) < 2 or len(rows[0]) != 7:
            fail(f"{path} is not a table of segment currents")
        currents = []
        for layer, x, y, *_ in taps:
            inside = lambda px, py: abs(px - x) <= args.half + 1e-6 and abs(py - y) <= args.half + 1e-6
            total = 0.0
            crossing = 0
            for row in rows[1:]:
                try:
                    layer0, x0, y0, layer1, x1, y1, current = row
                    first = inside(float(x0), float(y0)) and layer0 == layer
                    second = inside(float(x1), float(y1)) and layer1 == layer
                    value = abs(float(current))
                except ValueError:
                    fail(f"cannot read the line {','.join(row)} of {path}")
                if first != second:
                    total += value
                    crossing += 1
            if crossing == 0:
                fail(f"no segment of {net} leaves the tap at {x} {y}")
            currents.append(total)
            print(f"| {net} | {x:.2f} | {y:.2f} | {total * 1e3:.2f} |")
        totals[net] = currents
    for net, currents in totals.items():
        line = f"{net}: {sum(currents) * 1e3:.2f} mA over {len(currents)} taps, {min(currents) * 1e3:.2f} to {max(currents) * 1e3:.2f} mA a tap"
        if args.power_mw:
            line += f", against {args.power_mw / args.volts:.2f} mA of {args.power_mw:.2f} mW at {args.volts} V"
        print(line)


if __name__ == "__main__":
    main()
