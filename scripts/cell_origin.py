#!/usr/bin/env python3
# cells of a level by the stage and the repair step that added them, repair
# buffers by the class of the net that they serve, and tie cells
# usage: cell_origin.py [--buffers FILE] LEVEL LIST... (one list a stage, in flow order)
import collections
import os
import re
import sys

# repair steps by instance name
STEPS = [
    ("timing repair", "rebuffer", r"rebuffer\d+"),
    ("timing repair", "split", r"split\d+"),
    ("timing repair", "remap", r"remap\d+"),
    ("timing repair", "clone", r"clone\d+"),
    ("fanout limit", "fanout", r"fanout\d+"),
    ("slew or load limit", "load_slew", r"load_slew\d+"),
    ("slew or load limit", "max_cap", r"max_cap\d+"),
    ("wire length", "max_length", r"max_length\d+"),
    ("wire length", "wire", r"wire\d+"),
    ("hold", "hold", r"hold\d+"),
    ("port buffers", "input", r"input\d+"),
    ("port buffers", "output", r"output\d+"),
    ("clock tree", "clkbuf", r"clkbuf_.*"),
    ("clock tree", "clkload", r"clkload\d+"),
    ("clock tree", "clkinv", r"clkinv_.*"),
    ("clock tree", "early_branch", r"early_branch"),
    ("clock tree", "root", r".*_root"),
]
STEP_PATTERNS = [(step, prefix, re.compile(pattern + "$")) for step, prefix, pattern in STEPS]
STEP_ORDER = ["timing-driven placement", "timing repair", "fanout limit", "slew or load limit",
              "wire length", "hold", "port buffers", "clock tree"]
STEP_HEADINGS = ["placement", "timing", "fanout", "slew", "length", "hold", "ports", "clock"]

BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d|clkbuf|clkinv)_\d+$")
TIE_MASTER = re.compile(r"sg13g2_tie(hi|lo)$")
BIT = re.compile(r"\\?\[\d+\\?\]")

# the libraries' default_max_fanout, which the constraints repeat
FANOUT_LIMIT = 8

# net classes in order of precedence
CLASSES = ["constant", "clock", "reset or set", "scan enable", "test control", "SRAM input",
           "partition pin", "SRAM output", "port", "data"]
CLOCK_PIN = re.compile(r"(CLK|(^|_)clk(_|$)|^tck$|^GATE_N$)")
RESET_PIN = re.compile(r"^(RESET_B|SET_B)$|^rst_|^trst")
SCAN_ENABLE_PIN = re.compile(r"^(SCE|scan_en)$")
TEST_PIN = re.compile(r"BIST|bist|^scan_mode$")
TEST_NAME = re.compile(r"(^|[._])(u_)?m?bist|scan_mode")

KINDS = {
    "timing repair": "repair buffers",
    "fanout limit": "repair buffers",
    "slew or load limit": "repair buffers",
    "wire length": "repair buffers",
    "hold": "hold buffers",
    "port buffers": "port buffers",
    "clock tree": "clock tree",
}


class Stage:
    def __init__(self, path):
        self.name = os.path.basename(path).split(".")[0]
        self.cells = {}
        self.blocks = {}
        self.diodes = {}
        self.ports = {}
        try:
            with open(path) as handle:
                for number, line in enumerate(handle, 1):
                    self.parse(path, number, line)
        except OSError as error:
            sys.exit(f"FAIL: {error}")
        if not self.cells:
            sys.exit(f"FAIL: {path} lists no cell")

    def parse(self, path, number, line):
        fields = line.split()
        if len(fields) >= 3 and fields[0] in ("cell", "block", "diode"):
            pins = []
            for field in fields[3:]:
                match = re.match(r"([^<>]+)([<>])(.+)$", field)
                if not match:
                    sys.exit(f"FAIL: {path}:{number}: cannot read pin '{field}'")
                pins.append((match.group(1), match.group(2) == ">", match.group(3)))
            table = {"cell": self.cells, "block": self.blocks, "diode": self.diodes}[fields[0]]
            table[fields[1]] = (fields[2], pins)
        elif len(fields) == 4 and fields[0] == "port" and fields[2] in ("INPUT", "OUTPUT", "INOUT"):
            self.ports[fields[1]] = (fields[2], fields[3])
        else:
            sys.exit(f"FAIL: {path}:{number}: cannot read '{line.strip()}'")

    def output_nets(self):
        nets = {}
        for name, (master, pins) in self.cells.items():
            for pin, output, net in pins:
                if output:
                    nets[(name, pin)] = net
        return nets


