#!/usr/bin/env python3

import argparse
import re
import sys

GATE = re.compile(r"^sg13g2_slgcp_")
CLOCK_MUX = re.compile(r"^sg13g2_mux2_")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv)_\d+$")
DATA_PASS = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")
FLOP = re.compile(r"^sg13g2_\w*df")
LATCH = re.compile(r"^sg13g2_dl[hl]")
MEMORY = re.compile(r"^RM_IHPSG13_")
# antenna diodes and fillers sit on routed nets without a function
PHYSICAL = re.compile(r"^sg13g2_(antennanp|fill|decap)")
# the last flop of a chain drives its scan output from its functional Q, so
# the scan ports are left out of the port registers
SCAN_PORT = re.compile(r"^scan_(in|out)\b")
SKIPPED_SECTIONS = {"SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                    "SCANCHAINS", "PROPERTYDEFINITIONS", "STYLES", "SLOTS", "PINPROPERTIES"}


class DefError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    design = {"name": None, "components": {}, "directions": {}, "nets": {}}
    declared = {}
    counted = {"COMPONENTS": 0, "PINS": 0, "NETS": 0}
    closed = set()
    section = None
    state = "outside"
    net = None
    group = None
    pin = None

    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design["name"] = words[1]
                elif words[0] in counted or words[0] in SKIPPED_SECTIONS:
                    section = words[0]
                    if section in counted:
                        if section in declared:
                            raise DefError("line %d: a second %s section" % (number, section))
                        try:
                            declared[section] = int(words[1])
                        except (IndexError, ValueError):
                            raise DefError("line %d: %s gives no count" % (number, section))
                continue

            if words[:2] == ["END", section]:
                if section == "NETS" and state != "outside":
                    raise DefError("line %d: net %s has no closing ;" % (number, net))
                closed.add(section)
                section = None
                continue
            if section in SKIPPED_SECTIONS:
                continue

            # name and master of each component
            if section == "COMPONENTS":
                if words[0] == "-":
                    if len(words) < 3:
                        raise DefError("line %d: component without a master" % number)
                    design["components"][unescape(words[1])] = words[2]
                    counted["COMPONENTS"] += 1
                continue

            # direction of each port
            if section == "PINS":
                if words[0] == "-" and len(words) > 1:
                    pin = unescape(words[1])
                    counted["PINS"] += 1
                if pin and "DIRECTION" in words[:-1]:
                    design["directions"][pin] = words[words.index("DIRECTION") + 1]
                continue

            # connections come ahead of the first option, wiring after it
            if state == "options":
                if words[0] == "-":
                    raise DefError("line %d: net %s has no closing ;" % (number, net))
                if line.rstrip().endswith(";"):
                    state = "outside"
                continue
            if state == "outside":
                if words[0] != "-" or len(words) < 2:
                    raise DefError("line %d: cannot parse in NETS: %s" % (number, line.strip()[:80]))
                net = unescape(words[1])
                if net in design["nets"]:
                    raise DefError("line %d: net %s given twice" % (number, net))
                design["nets"][net] = []
                counted["NETS"] += 1
                state = "connections"
                words = words[2:]
            for word in words:
                if group is not None:
                    if word == ")":
                        if len(group) == 2 or (len(group) == 4 and group[2] == "+"):
                            design["nets"][net].append((unescape(group[0]), unescape(group[1])))
                        else:
                            raise DefError("line %d: cannot parse connection ( %s ) of net %s"
                                           % (number, " ".join(group), net))
                        group = None
                    elif len(group) == 4:
                        raise DefError("line %d: unclosed connection in net %s" % (number, net))
                    else:
                        group.append(word)
                elif word == "(":
                    group = []
                elif word == "+":
                    state = "options"
                    break
                elif word == ";":
                    state = "outside"
                    break
                else:
                    raise DefError("line %d: cannot parse %r in net %s" % (number, word, net))
            if state == "options" and line.rstrip().endswith(";"):
                state = "outside"

    if section is not None:
        raise DefError("file ends inside %s" % section)
    for name in ("COMPONENTS", "NETS"):
        if name not in closed:
            raise DefError("no %s section" % name)
        if counted[name] != declared[name]:
            raise DefError("%s declares %d entries and holds %d" % (name, declared[name], counted[name]))
    return design


def register_name(instance):
    name = re.sub(r"\$_\w*$", "", instance)
    return re.sub(r"(\[\d+\])+$", "", name) or instance


def table(headers, rows):
    cells = [headers] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    numeric = [all(re.match(r"^-?[\d.]+%?$", row[i]) for row in cells[1:]) for i in range(len(headers))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        text = [c.rjust(w) if numeric[i] else c.ljust(w) for i, (c, w) in enumerate(zip(row, widths))]
        lines.append("  ".join(text).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def check(design):
    masters = design["components"]
    nets = design["nets"]
    faults = []
    notes = []

    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net
            if term[0] not in ("PIN", "*") and term[0] not in masters:
                faults.append("net %s names %s, which is no component" % (net, term[0]))
    if faults:
        return None, faults, notes

    def is_register(instance):
        master = masters.get(instance, "")
        return bool(FLOP.match(master) or LATCH.match(master))

    def is_clock_pin(instance, pin):
        master = masters.get(instance, "")
        if FLOP.match(master):
            return pin == "CLK"
        return bool(LATCH.match(master)) and pin in ("GATE", "GATE_N")

    def pass_output(instance):
        for pin in ("X", "Y"):
            if (instance, pin) in net_of:
                return instance, pin
        return None

    def fan_out(start, passes):
        sinks = []
        queue = [start]
        seen = {start}
        while queue:
            driver = queue.pop()
            for term in nets.get(net_of.get(driver), []):
                instance, pin = term
                if term == driver or term in seen:
                    continue
                seen.add(term)
                if instance != "PIN" and passes.match(masters.get(instance, "")) and pin == "A":
                    output = pass_output(instance)
                    if output and output not in seen:
                        seen.add(output)
                        queue.append(output)
                else:
                    sinks.append(term)
        return sinks

    def fan_in(start):
        sources = []
        queue = [start]
        seen = {start}
        while queue:
            for term in nets.get(net_of.get(queue.pop()), []):
                instance, pin = term
                if term in seen or instance == "PIN":
                    continue
                seen.add(term)
                master = masters.get(instance, "")
                if DATA_PASS.match(master) and pin in ("X", "Y") and (instance, "A") not in seen:
                    seen.add((instance, "A"))
                    queue.append((instance, "A"))
                elif is_register(instance) and pin in ("Q", "Q_N"):
                    sources.append(instance)
        return sources

    # functional gates and their banks
    gates = sorted(name for name, master in masters.items() if GATE.match(master))
    mux_gates = []
    banks = {}
    memories = []
    for gate in gates:
        sinks = fan_out((gate, "GCLK"), CLOCK_PASS)
        if any(CLOCK_MUX.match(masters.get(instance, "")) for instance, _ in sinks):
            mux_gates.append(gate)
            continue
        banks[gate] = []
        for instance, pin in sinks:
            master = masters.get(instance, "")
            if is_clock_pin(instance, pin):
                banks[gate].append(instance)
            elif MEMORY.match(master):
                memories.append((gate, instance, pin))
            elif PHYSICAL.match(master):
                continue
            elif instance == "PIN":
                faults.append("gated clock of %s leaves at port %s" % (gate, pin))
            else:
                faults.append("gated clock of %s reaches %s pin %s (%s)" % (gate, instance, pin, master or "?"))
        if not banks[gate] and not any(m[0] == gate for m in memories):
            faults.append("functional gate %s clocks no register" % gate)
    gated = {register: gate for gate, bank in banks.items() for register in bank}

    # port registers of the level
    undirected = [term[1] for term in net_of if term[0] == "PIN" and term[1] not in design["directions"]]
    if undirected:
        notes.append("ports without a direction are traced both ways (%d)" % len(undirected))
    input_registers = {}
    output_registers = {}
    for term in sorted(t for t in net_of if t[0] == "PIN" and not SCAN_PORT.match(t[1])):
        direction = design["directions"].get(term[1], "INOUT")
        if direction in ("INPUT", "INOUT"):
            for instance, pin in fan_out(term, DATA_PASS):
                if pin == "D" and is_register(instance):
                    input_registers.setdefault(instance, term[1])
        if direction in ("OUTPUT", "INOUT"):
            for instance in fan_in(term):
                output_registers.setdefault(instance, term[1])

    # registers at ports must take every edge
    for ports in (input_registers, output_registers):
        for register in sorted(ports):
            if register in gated:
                faults.append("port register %s (port %s) is clocked by functional gate %s"
                              % (register, ports[register], gated[register]))

    flops = [name for name, master in masters.items() if FLOP.match(master)]
    gated_flops = [name for name in gated if FLOP.match(masters[name])]
    summary = {
        "design": design["name"],
        "gates": len(banks),
        "mux_gates": len(mux_gates),
        "flops": len(flops),
        "gated_flops": len(gated_flops),
        "gated_latches": len(gated) - len(gated_flops),
        "input_registers": len(input_registers),
        "output_registers": len(output_registers),
        "port_registers": len(set(input_registers) | set(output_registers)),
        "banks": banks,
        "memories": memories,
    }
    return summary, faults, notes


def report(summary):
    lines = []
    share = 100.0 * summary["gated_flops"] / summary["flops"] if summary["flops"] else 0.0
    rows = [
        ("functional gates", summary["gates"]),
        ("clock mux gates", summary["mux_gates"]),
        ("gated flip-flops", summary["gated_flops"]),
        ("flip-flops", summary["flops"]),
        ("gated share", "%.1f%%" % share),
        ("port registers", summary["port_registers"]),
        ("from input ports", summary["input_registers"]),
        ("to output ports", summary["output_registers"]),
    ]
    if summary["gated_latches"]:
        rows.insert(3, ("gated latches", summary["gated_latches"]))
    lines.append("Clock gating of %s" % summary["design"])
    lines.append("")
    lines.append(table(["Item", "Count"], rows))

    registers = {}
    for gate, bank in summary["banks"].items():
        for instance in bank:
            entry = registers.setdefault(register_name(instance), [0, set()])
            entry[0] += 1
            entry[1].add(gate)
    if registers:
        lines.append("")
        lines.append(table(["Gated register", "Bits", "Gates"],
                           [(name, registers[name][0], len(registers[name][1])) for name in sorted(registers)]))

    sizes = sorted((len(bank), gate) for gate, bank in summary["banks"].items())
    if sizes:
        lines.append("")
        lines.append(table(["Bank", "Gate", "Registers"],
                           [("largest", sizes[-1][1], sizes[-1][0]), ("smallest", sizes[0][1], sizes[0][0])]))

    if summary["memories"]:
        lines.append("")
        lines.append(table(["Gate", "Gated macro", "Clock pin"], summary["memories"]))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--report", help="write the summary here as well")
    args = parser.parse_args()

    faults = []
    report_file = None
    if args.report:
        try:
            report_file = open(args.report, "w")
        except OSError as error:
            faults.append("cannot write %s: %s" % (args.report, error.strerror))

    summary, notes = None, []
    try:
        design = read_def(args.def_file)
        summary, found, notes = check(design)
        faults.extend(found)
    except OSError as error:
        faults.append("cannot read %s: %s" % (args.def_file, error.strerror))
    except (DefError, UnicodeDecodeError) as error:
        faults.append("cannot read %s: %s" % (args.def_file, error))

    lines = []
    if summary:
        lines.extend(report(summary))
        if summary["gates"] == 0:
            faults.insert(0, "no functional clock gate, so there is nothing to check")
    lines.append("")
    lines.extend("Note: " + note for note in notes)
    lines.extend("FAIL: " + fault for fault in faults)
    if faults:
        more = " and %d more" % (len(faults) - 1) if len(faults) > 1 else ""
        lines.append("check-gating: FAIL (%s%s)" % (faults[0], more))
    else:
        lines.append("check-gating: PASS")

    text = "\n".join(lines).lstrip("\n") + "\n"
    sys.stdout.write(text)
    if report_file:
        with report_file:
            report_file.write(text)
    return 1 if faults else 0

if __name__ == "__main__":
    sys.exit(main())
