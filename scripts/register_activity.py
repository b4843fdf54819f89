#!/usr/bin/env python3
"""Flip-flop power and load activity per register of a sign-off power run.

usage: register_activity.py SIGNOFF_DIR CLOCK_MHZ [--bits REGISTER]

SIGNOFF_DIR is a level's sign-off folder (power/instances.tsv and
activity/activity.tcl). Prints one row per register (bit indices removed):
flip-flops, power in mW, and the mean and largest fraction of cycles in
which a bit changes. --bits prints the mean change rate per bit position
of the named register instead.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr\w*|dfrbp\w*|dlh\w*|dll\w*)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\.Q\)" \{(\S+) (\S+)\}$')


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")


def register_of(instance):
    name = instance.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("clock_mhz", type=float)
    parser.add_argument("--bits")
    args = parser.parse_args()

    instances = args.folder / "power" / "instances.tsv"
    activity = args.folder / "activity" / "activity.tcl"
    for path in (instances, activity):
        if not path.is_file():
            sys.exit(f"missing {path}")

    rate = {}
    for line in activity.open():
        match = ACTIVITY.match(line.strip())
        if match:
            rate[unescape(match.group(1))] = float(match.group(2)) / 2 / (args.clock_mhz * 1e6)
    if not rate:
        sys.exit(f"no register outputs in {activity}")

    power = defaultdict(float)
    count = defaultdict(int)
    changes = defaultdict(list)
    bits = defaultdict(list)
    unmatched = 0
    with instances.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"unexpected columns in {instances}: {header}")
        total = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if not SEQUENTIAL.match(fields[1]):
                continue
            register = register_of(fields[0])
            power[register] += float(fields[total]) * 1e3
            count[register] += 1
            if fields[0] not in rate:
                unmatched += 1
                continue
            changes[register].append(rate[fields[0]])
            if args.bits and register == args.bits:
                index = re.findall(r"\[(\d+)\]", fields[0].split("$", 1)[0])
                bits[int(index[-1])].append(rate[fields[0]])
    if unmatched:
        print(f"# {unmatched} flip-flops without an output activity", file=sys.stderr)

    if args.bits:
        if not bits:
            sys.exit(f"no register {args.bits}")
        for bit in sorted(bits):
            print(f"{bit}\t{sum(bits[bit]) / len(bits[bit]):.4f}")
        return

    print("register\tflops\tpower_mw\tchange_mean\tchange_max")
    for register in sorted(power, key=power.get, reverse=True):
        seen = changes[register]
        mean = sum(seen) / len(seen) if seen else float("nan")
        peak = max(seen) if seen else float("nan")
        print(f"{register}\t{count[register]}\t{power[register]:.3f}\t{mean:.4f}\t{peak:.4f}")


if __name__ == "__main__":
    main()