def step_of(name):
    for step, prefix, pattern in STEP_PATTERNS:
        if pattern.match(name):
            return step, prefix
    return None, None


def kind_of(name, master):
    step, prefix = step_of(name)
    if prefix == "remap":
        return "repair resizing"
    if step in KINDS:
        return KINDS[step]
    if TIE_MASTER.match(master):
        return "tie cells"
    if master.startswith("sg13g2_dllrq"):
        return "scan lockups"
    return "logic"


class Netlist:
    def __init__(self, stage, passing):
        self.stage = stage
        self.passing = passing
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for table in (stage.cells, stage.blocks, stage.diodes):
            for name, (master, pins) in table.items():
                for pin, output, net in pins:
                    if output:
                        self.driver[net] = ("cell", name, master, pin)
                    else:
                        self.loads[net].append(("cell", name, master, pin))
        for name, (direction, net) in stage.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("port", name, "port", name)
            else:
                self.loads[net].append(("port", name, "port", name))
        self.leaf_cache = {}

    def buffer_nets(self, name):
        master, pins = self.stage.cells[name]
        inputs = [net for pin, output, net in pins if not output]
        outputs = [net for pin, output, net in pins if output]
        return (inputs[0] if len(inputs) == 1 else None), outputs

    # back through buffers and inverters of the layout to the net that
    # synthesis or the scan stitch made
    def root(self, name):
        seen = set()
        while name in self.passing and name not in seen:
            seen.add(name)
            net, _ = self.buffer_nets(name)
            if net is None:
                return None, None
            driver = self.driver.get(net)
            if driver is None:
                return None, net
            if driver[0] == "cell" and driver[1] in self.passing:
                name = driver[1]
                continue
            return driver, net
        return None, None

    def leaves(self, net):
        if net in self.leaf_cache:
            return self.leaf_cache[net]
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in self.loads.get(current, []):
                if load[0] == "cell" and load[1] in self.passing:
                    stack.extend(self.buffer_nets(load[1])[1])
                else:
                    found.append(load)
        self.leaf_cache[net] = found
        return found


def net_class(driver, net, leaves, blocks):
    if driver and driver[0] == "cell" and TIE_MASTER.match(driver[2]):
        return "constant"
    pins = [(load[2], BIT.sub("", load[3])) for load in leaves]

    def any_pin(pattern, latch_gate=False):
        for master, pin in pins:
            if pattern.search(pin):
                return True
            if latch_gate and pin == "GATE" and master.startswith("sg13g2_dl"):
                return True
        return False

    if any_pin(CLOCK_PIN, latch_gate=True):
        return "clock"
    if any_pin(RESET_PIN):
        return "reset or set"
    if any_pin(SCAN_ENABLE_PIN) or (driver and driver[0] == "port" and SCAN_ENABLE_PIN.match(driver[1])):
        return "scan enable"
    driver_name = driver[1] if driver else ""
    if any_pin(TEST_PIN) or TEST_NAME.search(driver_name) or TEST_NAME.search(net):
        return "test control"
    if any(master in blocks and master.startswith("RM_") for master, _ in pins):
        return "SRAM input"
    if any(master in blocks for master, _ in pins):
        return "partition pin"
    if driver and driver[0] == "cell" and driver[2] in blocks:
        return "SRAM output" if driver[2].startswith("RM_") else "partition pin"
    if (driver and driver[0] == "port") or any(load[0] == "port" for load in leaves):
        return "port"
    return "data"


