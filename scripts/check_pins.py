#!/usr/bin/env python3
# The top's LEF view against the committed pin tables of the integration
# notes (signal pins and outline), and its supply pins against the landing
# stripes that the locked taps define.
import argparse
import os
import re
import subprocess
import sys
import tomllib

TOLERANCE = 0.005
STRIPE_HALF_WIDTH = 15.0
SUPPLY_LAYER = "TopMetal2"


def supply_rects(lef, macro):
    text = open(lef).read()
    body = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (macro, macro), text, re.M | re.S)
    if not body:
        sys.exit("FAIL: %s has no macro %s" % (lef, macro))
    body = body.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        sys.exit("FAIL: %s gives no size" % lef)
    rects = {}
    for match in re.finditer(r"^\s*PIN\s+(VDD|VSS)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        net, pin_text = match.groups()
        layer = None
        for line in pin_text.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if len(words) != 5:
                    sys.exit("FAIL: cannot read '%s' of pin %s" % (line.strip(), net))
                rects.setdefault(net, []).append((layer, tuple(float(value) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                sys.exit("FAIL: pin %s holds a %s, which is not read" % (net, words[0]))
    return float(size.group(1)), float(size.group(2)), rects


def expected_stripes(limits, height):
    with open(limits, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    stripes = {}
    for net in ("VDD", "VSS"):
        taps = sources.get(net)
        if not taps:
            sys.exit("FAIL: %s gives no taps of %s" % (limits, net))
        stripes[net] = sorted((SUPPLY_LAYER, (x - STRIPE_HALF_WIDTH, 0.0, x + STRIPE_HALF_WIDTH, height))
                              for layer, x, y in taps)
    return stripes


def same_rect(a, b):
    return a[0] == b[0] and all(abs(p - q) <= TOLERANCE for p, q in zip(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the top's LEF view")
    parser.add_argument("--table", required=True, help="committed pin tables")
    parser.add_argument("--limits", required=True, help="locked limits with the taps")
    parser.add_argument("--macro", default="calcorr")
    parser.add_argument("--python", default=sys.executable)
    args = parser.parse_args()
    failures = 0

    # signal pins and outline
    generator = os.path.join(os.path.dirname(os.path.abspath(__file__)), "pin_table.py")
    result = subprocess.run([args.python, generator, args.lef, "--macro", args.macro],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("FAIL: the pin table cannot be made from %s: %s" % (args.lef, result.stderr.strip()))
    made = result.stdout.splitlines()[1:]
    committed = open(args.table).read().splitlines()[1:]
    if not made or not committed:
        sys.exit("FAIL: an empty pin table")
    differing = [index for index in range(max(len(made), len(committed)))
                 if index >= len(made) or index >= len(committed) or made[index] != committed[index]]
    for index in differing[:10]:
        print("FAIL: %s line %d: '%s', the LEF view gives '%s'" % (
            args.table, index + 2, committed[index] if index < len(committed) else "",
            made[index] if index < len(made) else ""))
    if differing:
        failures += 1
    else:
        print("PASS: signal pins and outline of %s equal %s (%d lines)" % (args.lef, args.table, len(made)))

    # supply pins
    width, height, rects = supply_rects(args.lef, args.macro)
    stripes = expected_stripes(args.limits, height)
    for net in ("VDD", "VSS"):
        found = sorted(rects.get(net, []))
        wanted = stripes[net]
        matched = len(found) == len(wanted) and all(same_rect(a, b) for a, b in zip(found, wanted))
        if matched:
            print("PASS: %s pins are the %d landing stripes, %.2f um wide and full height" % (
                net, len(wanted), 2 * STRIPE_HALF_WIDTH))
        else:
            failures += 1
            print("FAIL: %s pins %s, the taps give %s" % (
                net, ", ".join("%s %s" % (layer, box) for layer, box in found) or "none",
                ", ".join("%s %s" % (layer, box) for layer, box in wanted)))

    if failures:
        print("check_pins: %d failures" % failures)
        return 1
    print("check_pins: the LEF view keeps the committed pins, outline and supply stripes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
