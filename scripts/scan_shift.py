#!/usr/bin/env python3

import argparse
import re
import sys

CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[hl]")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
AND2 = re.compile(r"^sg13g2_and2_\d+$")
# the port that holds scan mode, which may gate a chain's way out
SCAN_MODE = "scan_mode"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_statements(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError("cannot read %s: %s" % (path, error))
    statement = []
    for token in tokens(text):
        if token == "endmodule":
            yield ["endmodule"]
            statement = []
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError("%s ends inside a statement" % path)


def expression_bits(module, items):
    if items and items[0] == "{":
        if items[-1] != "}":
            raise NetlistError("%s: unclosed concatenation" % module.name)
        bits = []
        depth = 0
        part = []
        for item in items[1:-1]:
            if item == "," and depth == 0:
                bits.extend(expression_bits(module, part))
                part = []
                continue
            if item in ("{", "["):
                depth += 1
            elif item in ("}", "]"):
                depth -= 1
            part.append(item)
        bits.extend(expression_bits(module, part))
        return bits
    if len(items) == 1:
        name = items[0]
        match = re.match(r"^(\d+)'[bB]([01]+)$", name)
        if match:
            return ["1'b" + bit for bit in match.group(2).rjust(int(match.group(1)), "0")]
        if name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
        return [name]
    if len(items) == 4 and items[1] == "[" and items[3] == "]":
        return ["%s[%s]" % (items[0], items[2])]
    if len(items) == 6 and items[1] == "[" and items[3] == ":" and items[5] == "]":
        msb, lsb = int(items[2]), int(items[4])
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (items[0], bit) for bit in range(msb, lsb + step, step)]
    raise NetlistError("%s: cannot read expression %s" % (module.name, " ".join(items)))


