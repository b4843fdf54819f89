#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists and a routed one.

Every register, macro input and output port whose fan-in cone differs between
the old and the new synthesis is an endpoint of the patch. Its cone is copied
from the new netlist, with the old design's register outputs and input ports
as its leaves, and the routed netlist loses every gate that then drives
nothing.
"""

import argparse
import random
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|s?dl|l?gcp|slgcp)")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
DIODE = re.compile(r"^sg13g2_antenna")
SCAN_PINS = ("SCD", "SCE")


def odb_name(token):
    """Netlist identifier to the name the layout database gives it."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


# Random leaves in blocks of different bias, so that wide comparisons such
# as an address of all ones are met too: each block takes its bits as the
# AND or the OR of a few uniform words.
BLOCK = 2048
BIASES = [(1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or"), (1, "and")]
PATTERNS = BLOCK * (len(BIASES) + 8)
MASK = (1 << PATTERNS) - 1


def leaf_word(key):
    """Random bits of one leaf; the last eight blocks give each leaf a bias of its own."""
    generator = random.Random(key)
    word = 0
    for index in range(len(BIASES) + 8):
        if index < len(BIASES):
            count, kind = BIASES[index]
        else:
            count, kind = generator.choice([(5, "and"), (1, "and"), (5, "or")])
        block = generator.getrandbits(BLOCK)
        for _ in range(count - 1):
            other = generator.getrandbits(BLOCK)
            block = block & other if kind == "and" else block | other
        word |= block << (index * BLOCK)
    return word


def read_functions(path):
    """Output pin functions of the library's cells as Python expressions."""
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and pin:
            text = found.group(1).strip()
            if text in ("0", "1"):
                text = "MASK" if text == "1" else "0"
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions.setdefault(macro, {})[pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|1'b[01]|\(|\)|\{|\}|,|;|\.")


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("wire", "input", "output", "endmodule", "module")):
                continue
            if statement.startswith("assign"):
                sys.exit(f"FAIL: {path}: assignments are not handled: {statement[:80]}")
            words = TOKEN.findall(statement)
            master, name = words[0], odb_name(words[1])
            pins = {}
            index = 2
            while index < len(words):
                if words[index] == ".":
                    pin = words[index + 1]
                    index += 3
                    bits = []
                    while words[index] != ")":
                        if words[index] not in "{},":
                            bits.append(odb_name(words[index]))
                        index += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for position, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                index += 1
            if master not in directions:
                sys.exit(f"FAIL: {path}: no LEF gives the pins of {master}")
            self.cells[name] = (master, pins)
        self.driver = {}
        self.loads = {}
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    sys.exit(f"FAIL: {path}: constant on {name}/{pin}")
                direction = directions[master].get(pin.split("[")[0] if pin not in directions[master] else pin)
                if direction is None:
                    sys.exit(f"FAIL: {path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"FAIL: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = directions

    def is_boundary(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or master.startswith("RM_")

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items()
                if self.directions[master].get(pin, self.directions[master].get(pin.split("[")[0])) != "OUTPUT"}

    def endpoints(self):
        """Register and macro inputs and output ports, each with its net."""
        found = {}
        for name in self.cells:
            if self.is_boundary(name):
                for pin, net in self.inputs_of(name).items():
                    found[(name, pin)] = net
        for port in self.outputs:
            found[("port", port)] = port
        return found

    def values(self, functions, leaf_value):
        """Bit-parallel simulation of every endpoint's cone from random leaves."""
        memo = {}

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                source = self.driver.get(current)
                if source is None:
                    memo[current] = 0
                    stack.pop()
                    continue
                name, pin = source
                if name == "port" or self.is_boundary(name):
                    memo[current] = leaf_value(name, pin)
                    stack.pop()
                    continue
                inputs = self.inputs_of(name)
                pending = [n for n in inputs.values() if n not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                master = self.cells[name][0]
                function = functions.get((master, pin))
                if function is None:
                    sys.exit(f"FAIL: the Liberty gives no function for {master}/{pin}")
                memo[current] = eval(function, {"MASK": MASK}, {p: memo[n] for p, n in inputs.items()}) & MASK
                stack.pop()
            return memo[net]

        return {key: value(net) for key, net in self.endpoints().items()}

    def cone(self, net, cells):
        stack = [net]
        while stack:
            current = stack.pop()
            source = self.driver.get(current)
            if source is None or source[0] == "port" or self.is_boundary(source[0]) or source[0] in cells:
                continue
            cells.add(source[0])
            stack.extend(self.inputs_of(source[0]).values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the start design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the start database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="cell library with the output functions")
    parser.add_argument("--frozen", help="sign-off settings that list the removed start cells")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)

    functions = read_functions(args.liberty)
    random_words = {}

    def leaf_value(name, pin):
        if pin == "Q_N":
            return ~leaf_value(name, "Q") & MASK
        key = f"{name}/{pin}"
        if key not in random_words:
            random_words[key] = leaf_word(key)
        return random_words[key]

    old_values = old.values(functions, leaf_value)
    new_values = new.values(functions, leaf_value)
    removed_endpoints = sorted(set(old_values) - set(new_values))
    removed_registers = sorted({name for name, _ in removed_endpoints if name != "port"})
    if removed_registers:
        sys.exit(f"FAIL: registers removed by the change are not handled: {' '.join(removed_registers)}")
    changed = sorted(key for key, value in new_values.items() if old_values.get(key) != value)
    new_registers = sorted({name for name, _ in changed if name != "port" and name not in old.cells})
    for name in new_registers:
        if name in routed.cells:
            sys.exit(f"FAIL: new register {name} is already in the routed netlist")

    # cones of the changed endpoints in the new netlist
    cone_cells = set()
    for key in changed:
        net = new.endpoints()[key] if key[0] != "port" else key[1]
        new.cone(net, cone_cells)

    # leaves: old registers' outputs and input ports, as the routed netlist has them
    def routed_leaf(net):
        name, pin = new.driver[net]
        if name == "port":
            routed_net = net
            while True:
                loads = routed.loads.get(routed_net, [])
                if len(loads) == 1 and BUFFER.match(routed.cells[loads[0][0]][0]):
                    outputs = [n for p, n in routed.cells[loads[0][0]][1].items() if p == "X"]
                    routed_net = outputs[0]
                    continue
                return routed_net
        if name in new_registers:
            return None
        if name not in routed.cells:
            sys.exit(f"FAIL: leaf {name}/{pin} of the patch is not in the routed netlist")
        routed_net = routed.cells[name][1].get(pin)
        if routed_net is None:
            sys.exit(f"FAIL: {name}/{pin} is not connected in the routed netlist")
        return routed_net

    new_nets = {}

    def patch_net(net):
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"FAIL: net {net} of the new netlist has no driver")
        if source[0] in cone_cells or source[0] in new_registers:
            if net not in new_nets:
                new_nets[net] = f"eco_net_{len(new_nets) + 1}"
            return new_nets[net]
        leaf = routed_leaf(net)
        return leaf

    added = []
    for name in sorted(cone_cells) + new_registers:
        master, pins = new.cells[name]
        cell_name = name if name in new_registers else f"eco_{name.strip('_')}"
        connections = []
        for pin, net in sorted(pins.items()):
            if name in new_registers and new.driver.get(net, ("", ""))[0] == "port" and \
                    not new.directions[master].get(pin) == "OUTPUT" and pin != "D":
                connections.append((pin, f"tree:{net}"))
                continue
            connections.append((pin, patch_net(net)))
        added.append((cell_name, master, connections))
    renamed = {name: (name if name in new_registers else f"eco_{name.strip('_')}") for name in cone_cells | set(new_registers)}

    reconnected = []
    for key in changed:
        name, pin = key
        if name == "port" or name in new_registers:
            if name == "port":
                sys.exit(f"FAIL: output port {pin} changes, which the patch does not handle")
            continue
        routed_pins = routed.cells.get(name, (None, {}))[1]
        if pin not in routed_pins:
            sys.exit(f"FAIL: {name}/{pin} is not in the routed netlist")
        reconnected.append((name, pin, routed_pins[pin], patch_net(new.endpoints()[key])))

    # gates of the routed netlist that drive nothing once the endpoints move
    moved = {(name, pin) for name, pin, _, _ in reconnected}
    load_count = {}
    for net, loads in routed.loads.items():
        load_count[net] = sum(1 for name, pin in loads
                              if (name, pin) not in moved and not DIODE.match(routed.cells[name][0]))
    for port in routed.outputs:
        load_count[port] = load_count.get(port, 0) + 1
    for _, _, connections in added:
        for _, net in connections:
            load_count[net] = load_count.get(net, 0) + 1
    removed = set()
    candidates = [routed.cells[name][1][pin] for name, pin in moved]
    while candidates:
        net = candidates.pop()
        if load_count.get(net, 0) > 0 or net not in routed.driver:
            continue
        name, _ = routed.driver[net]
        if name == "port" or name in removed or routed.is_boundary(name):
            continue
        master, pins = routed.cells[name]
        outputs = [n for p, n in pins.items() if directions[master].get(p) == "OUTPUT"]
        if any(load_count.get(n, 0) > 0 for n in outputs):
            continue
        removed.add(name)
        for n in routed.inputs_of(name).values():
            load_count[n] = load_count.get(n, 0) - 1
            candidates.append(n)
    dead_nets = set()
    for name in removed:
        master, pins = routed.cells[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                dead_nets.add(net)
    diodes = sorted(name for name, (master, pins) in routed.cells.items()
                    if DIODE.match(master) and all(net in dead_nets for net in pins.values()))

    with open(args.output, "w") as out:
        out.write("# generated by scripts/eco_patch.py from the synthesized netlists of the start\n")
        out.write("# design and of the changed RTL, and the netlist of the start database\n")
        out.write(f"# endpoints {len(changed)}, cells added {len(added)}, cells removed {len(removed) + len(diodes)}, "
                  f"pins reconnected {len(reconnected)}, nets added {len(new_nets)}\n")
        for key in changed:
            out.write(f"endpoint {key[0]} {key[1]}\n")
        for name in sorted(removed) + diodes:
            out.write(f"remove {name} {routed.cells[name][0]}\n")
        for net in sorted(new_nets.values(), key=lambda n: int(n.rsplit("_", 1)[1])):
            out.write(f"net {net}\n")
        for name, master, connections in added:
            kind = "register" if name in new_registers else "cell"
            out.write(f"{kind} {name} {master}\n")
            for pin, net in connections:
                out.write(f"  pin {pin} {net}\n")
        for name, pin, before, after in reconnected:
            out.write(f"reconnect {name} {pin} {before} {after}\n")
    if args.frozen:
        with open(args.frozen, "w") as out:
            out.write("# generated by scripts/eco_patch.py: the start cells that the patch removes\n")
            out.write("[frozen]\n")
            out.write("except = [\n")
            for name in sorted(removed) + diodes:
                out.write(f'  "{name}",\n')
            out.write("]\n")
            out.write('reason = "the functional ECO replaces the fan-in cones of the march engine\'s registers, '
                      'and these gates of the old cones then drive nothing"\n')
    print(f"patch: {len(changed)} endpoints, {len(added)} cells added ({len(new_registers)} registers), "
          f"{len(removed) + len(diodes)} removed, {len(reconnected)} pins reconnected, {len(new_nets)} nets added")


if __name__ == "__main__":
    main()
