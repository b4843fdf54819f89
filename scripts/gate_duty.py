#!/usr/bin/env python3
import re
import sys
from collections import defaultdict
from pathlib import Path

rtl = Path(__file__).resolve().parent.parent / "rtl"


def instance_map():
    children = {}
    pattern = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(")
    for source in rtl.glob("*.sv"):
        text = re.sub(r"//.*", "", source.read_text())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            for child, name in pattern.findall(module.group(2)):
                children[(module.group(1), name)] = child
    return children


children = instance_map()


def bank_kind(path):
    parts = path.split(".")
    assert parts[:2] == ["calcorr_tb", "dut"], path
    module = parent = "calcorr"
    level = "top"
    for part in parts[2:-1]:
        name = re.sub(r"\[\d+\]$", "", part)
        if (module, name) in children:
            parent, module = module, children[(module, name)]
            if module == "rxquad":
                level = "partition"
    gate = parts[-1]
    if module == "sram_2p_256x32":
        module = f"{parent} sram"
    shape = ".".join(parts[2:])
    shape = re.sub(r"u_rxquad\d", "u_rxquadN", shape)
    shape = re.sub(r"\[\d+\]", "[i]", shape)
    return level, module, gate, shape


def load(log):
    gates = []
    onebit, twobit, power = [], [], []
    passed = False
    for line in open(log):
        words = line.split()
        if not words:
            continue
        if words[0] == "DUTY":
            path = words[1].removesuffix(".u_duty")
            gates.append((path, words[2], int(words[4]), int(words[5])))
        elif words[0] == "ONEBIT":
            onebit.append([int(w) for w in words[2:]])
        elif words[0] == "TWOBIT":
            twobit.append([int(w) for w in words[2:]])
        elif words[0] == "POWER":
            power.append([int(w) for w in words[2:]])
        elif words[0] == "BENCH":
            passed = words[1] == "PASS"
    return gates, onebit, twobit, power, passed


def gate_table(gates):
    groups = defaultdict(list)
    shapes = defaultdict(set)
    for path, domain, cycles, enabled in gates:
        level, host, gate, shape = bank_kind(path)
        key = (level, host, gate, domain)
        groups[key].append(enabled / cycles if cycles else 0.0)
        shapes[key].add(shape)
    rows = ["| level | module | gate | clock | instances | mean duty | max duty |",
            "|---|---|---|---|---:|---:|---:|"]
    order = sorted(groups, key=lambda key: (key[0] != "partition", key[1], key[2]))
    for key in order:
        duties = groups[key]
        rows.append(f"| {key[0]} | {key[1]} | {key[2]} | {key[3]} | {len(duties)} "
                    f"| {sum(duties) / len(duties):.4f} | {max(duties):.4f} |")
    for key in order:
        if len(shapes[key]) > 1:
            rows.append(f"\n{key[1]} {key[2]} holds " + ", ".join(sorted(shapes[key])))
    return rows, groups


def mean_duty(groups, host, gate):
    duties = [d for key, values in groups.items() if key[1] == host and key[2] == gate for d in values]
    return sum(duties) / len(duties) if duties else float("nan")


def rate_table(records, first_k, splits, measured, split):
    # record: lanes, cycles, valid, shifts, events per k
    lane_cycles = sum(r[0] * r[1] for r in records)
    cycles = sum(r[1] for r in records)
    valid = sum(r[2] for r in records)
    shift_share = sum(r[3] for r in records) / cycles
    rows = [f"accumulators {sum(r[0] for r in records)}, cycles after reset {cycles // len(records)}, "
            f"product_valid share {valid / cycles:.4f}, shift share {shift_share:.4f}",
            "",
            "| k | carry/borrow per accumulator per cycle | shift share | e(k) |",
            "|---:|---:|---:|---:|"]
    for i in range(splits):
        rate = sum(r[4 + i] for r in records) / lane_cycles
        mark = f" (gate measured {measured:.4f})" if first_k + i == split else ""
        rows.append(f"| {first_k + i} | {rate:.5f} | {shift_share:.5f} | {rate + shift_share:.5f}{mark} |")
    return rows


def power_table(records, measured):
    # record: inputs, cycles, window cycles, shift cycles, overlap, events for k = 10..13
    lane_cycles = sum(r[0] * r[1] for r in records)
    window_share = sum(r[2] for r in records) / lane_cycles
    shift_share = sum(r[3] for r in records) / lane_cycles
    overlap = sum(r[4] for r in records)
    rows = [f"sums {sum(r[0] for r in records)}, cycles after reset {records[0][1]}, "
            f"window share {window_share:.4f}, shift share {shift_share:.4f}, window during shift {overlap} cycles",
            "",
            "| k | carry per sum per cycle | shift share | e(k) |",
            "|---:|---:|---:|---:|"]
    for i in range(4):
        rate = sum(r[5 + i] for r in records) / lane_cycles
        mark = f" (gate measured {measured:.4f})" if 10 + i == 11 else ""
        rows.append(f"| {10 + i} | {rate:.5f} | {shift_share:.5f} | {rate + shift_share:.5f}{mark} |")
    return rows


def combined(logs):
    runs = []
    for log in logs:
        _, groups = gate_table(load(log)[0])
        runs.append(groups)
    keys = sorted(set().union(*runs), key=lambda key: (key[0] != "partition", key[1], key[2], key[3]))
    names = [Path(log).stem for log in logs]
    rows = ["| level | module | gate | clock | instances | " + " | ".join(f"{n} mean / max" for n in names) + " |",
            "|---|---|---|---|---|" + "---:|" * len(names)]
    for key in keys:
        counts = "/".join(sorted({str(len(run[key])) for run in runs if key in run}))
        cells = [f"{sum(run[key]) / len(run[key]):.4f} / {max(run[key]):.4f}" if key in run else "" for run in runs]
        rows.append(f"| {key[0]} | {key[1]} | {key[2]} | {key[3]} | {counts} | " + " | ".join(cells) + " |")
    return rows


out = []
if len(sys.argv) > 2:
    out += ["## gates in all runs", ""] + combined(sys.argv[1:]) + [""]
for log in sys.argv[1:]:
    gates, onebit, twobit, power, passed = load(log)
    rows, groups = gate_table(gates)
    out += [f"## {Path(log).stem}", "",
            f"{len(gates)} gates, bench {'PASS' if passed else 'FAIL'}", ""]
    out += rows
    out += ["", "### one-bit sums", ""]
    out += rate_table(onebit, 1, 6, mean_duty(groups, "lag_accum", "u_gate_onebit_upper"), 3)
    out += ["", "### two-bit sums", ""]
    out += rate_table(twobit, 4, 4, mean_duty(groups, "lag_accum", "u_gate_twobit_upper"), 5)
    out += ["", "### power sums", ""]
    out += power_table(power, mean_duty(groups, "power_det", "u_gate_upper"))
    out.append("")
print("\n".join(out))