# least buffers that a tree of FANOUT_LIMIT needs for this many loads
def fanout_floor(loads):
    return max(0, -(-(loads - FANOUT_LIMIT) // (FANOUT_LIMIT - 1)))


def pin_kind(load):
    if load[0] == "port":
        return "port " + BIT.sub("", load[1])
    return load[2] + "/" + BIT.sub("", load[3])


def table(rows, headings, align=""):
    align = align or "l" + "r" * (len(headings) - 1)
    rows = [tuple(str(value) for value in row) for row in rows]
    widths = [max(len(row[index]) for row in rows + [headings]) for index in range(len(headings))]
    lines = []
    for row in [headings] + rows:
        cells = [f"{value:<{width}}" if side == "l" else f"{value:>{width}}"
                 for value, width, side in zip(row, widths, align)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def main():
    arguments = sys.argv[1:]
    buffers_path = None
    if arguments[:1] == ["--buffers"]:
        if len(arguments) < 2:
            sys.exit("usage: cell_origin.py [--buffers FILE] LEVEL LIST...")
        buffers_path = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 2:
        sys.exit("usage: cell_origin.py [--buffers FILE] LEVEL LIST...")
    level, paths = arguments[0], arguments[1:]
    stages = [Stage(path) for path in paths]
    order = [stage.name for stage in stages]
    first, final = stages[0], stages[-1]
    out = []

    # cells by stage and kind
    first_stage = {}
    for stage in stages:
        for name in stage.cells:
            first_stage.setdefault(name, stage.name)
    removed = collections.Counter()
    for name, (master, _) in first.cells.items():
        if name not in final.cells:
            removed[kind_of(name, master)] += 1
    by_stage = collections.Counter()
    kinds = collections.Counter()
    for name, (master, _) in final.cells.items():
        kind = kind_of(name, master)
        if kind == "logic" and first_stage[name] == first.name:
            kind = "synthesis"
        by_stage[(first_stage[name], kind)] += 1
        kinds[kind] += 1

    out.append(f"cells of {level} at each stage (standard cells, fill, decap and antenna cells aside)")
    for stage in stages:
        out.append(f"  {stage.name:<16} {len(stage.cells):7d}")
    out.append(f"cells of {level} after the last stage, by the stage that added them")
    for stage, kind in sorted(by_stage, key=lambda key: (order.index(key[0]), key[1])):
        out.append(f"  {stage:<16} {kind:<18} {by_stage[(stage, kind)]:7d}")
    for kind in sorted(removed):
        out.append(f"  {first.name:<16} {kind:<18} {-removed[kind]:7d} removed later")
    out.append(f"cells of {level} after the last stage, by kind")
    for kind in sorted(kinds):
        out.append(f"  {kind:<18} {kinds[kind]:7d}")
    out.append(f"  {'total':<18} {sum(kinds.values()):7d}")

    # repair cells by step and stage
    added = collections.Counter()
    kept = collections.Counter()
    for name, stage in first_stage.items():
        step, prefix = step_of(name)
        if step is None or stage == first.name:
            continue
        added[(stage, step, prefix)] += 1
        if name in final.cells:
            kept[(stage, step, prefix)] += 1
    out.append("")
    out.append(f"repair cells of {level} by the stage and step that added them")
    rows = []
    for stage, step, prefix in sorted(added, key=lambda key: (order.index(key[0]), STEP_ORDER.index(key[1]), key[2])):
        key = (stage, step, prefix)
        rows.append((stage, step, prefix, added[key], added[key] - kept[key], kept[key]))
    totals = (sum(added.values()), sum(added.values()) - sum(kept.values()), sum(kept.values()))
    rows.append(("total", "", "", *totals))
    out += table(rows, ("stage", "step", "name", "added", "removed", "routed"))

    out.append("")
    out.append(f"gates of {level} that took another master at each stage (scan swap and resizing)")
    rows = []
    for before, after in zip(stages, stages[1:]):
        resized = collections.Counter()
        for name, (master, _) in after.cells.items():
            if name in before.cells and before.cells[name][0] != master:
                step, _ = step_of(name)
                if name in first.cells:
                    resized["synthesized"] += 1
                elif step == "clock tree":
                    resized["clock tree"] += 1
                else:
                    resized["layout"] += 1
        rows.append((after.name, resized["synthesized"], resized["layout"], resized["clock tree"],
                     sum(resized.values())))
    out += table(rows, ("stage", "synthesized", "repair", "clock", "total"))

    # repair buffers by net class
    passing = set()
    buffer_step = {}
    for name, (master, pins) in final.cells.items():
        step, prefix = step_of(name)
        if step is None or prefix in ("remap", "clone"):
            continue
        if not BUFFER_MASTER.match(master) or first_stage[name] == first.name:
            continue
        if step == "timing repair" and "global_place" in first_stage[name]:
            step = "timing-driven placement"
        passing.add(name)
        buffer_step[name] = step
    netlist = Netlist(final, passing)
    blocks = {master for master, _ in final.blocks.values()}
    stage_nets = [stage.output_nets() for stage in stages]

    def root_name(driver, net):
        if driver is None:
            return net or "(undriven)"
        if driver[0] == "port":
            return driver[1]
        for nets in stage_nets:
            if (driver[1], driver[3]) in nets:
                return nets[(driver[1], driver[3])]
        return net

    by_class = collections.Counter()
    class_steps = collections.Counter()
    root_count = collections.Counter()
    root_steps = collections.defaultdict(collections.Counter)
    root_info = {}
    records = []
    for name in sorted(passing):
        driver, net = netlist.root(name)
        if net is None:
            sys.exit(f"FAIL: {name} of {final.name} has no input net")
        leaves = netlist.leaves(net)
        klass = net_class(driver, net, leaves, blocks)
        original = root_name(driver, net)
        key = (klass, original)
        step = buffer_step[name]
        by_class[klass] += 1
        class_steps[(klass, step)] += 1
        root_count[key] += 1
        root_steps[key][step] += 1
        if key not in root_info:
            source = "undriven"
            if driver:
                source = "port" if driver[0] == "port" else f"{driver[2]}/{driver[3]}"
            root_info[key] = (source, len(leaves))
        records.append((name, final.cells[name][0], first_stage[name], step, klass, original))

    out.append("")
    out.append(f"repair buffers and inverters of {level} by the class of the net they serve")
    out.append(f"  (floor: the least buffers that a fanout limit of {FANOUT_LIMIT} needs on those nets)")
    rows = []
    floors = collections.Counter()
    for key in root_count:
        floors[key[0]] += fanout_floor(root_info[key][1])
    for klass in CLASSES:
        nets = sum(1 for key in root_count if key[0] == klass)
        rows.append((klass, nets, *[class_steps[(klass, step)] for step in STEP_ORDER], by_class[klass],
                     floors[klass]))
    rows.append(("total", len(root_count), *[sum(class_steps[(klass, step)] for klass in CLASSES)
                                              for step in STEP_ORDER], sum(by_class.values()),
                 sum(floors.values())))
    out += table(rows, ("class", "nets", *STEP_HEADINGS, "total", "floor"))

    for klass in CLASSES:
        keys = sorted((key for key in root_count if key[0] == klass), key=lambda key: (-root_count[key], key[1]))
        if not keys:
            continue
        out.append("")
        out.append(f"nets of class {klass} with the most buffers ({len(keys)} {'net' if len(keys) == 1 else 'nets'})")
        rows = []
        for key in keys[:10]:
            source, fanout = root_info[key]
            steps = ", ".join(f"{STEP_HEADINGS[STEP_ORDER.index(step)]} {count}" for step, count in
                              sorted(root_steps[key].items(), key=lambda item: STEP_ORDER.index(item[0])))
            rows.append((key[1], root_count[key], fanout, fanout_floor(fanout), source, steps))
        out += table(rows, ("net", "buffers", "loads", "floor", "driver", "steps"), "lrrrll")

    # tie cells
    ties = {name: master for name, (master, _) in final.cells.items() if TIE_MASTER.match(master)}
    histogram = collections.Counter()
    tied = collections.Counter()
    buffered = collections.Counter()
    for name, master in ties.items():
        nets = [net for pin, output, net in final.cells[name][1] if output]
        histogram[sum(len(netlist.loads.get(net, [])) for net in nets)] += 1
        for net in nets:
            if any(load[0] == "cell" and load[1] in passing for load in netlist.loads.get(net, [])):
                buffered["cells"] += 1
                buffered["pins"] += len(netlist.leaves(net))
            for load in netlist.leaves(net):
                tied[(pin_kind(load), master)] += 1
    high = sum(1 for master in ties.values() if master == "sg13g2_tiehi")
    out.append("")
    out.append(f"tie cells of {level}: {len(ties)} ({high} high, {len(ties) - high} low), "
               f"{buffered['cells']} of them with repair buffers behind them "
               f"({by_class['constant']} buffers, {buffered['pins']} pins)")
    out += table(sorted(histogram.items()), ("fanout", "cells"))
    out.append(f"tied pins of {level} by master and pin, through repair buffers")
    rows = []
    for pin in sorted({pin for pin, _ in tied}, key=lambda pin: (-tied[(pin, "sg13g2_tiehi")] - tied[(pin, "sg13g2_tielo")], pin)):
        high, low = tied[(pin, "sg13g2_tiehi")], tied[(pin, "sg13g2_tielo")]
        rows.append((pin, high, low, high + low))
    rows.append(("total", sum(count for (pin, master), count in tied.items() if master == "sg13g2_tiehi"),
                 sum(count for (pin, master), count in tied.items() if master == "sg13g2_tielo"),
                 sum(tied.values())))
    out += table(rows, ("pin", "high", "low", "total"))

    print("\n".join(line.rstrip() for line in out))

    if buffers_path:
        with open(buffers_path, "w") as handle:
            handle.write(f"# written by scripts/cell_origin.py: repair buffers of {level}\n")
            handle.write("# buffer master stage step class net\n")
            for name, master, stage, step, klass, net in records:
                step = STEP_HEADINGS[STEP_ORDER.index(step)]
                handle.write(f"{name} {master} {stage} {step} {klass.replace(' ', '_')} {net}\n")


if __name__ == "__main__":
    main()