def declare(module, statement):
    kind = statement[0]
    rest = statement[1:]
    width = None
    if rest and rest[0] == "[":
        width = (int(rest[1]), int(rest[3]))
        rest = rest[5:]
    for name in [item for item in rest if item != ","]:
        if width:
            module.widths[name] = width
        if kind in ("input", "output", "inout"):
            module.ports[name] = kind


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in read_statements(path):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                raise NetlistError("%s: statement outside a module: %s" % (path, " ".join(statement[:6])))
            elif head in ("input", "output", "inout", "wire"):
                declare(module, statement)
            elif head == "assign":
                equal = statement.index("=")
                left = expression_bits(module, statement[1:equal])
                right = expression_bits(module, statement[equal + 1:])
                if len(left) != len(right):
                    raise NetlistError("%s: assign of unequal widths" % module.name)
                module.aliases.extend(zip(left, right))
            elif len(statement) > 3 and statement[2] == "(":
                master, name = statement[0], statement[1]
                pins = {}
                index = 3
                while index < len(statement) - 1:
                    if statement[index] == ",":
                        index += 1
                        continue
                    if statement[index] != "." or statement[index + 2] != "(":
                        raise NetlistError("%s: cannot read pins of %s" % (module.name, name))
                    pin = statement[index + 1]
                    depth = 0
                    end = index + 2
                    while True:
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            depth -= 1
                        if depth == 0:
                            break
                        end += 1
                    pins[pin] = statement[index + 3:end]
                    index = end + 1
                module.instances[name] = (master, pins)
            else:
                raise NetlistError("%s: cannot read statement %s" % (module.name, " ".join(statement[:6])))
    return modules


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}
        for module in modules.values():
            self.connect(module)

    def pin_direction(self, master, pin):
        base = pin.split("[")[0]
        if master in self.modules:
            return self.modules[master].ports.get(base)
        return "output" if base in CELL_OUTPUTS else "input"

    def connect(self, module):
        for left, right in module.aliases:
            module.join(left, right)
        module.sinks = {}
        module.drivers = {}
        module.pin_nets = {}
        for name, (master, pins) in module.instances.items():
            for pin, items in pins.items():
                bits = expression_bits(module, items) if items else []
                if master in self.modules:
                    width = self.modules[master].widths.get(pin)
                    if width:
                        msb, lsb = width
                        if len(bits) != abs(msb - lsb) + 1:
                            raise NetlistError("%s: %s.%s has %d bits" % (module.name, name, pin, len(bits)))
                        step = -1 if msb >= lsb else 1
                        names = ["%s[%d]" % (pin, bit) for bit in range(msb, lsb + step, step)]
                    else:
                        names = [pin]
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = ["%s[%d]" % (pin, bit) for bit in range(len(bits) - 1, -1, -1)]
                for pin_name, bit in zip(names, bits):
                    net = module.find(bit)
                    module.pin_nets[(name, pin_name)] = net
                    if self.pin_direction(master, pin_name) == "output":
                        module.drivers[net] = (name, pin_name)
                    else:
                        module.sinks.setdefault(net, []).append((name, pin_name))
        module.port_nets = {}
        for port, direction in module.ports.items():
            for bit in expression_bits(module, [port]):
                net = module.find(bit)
                module.port_nets[bit] = net
                if direction == "input":
                    module.drivers[net] = ("", bit)
                else:
                    module.sinks.setdefault(net, []).append(("", bit))

    def next_elements(self, module, net):
        found = []
        seen = set()
        pending = [(net, False)]
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in module.sinks.get(current, []):
                if inst == "":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted))
                    continue
                master = module.instances[inst][0]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", inst, inverted))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", inst, inverted))
                elif master in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (inst, pin), inverted))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((module.pin_nets.get((inst, "X")), inverted))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((module.pin_nets.get((inst, "Y")), not inverted))
                elif AND2.match(master) and pin in ("A", "B"):
                    other = module.pin_nets.get((inst, "B" if pin == "A" else "A"))
                    if self.clock_source(module, other) == SCAN_MODE:
                        pending.append((module.pin_nets.get((inst, "X")), inverted))
        return found

    def output_net(self, module, inst, pin):
        net = module.pin_nets.get((inst, pin))
        if net is None:
            raise NetlistError("%s: %s/%s is open" % (module.name, inst, pin))
        return net

    def clock_source(self, module, net, depth=0):
        driver = module.drivers.get(net)
        if driver is None or depth > 64:
            return "undriven"
        inst, pin = driver
        if inst == "":
            return pin
        master = module.instances[inst][0]
        if BUFFER.match(master) or INVERTER.match(master):
            return self.clock_source(module, module.pin_nets.get((inst, "A")), depth + 1)
        if CLOCK_GATE.match(master):
            return self.clock_source(module, module.pin_nets.get((inst, "CLK")), depth + 1)
        if MUX.match(master):
            return "mux(%s,%s)" % (self.clock_source(module, module.pin_nets.get((inst, "A0")), depth + 1),
                                   self.clock_source(module, module.pin_nets.get((inst, "A1")), depth + 1))
        return "%s/%s" % (inst, pin)

    def trace(self, module_name, chain):
        key = (module_name, chain)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        start = "scan_in[%d]" % chain
        end = "scan_out[%d]" % chain
        if start not in module.port_nets or end not in module.port_nets:
            raise NetlistError("%s has no port %s or %s" % (module_name, start, end))
        net = module.port_nets[start]
        result = {"flops": 0, "latches": 0, "inverted": False, "clocks": {}, "members": []}
        visited = set()
        while True:
            elements = self.next_elements(module, net)
            if len(elements) != 1:
                names = ", ".join(str(element[1]) for element in elements) or "nothing"
                raise NetlistError("%s chain %d: net %s after %d flops reaches %s" %
                                   (module_name, chain, net, result["flops"], names))
            kind, target, inverted = elements[0]
            result["inverted"] ^= inverted
            if kind == "port":
                if target != end:
                    raise NetlistError("%s chain %d ends at %s" % (module_name, chain, target))
                break
            if kind == "block":
                inst, pin = target
                inner_chain = int(pin[len("scan_in["):-1])
                if inner_chain != chain:
                    raise NetlistError("%s chain %d enters %s at %s" % (module_name, chain, inst, pin))
                master = module.instances[inst][0]
                inner = self.trace(master, inner_chain)
                result["flops"] += inner["flops"]
                result["latches"] += inner["latches"]
                result["inverted"] ^= inner["inverted"]
                clock = self.clock_source(module, module.pin_nets.get((inst, "clk_sample")))
                result["clocks"][clock] = result["clocks"].get(clock, 0) + inner["flops"]
                result["members"].append(inst)
                net = self.output_net(module, inst, "scan_out[%d]" % chain)
                continue
            if target in visited:
                raise NetlistError("%s chain %d loops at %s" % (module_name, chain, target))
            visited.add(target)
            if kind == "flop":
                result["flops"] += 1
                clock = self.clock_source(module, module.pin_nets.get((target, "CLK")))
                result["clocks"][clock] = result["clocks"].get(clock, 0) + 1
            else:
                result["latches"] += 1
            result["members"].append(target)
            net = self.output_net(module, target, "Q")
        self.chains[key] = result
        return result

    def scan_flops(self, module_name):
        module = self.modules[module_name]
        return {name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        design = Design(read_netlists(args.netlists))
        if args.top not in design.modules:
            raise NetlistError("no module %s in %s" % (args.top, " ".join(args.netlists)))
        failures = 0
        lines = []
        for chain in range(args.chains):
            result = design.trace(args.top, chain)
            clocks = ", ".join("%s %d" % item for item in sorted(result["clocks"].items()))
            print("chain %d: %d flops, %d lockup latches, %s, clocks: %s" %
                  (chain, result["flops"], result["latches"],
                   "inverted" if result["inverted"] else "not inverted", clocks))
            lines.append("+chain_length%d=%d" % (chain, result["flops"]))
            lines.append("+chain_inverted%d=%d" % (chain, int(result["inverted"])))
            if result["flops"] == 0:
                print("FAIL: chain %d holds no flop" % chain)
                failures += 1
        for name in sorted(design.modules):
            flops = design.scan_flops(name)
            if not flops or not any((name, chain) in design.chains for chain in range(args.chains)):
                continue
            stitched = set()
            for chain in range(args.chains):
                stitched.update(member for member in design.chains[(name, chain)]["members"] if member in flops)
            missing = sorted(flops - stitched)
            if missing:
                print("FAIL: %s: %d scan flops on no chain, first %s" % (name, len(missing), missing[0]))
                failures += 1
    except NetlistError as error:
        print("FAIL: %s" % error)
        return 1

    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
