#!/usr/bin/env python3
"""Power of a grade against its goals: the sign-off's power at the typical
corner under the power-virus run for the partition, the top alone (the top's
figure less its four partitions) and the block, and the flat sustained
workload's power from check-power, which must also stay below the virus
power.

usage: check_power_goals.py GRADE GOALS PARTITION_REPORT TOP_REPORT FLAT_POWER
"""
import json
import re
import sys
from pathlib import Path

PARTITIONS = 4


def fail(message):
    print(f"check-power-goals: FAIL ({message})")
    sys.exit(1)


def signoff_power(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    report = json.loads(Path(path).read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"no power_mw in {path}")
    return float(figures["power_mw"])


def flat_power(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    runs = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(virus|workload)\s+\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+(\S+)$", line.strip())
        if match:
            runs[match.group(1)] = float(match.group(2))
    if set(runs) != {"virus", "workload"}:
        fail(f"no virus and workload rows in {path}")
    return runs


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    grade, goals_path, partition_report, top_report, flat_path = sys.argv[1:]

    goals = {}
    for line in Path(goals_path).read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("grade\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"unreadable goal line: {line!r}")
        if fields[0] == grade:
            goals[fields[1]] = (float(fields[2]), float(fields[4]))
    expected = {"partition_virus", "top_alone_virus", "block_virus", "flat_workload"}
    if set(goals) != expected:
        fail(f"goals of grade {grade} are not {sorted(expected)}")

    partition = signoff_power(partition_report)
    block = signoff_power(top_report)
    flat = flat_power(flat_path)
    measured = {
        "partition_virus": partition,
        "top_alone_virus": block - PARTITIONS * partition,
        "block_virus": block,
        "flat_workload": flat["workload"],
    }

    missed = []
    print(f"grade {grade}, typical corner")
    print(f"{'figure':<18} {'release 2.0':>11} {'goal':>8} {'measured':>9} {'change':>8}")
    for name in ("partition_virus", "top_alone_virus", "block_virus", "flat_workload"):
        before, at_most = goals[name]
        value = measured[name]
        change = (value - before) / before * 100.0
        verdict = "met" if value <= at_most else "MISSED"
        if value > at_most:
            missed.append(name)
        print(f"{name:<18} {before:>11.2f} {at_most:>8.2f} {value:>9.2f} {change:>+7.1f}% {verdict}")
    ratio = flat["virus"] / flat["workload"]
    print(f"flat virus {flat['virus']:.2f} mW against workload {flat['workload']:.2f} mW, ratio {ratio:.3f}")
    if ratio < 1.0:
        missed.append("virus below workload")
    if missed:
        fail("missed: " + ", ".join(missed))
    print("check-power-goals: PASS")


if __name__ == "__main__":
    main()
