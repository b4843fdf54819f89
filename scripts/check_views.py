#!/usr/bin/env python3

import argparse
import fnmatch
import itertools
import os
import re
import sys
import tomllib

VIEW_MODE = "func"
CORNERS = ["slow", "typ", "fast"]
# Arcs are read at their worst for transitions of up to 0.15 ns at the clock
# and data pins, which is the sign-off's slew limit at a clock pin, and at the
# load that the constraints set on each output.
TRANSITION_NS = 0.15
SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
OUTPUT_TYPES = {"rising_edge", "falling_edge"}
TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period"} | TREE_TYPES

failures = []


def fail(message):
    failures.append(message)
    print("FAIL: " + message)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail("cannot read the %s %s (%s)" % (what, path, error.strerror))
        return None


def bits(name, width):
    if width == 1:
        return [name]
    return ["%s[%d]" % (name, index) for index in range(width)]


def base_name(pin):
    return pin.split("[")[0]


# LEF

def read_lef(path, level):
    text = read_text(path, "LEF")
    if text is None:
        return None
    pins = {}
    macro = None
    pin = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro == level and words[:1] == ["PIN"]:
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL"}
        elif pin and words[:1] == ["DIRECTION"]:
            pins[pin]["direction"] = words[1].lower()
        elif pin and words[:1] == ["USE"]:
            pins[pin]["use"] = words[1]
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif macro and words[:2] == ["END", macro]:
            macro = None
    if not pins:
        fail("%s holds no macro %s with pins" % (path, level))
        return None
    signals = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["direction"] not in ("input", "output", "inout"):
            fail("%s: pin %s has no direction" % (path, name))
            continue
        signals[name] = pin["direction"]
    return signals


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
                continue
            following = tokens[index + 1]
            if following == ":":
                end = index + 2
                while tokens[end] not in (";", "}"):
                    end += 1
                stack[-1].attrs[token] = " ".join(word.strip('"') for word in tokens[index + 2:end])
                index = end + 1 if tokens[end] == ";" else end
            elif following == "(":
                end = tokens.index(")", index)
                args = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
                if end + 1 < len(tokens) and tokens[end + 1] == "{":
                    group = Group(token, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = end + 2
                else:
                    stack[-1].attrs[token] = args
                    index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
            else:
                raise ValueError("unexpected %r after %r" % (following, token))
    except (IndexError, ValueError) as error:
        fail("%s cannot be parsed: %s" % (path, error))
        return None
    if len(stack) != 1:
        fail("%s ends inside a group" % path)
        return None
    return root


def numbers(strings):
    return [float(value) for value in ",".join(strings).replace('"', "").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        self.variables = []
        self.indices = []
        template = templates.get(group.args[0]) if group.args else None
        if template is None and group.args and group.args[0] != "scalar":
            raise ValueError("table %s has no template" % group.args[0])
        for axis in ("1", "2", "3"):
            variable = template.attrs.get("variable_" + axis) if template else None
            if variable is None:
                continue
            index = group.attrs.get("index_" + axis) or template.attrs.get("index_" + axis)
            if index is None:
                raise ValueError("axis %s of %s has no index" % (variable, group.kind))
            self.variables.append(variable)
            self.indices.append(numbers(index))
        values = numbers(group.attrs.get("values", []))
        size = 1
        for index in self.indices:
            size *= len(index)
        if len(values) != size or size == 0:
            raise ValueError("%s holds %d values for %d points" % (group.kind, len(values), size))
        self.values = values

    def value(self, point):
        # multilinear, and linear beyond the last index
        corners = [(0, 1.0)]
        for axis, index in enumerate(self.indices):
            x = point[self.variables[axis]]
            if len(index) == 1:
                lower, weight = 0, 0.0
            else:
                lower = 0
                while lower < len(index) - 2 and x > index[lower + 1]:
                    lower += 1
                weight = (x - index[lower]) / (index[lower + 1] - index[lower])
            stride = 1
            for later in self.indices[axis + 1:]:
                stride *= len(later)
            step = [(lower, 1.0 - weight)] if len(index) == 1 else [(lower, 1.0 - weight), (lower + 1, weight)]
            corners = [(offset + position * stride, share * part)
                       for offset, share in corners for position, part in step]
        return sum(self.values[offset] * share for offset, share in corners)

    def extremes(self, load):
        axes = []
        for variable, index in zip(self.variables, self.indices):
            if "capacitance" in variable:
                if load is None:
                    raise ValueError("%s needs an output load" % variable)
                axes.append([load])
            elif "transition" in variable:
                axes.append([0.0, TRANSITION_NS] + [x for x in index if 0.0 < x < TRANSITION_NS])
            else:
                raise ValueError("axis %s is not read" % variable)
        results = [self.value(dict(zip(self.variables, point))) for point in itertools.product(*axes)]
        return min(results), max(results)


def read_liberty(path, level):
    text = read_text(path, "Liberty")
    if text is None:
        return None
    root = parse_liberty(text, path)
    if root is None:
        return None
    libraries = root.children("library")
    if len(libraries) != 1:
        fail("%s holds %d libraries" % (path, len(libraries)))
        return None
    library = libraries[0]
    templates = {group.args[0]: group for group in library.groups if group.kind.endswith("_template")}
    types = {group.args[0]: group for group in library.children("type")}
    cells = [cell for cell in library.children("cell") if cell.args == [level]]
    if len(cells) != 1:
        fail("%s has no cell %s" % (path, level))
        return None
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            members = group.children("pin")
            names = [member.args[0] for member in members]
            if not members:
                kind = types.get(group.attrs.get("bus_type"))
                if kind is None or not {"bit_from", "bit_to"} <= set(kind.attrs):
                    fail("%s: bus %s has no type with its bits" % (path, group.args[0]))
                    continue
                low, high = sorted((int(kind.attrs["bit_from"]), int(kind.attrs["bit_to"])))
                names = ["%s[%d]" % (group.args[0], index) for index in range(low, high + 1)]
                members = [None] * len(names)
            for name, member in zip(names, members):
                pin = member or Group("pin", [name])
                pin.attrs.setdefault("direction", group.attrs.get("direction"))
                pins[name] = pin
    view = {"pins": {}, "clocks": set(), "arcs": {}, "tree": {}}
    for name, pin in pins.items():
        direction = pin.attrs.get("direction")
        if direction not in ("input", "output", "inout"):
            fail("%s: pin %s has no direction" % (path, name))
            continue
        view["pins"][name] = direction
        if pin.attrs.get("clock") == "true":
            view["clocks"].add(name)
        for timing in pin.children("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            try:
                tables = [Table(group, templates) for group in timing.groups if group.kind in
                          ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            except ValueError as error:
                fail("%s: pin %s, %s arc: %s" % (path, name, kind, error))
                continue
            if kind in TREE_TYPES:
                view["tree"].setdefault(name, {})[kind] = tables
                continue
            if kind in CLOCK_TYPES:
                continue
            related = timing.attrs.get("related_pin")
            view["arcs"].setdefault(name, []).append({"type": kind, "clock": related, "tables": tables})
    return view


# budgets

def read_limits(paths):
    clocks = []
    ports = []
    static = set()
    for path in paths:
        text = read_text(path, "limits")
        if text is None:
            continue
        try:
            data = tomllib.loads(text)
        except tomllib.TOMLDecodeError as error:
            fail("%s cannot be parsed: %s" % (path, error))
            continue
        timing = data.get("timing", {})
        clocks += timing.get("clock", [])
        ports += timing.get("port", [])
        for allowed in data.get("allow", []):
            if allowed.get("what") == "unread_input":
                static.update(allowed.get("names", []))
    return clocks, ports, static


def in_mode(entry):
    return "modes" not in entry or VIEW_MODE in entry["modes"]


def clock_of(clocks, name):
    for entry in clocks:
        if in_mode(entry) and fnmatch.fnmatchcase(name, entry["name"]):
            if "period_ns" not in entry or len(entry.get("uncertainty_ns", [])) != 2:
                fail("clock %s has no period and uncertainties" % name)
                return None
            hold, setup = entry["uncertainty_ns"]
            return {"period": entry["period_ns"], "hold": hold, "setup": setup}
    return None


def budget_of(ports, name, side, period):
    # the first entry that names the port and the side binds
    for entry in ports:
        if not in_mode(entry) or not fnmatch.fnmatchcase(name, entry["name"]):
            continue
        if side + "_ns" in entry:
            return entry[side + "_ns"]
        if side + "_pct" in entry:
            return [period * share / 100.0 for share in entry[side + "_pct"]]
    return None


def read_loads(path):
    text = read_text(path, "constraints")
    if text is None:
        return []
    loads = []
    for line in text.splitlines():
        # a grade's constraints source the ones beside them
        sourced = re.match(r"\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$", line)
        if sourced:
            loads.extend(read_loads(os.path.join(os.path.dirname(path), sourced.group(1))))
            continue
        if not re.match(r"\s*set_load\b", line):
            continue
        match = re.match(r"\s*set_load\s+([0-9.]+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$", line)
        if not match:
            fail("%s: cannot read '%s'" % (path, line.strip()))
            continue
        loads.append((match.group(2).strip("{}").split(), float(match.group(1))))
    return loads


def load_of(loads, pin):
    found = None
    for patterns, load in loads:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns for name in (pin, base_name(pin))):
            found = load
    return found


def read_port_table(path):
    text = read_text(path, "interface specification")
    if text is None:
        return None
    ports = {}
    for line in text.splitlines():
        match = re.match(r"``(\w+)``\s+(in|out|inout)\s+(\d+)\s+(\S+)\s", line)
        if match:
            name, direction, width, clock = match.groups()
            ports[name] = {"direction": direction + ("put" if direction != "inout" else ""),
                           "width": int(width), "clock": None if clock in ("--", "async") else clock}
    if not ports:
        fail("%s has no port table" % path)
        return None
    return ports


# checks

def check_pins(level, lef, views, spec):
    for corner, view in views.items():
        mismatches = 0
        for pin in sorted(set(lef) | set(view["pins"])):
            if pin not in view["pins"]:
                fail("%s %s: pin %s of the LEF is missing from the Liberty" % (level, corner, pin))
            elif pin not in lef:
                fail("%s %s: pin %s is not in the LEF" % (level, corner, pin))
            elif lef[pin] != view["pins"][pin]:
                fail("%s %s: pin %s is an %s in the LEF and an %s in the Liberty" % (
                    level, corner, pin, lef[pin], view["pins"][pin]))
            else:
                continue
            mismatches += 1
        if not mismatches:
            print("%s %s: %d signal pins agree with the LEF in name and direction" % (level, corner, len(lef)))
    if spec is None:
        return
    expected = {}
    for name, port in spec.items():
        for pin in bits(name, port["width"]):
            expected[pin] = port["direction"]
    wrong = [pin for pin in sorted(set(expected) | set(lef)) if expected.get(pin) != lef.get(pin)]
    for pin in wrong:
        fail("%s: pin %s is %s in the interface specification and %s in the LEF" % (
            level, pin, expected.get(pin, "absent"), lef.get(pin, "absent")))
    if not wrong:
        print("%s: the LEF holds the %d ports of the interface specification" % (level, len(spec)))


def insertion_delay(view, clock):
    tree = view["tree"][clock]
    shortest = min(table.extremes(None)[0] for table in tree["min_clock_tree_path"])
    longest = max(table.extremes(None)[1] for table in tree["max_clock_tree_path"])
    return (shortest + longest) / 2.0


def edge_time(kind, period):
    return 0.0 if kind.endswith("rising") or kind == "rising_edge" else period / 2.0


# A port meets its budget when its setup or clock-to-output arc, with the
# outside delay and the setup uncertainty, fits between launch and capture,
# and its hold arc does so with the minimum delay and the hold uncertainty.
# Times count from the clock edge at the block's pin (Plan, Port budgets), or
# with --reference registers from that edge plus the view's insertion delay,
# where the top's tree delivers a partition's clock (Plan, Clock tree).
def judge_port(pins, arcs, direction, clock, budget, launch, reference, loads):
    period = clock["period"]
    low, high = budget
    setup = hold = None
    for pin in pins:
        for arc in arcs.get(pin, []):
            load = load_of(loads, pin) if direction == "output" else None
            for table in arc["tables"]:
                try:
                    shortest, longest = table.extremes(load)
                except ValueError as error:
                    fail("%s, %s arc: %s" % (pin, arc["type"], error))
                    continue
                edge = edge_time(arc["type"], period)
                if direction == "input" and arc["type"] in SETUP_TYPES:
                    capture = edge if edge > launch else edge + period
                    limit = capture - launch - high - clock["setup"] - reference
                    candidate = (limit - longest, longest, limit, pin)
                    setup = min(setup, candidate) if setup else candidate
                elif direction == "input" and arc["type"] in HOLD_TYPES:
                    capture = edge if edge <= launch else edge - period
                    limit = launch + low - capture - clock["hold"] + reference
                    candidate = (limit - longest, longest, limit, pin)
                    hold = min(hold, candidate) if hold else candidate
                elif direction == "output" and arc["type"] in OUTPUT_TYPES:
                    limit = period - edge - high - clock["setup"] + reference
                    candidate = (limit - longest, longest, limit, pin)
                    setup = min(setup, candidate) if setup else candidate
                    limit = 0.0 - edge - low + clock["hold"] + reference
                    candidate = (shortest - limit, shortest, limit, pin)
                    hold = min(hold, candidate) if hold else candidate
                else:
                    fail("%s: a %s arc at an %s is not read" % (pin, arc["type"], direction))
    return setup, hold


def port_groups(pins):
    groups = {}
    for pin in sorted(pins, key=lambda name: (base_name(name), len(name), name)):
        groups.setdefault(base_name(pin), []).append(pin)
    return groups


def check_budgets(level, views, clocks, budgets, static, named_static, spec, loads, launch_fall, reference_kind):
    level_clocks = sorted({entry["name"] for entry in clocks if in_mode(entry)})
    first = views[CORNERS[0]]
    groups = port_groups(first["pins"])
    judged = {}
    for name, pins in groups.items():
        direction = first["pins"][pins[0]]
        if set(pins) & first["clocks"]:
            print("%s %-16s clock" % (level, name))
            continue
        if name in static:
            if any(first["arcs"].get(pin) for pin in pins):
                fail("%s: %s is held constant in functional operation and still has arcs" % (level, name))
            else:
                print("%s %-16s held constant in functional operation, no arcs" % (level, name))
            continue
        if spec is not None:
            clock_name = spec.get(name, {}).get("clock")
            if clock_name is None:
                print("%s %-16s no clock in the interface specification" % (level, name))
                continue
        elif len(level_clocks) == 1:
            clock_name = level_clocks[0]
        else:
            fail("%s: %s has no clock, because the level has %d in %s mode and no port table names one" % (
                level, name, len(level_clocks), VIEW_MODE))
            continue
        clock = clock_of(clocks, clock_name)
        if clock is None:
            fail("%s: %s is on %s, which has no period in %s mode" % (level, name, clock_name, VIEW_MODE))
            continue
        side = "input" if direction == "input" else "output"
        budget = budget_of(budgets, name, side, clock["period"])
        if budget is None:
            fail("%s: %s has no %s budget" % (level, name, side))
            continue
        judged[name] = (pins, direction, clock_name, clock, budget)

    for entry in budgets:
        if in_mode(entry) and any(key in entry for key in ("input_ns", "output_ns", "input_pct", "output_pct")):
            if not any(fnmatch.fnmatchcase(name, entry["name"]) for name in groups):
                fail("%s: the budget for %s matches no port" % (level, entry["name"]))
    for name in sorted(named_static - set(groups)):
        fail("%s: %s is held constant but is no port" % (level, name))

    tightest = {}
    for corner in CORNERS:
        view = views[corner]
        delays = {}
        for clock_name in level_clocks:
            if set(view["tree"].get(clock_name, {})) == TREE_TYPES:
                delays[clock_name] = insertion_delay(view, clock_name)
                print("%s %s: %s insertion delay %.3f ns" % (level, corner, clock_name, delays[clock_name]))
        for name, (pins, direction, clock_name, clock, budget) in judged.items():
            foreign = sorted({arc["clock"] for pin in pins for arc in view["arcs"].get(pin, [])} - {clock_name})
            if foreign:
                fail("%s %s: %s has arcs to %s besides its clock %s" % (level, corner, name, ", ".join(foreign), clock_name))
            reference = 0.0
            if reference_kind == "registers":
                if clock_name not in delays:
                    fail("%s %s: clock %s has no clock-tree arcs" % (level, corner, clock_name))
                    continue
                reference = delays[clock_name]
            launch = clock["period"] / 2.0 if direction == "input" and clock_name in launch_fall else 0.0
            setup, hold = judge_port(pins, view["arcs"], direction, clock, budget, launch, reference, loads)
            label = "%s[%d:0]" % (name, len(pins) - 1) if len(pins) > 1 else name
            if setup is None or hold is None:
                fail("%s %s: %s has no %s arc to %s" % (
                    level, corner, label, "setup" if setup is None else "hold", clock_name))
                continue
            if direction == "input":
                text = "setup %7.3f <= %7.3f  hold %7.3f <= %7.3f" % (setup[1], setup[2], hold[1], hold[2])
            else:
                text = "c-q   %7.3f <= %7.3f  c-q  %7.3f >= %7.3f" % (setup[1], setup[2], hold[1], hold[2])
            misses = []
            sides = ("setup", "hold") if direction == "input" else ("clock to output", "output hold")
            for kind, side, result in zip(("setup", "hold"), sides, (setup, hold)):
                if result[0] < 0:
                    misses.append("%s %s: %s %s misses its budget by %.3f ns at %s" % (
                        level, corner, name, side, -result[0], result[3]))
                if (corner, kind) not in tightest or result[0] < tightest[(corner, kind)][0]:
                    tightest[(corner, kind)] = (result[0], result[3])
            print("%s %-5s %-24s %s  %s" % (level, corner, label, text, "miss" if misses else "ok"))
            for message in misses:
                fail(message)
    for (corner, side), (margin, pin) in sorted(tightest.items(), key=lambda item: CORNERS.index(item[0][0])):
        print("%s %s: tightest %s-side margin %.3f ns at %s" % (level, corner, side, margin, pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--limits", action="append", default=[])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--ports")
    parser.add_argument("--static", action="append", default=[])
    parser.add_argument("--launch-fall", action="append", default=[])
    parser.add_argument("--reference", choices=["pin", "registers"], default="pin")
    args = parser.parse_args()

    libs = dict(item.partition("=")[::2] for item in args.lib)
    if sorted(libs) != sorted(CORNERS):
        fail("need one Liberty for each of %s" % ", ".join(CORNERS))
    lef = read_lef(args.lef, args.level)
    views = {corner: read_liberty(path, args.level) for corner, path in libs.items()}
    clocks, budgets, static = read_limits(args.limits)
    if not budgets:
        fail("no port budgets in %s" % ", ".join(args.limits))
    spec = read_port_table(args.ports) if args.ports else None
    loads = read_loads(args.sdc)

    if lef is not None and all(views.get(corner) for corner in CORNERS):
        check_pins(args.level, lef, views, spec)
        check_budgets(args.level, views, clocks, budgets, static | set(args.static), set(args.static), spec,
                      loads, set(args.launch_fall), args.reference)

    if failures:
        print("FAIL: %s views, %d findings, the first: %s" % (args.level, len(failures), failures[0]))
        return 1
    print("PASS: %s views agree with the LEF and meet every port budget at %s" % (args.level, ", ".join(CORNERS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
