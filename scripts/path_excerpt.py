#!/usr/bin/env python3
import re
import sys


def paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        found = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not found:
            raise SystemExit(f"FAIL: a path without a slack line:\n{block[:400]}")
        yield float(found.group(1)), block


def fold(block):
    lines = block.splitlines()
    out = []
    folded = 0
    for line in lines:
        if re.search(r"clk(buf|inv)\w*/[XY] ", line):
            folded += 1
            continue
        if folded:
            out.append(f"     ... {folded} clock tree stages folded ...")
            folded = 0
        if line.startswith(("Fanout", "-----")) or not line.strip():
            continue
        out.append(line.rstrip())
    return out


def summary(slack, block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    arrival, required = block.split("data arrival time", 1)
    clock_pin = r"\s(-?\d+\.\d+) [v^] \S+/(CLK|GATE|GATE_N|A_CLK|B_CLK) \("
    edge = r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)"
    latencies = []
    for part in (arrival, required):
        pin = re.search(clock_pin, part)
        origin = re.search(edge, part)
        latencies.append(float(pin.group(1)) - float(origin.group(2)) if pin and origin else None)
    shown = ["-" if value is None else f"{value:.3f}" for value in latencies]
    return f"{start} -> {end}, clock latency {shown[0]} / {shown[1]} ns, slack {slack:.3f} ns"


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: path_excerpt.py REPORT [LABEL [GROUP]]")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        raise SystemExit(f"FAIL: {error}")
    found = list(paths(text))
    if len(sys.argv) > 3:
        found = [item for item in found if f"Path Group: {sys.argv[3]}\n" in item[1]]
    if not found:
        raise SystemExit(f"FAIL: no path in {sys.argv[1]}")
    slack, block = min(found, key=lambda item: item[0])
    label = sys.argv[2] if len(sys.argv) > 2 else sys.argv[1]
    if label.endswith("="):
        print(label + " " + summary(slack, block))
        return
    print(f"{label}: worst of {len(found)} reported paths, slack {slack:.3f} ns")
    for line in fold(block):
        print("    " + line)


if __name__ == "__main__":
    main()
