#!/usr/bin/env python3
"""Functional patch of an ECO: the changed registers' cones of a new netlist, to copy into a routed one.

Both netlists are simulated on the same random states of their registers, input ports and tile outputs,
so that a net of either is known by its values (its signature). A register whose data input differs
between them, or that the routed netlist lacks, is changed. Each changed register's cone is copied from
the new netlist gate by gate, back to nets that the routed netlist already has with the same signature.
The random simulation only proposes the patch: the sign-off run's equivalence check proves the result.
"""

import argparse
import glob
import gzip
import random
import re
import sys

WIDTH = 65536
MASK = (1 << WIDTH) - 1


# Liberty functions

def liberty_cells(paths):
    """Each cell's output pins with their functions, and whether the cell holds state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        matches = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for number, match in enumerate(matches):
            name = match.group(1)
            if name in cells:
                continue
            body = text[match.end():matches[number + 1].start() if number + 1 < len(matches) else len(text)]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            outputs = {}
            starts = [pin for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)]
            for number, pin in enumerate(starts):
                chunk = body[pin.end():starts[number + 1].start() if number + 1 < len(starts) else len(body)]
                if not re.search(r"\bdirection\s*:\s*\"?output", chunk):
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = (sequential, outputs)
    return cells


def compile_function(text):
    """A liberty function as a Python expression over the dict v."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()} & M)"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(~{result} & M)"
        return result

    def product():
        result = primary()
        while peek() is not None and (peek() in "*&" or peek() == "!" or peek() == "(" or re.match(r"\w", peek())):
            if peek() in "*&":
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = f"({result} ^ {product()})"
        return result

    def expression():
        result = exclusive()
        while peek() is not None and peek() in "+|":
            take()
            result = f"({result} | {exclusive()})"
        return result

    code = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return eval(f"lambda v, M: {code}")


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def read_netlist(path, top):
    """Ports, bus widths and instances of one module: {name: (cell, {pin: [bit nets]})}."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise SystemExit(f"cones: no module {top} in {path}")
    tokens = [token for token in TOKEN.findall(text[start.start():text.index("endmodule", start.start())])
              if not token.startswith("//") and not token.startswith("/*")]
    ranges = {}
    directions = {}
    instances = {}
    assigns = []
    index = 0

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def declaration(keyword):
        nonlocal index
        index += 1
        width = None
        if tokens[index] == "[":
            high, low = int(tokens[index + 1]), int(tokens[index + 3])
            width = (high, low)
            index += 5
        while tokens[index] != ";":
            if tokens[index] != ",":
                ranges[name(tokens[index])] = width
                if keyword in ("input", "output"):
                    directions[name(tokens[index])] = keyword
            index += 1
        index += 1

    def bits(expression_tokens):
        result = []
        position = 0
        while position < len(expression_tokens):
            token = expression_tokens[position]
            if token in "{},":
                position += 1
                continue
            if re.match(r"\d+'", token):
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0]]
                number = int(value[1:].replace("_", ""), base)
                result.extend(f"const:{(number >> bit) & 1}" for bit in reversed(range(int(size))))
                position += 1
                continue
            net = name(token)
            if position + 1 < len(expression_tokens) and expression_tokens[position + 1] == "[":
                high = int(expression_tokens[position + 2])
                if expression_tokens[position + 3] == ":":
                    low = int(expression_tokens[position + 4])
                    result.extend(f"{net}[{bit}]" for bit in range(high, low - 1 if high >= low else low + 1,
                                                                    -1 if high >= low else 1))
                    position += 6
                else:
                    result.append(f"{net}[{high}]")
                    position += 4
                continue
            width = ranges.get(net)
            if width:
                high, low = width
                result.extend(f"{net}[{bit}]" for bit in range(high, low - 1 if high >= low else low + 1,
                                                                -1 if high >= low else 1))
            else:
                result.append(net)
            position += 1
        return result

    while tokens[index] != ";":
        index += 1
    index += 1
    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output", "wire", "inout"):
            declaration(token)
            continue
        if token == "assign":
            end = tokens.index(";", index)
            equal = tokens.index("=", index)
            assigns.append((bits(tokens[index + 1:equal]), bits(tokens[equal + 1:end])))
            index = end + 1
            continue
        cell = token
        instance = name(tokens[index + 1])
        if tokens[index + 2] != "(":
            raise SystemExit(f"cones: unread statement at {cell} {instance} in {path}")
        index += 3
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise SystemExit(f"cones: unread connection of {instance} in {path}")
            pin = tokens[index + 1]
            depth = 0
            position = index + 2
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            pins[pin] = bits(tokens[index + 3:position])
            index = position + 1
        if tokens[index + 1] != ";":
            raise SystemExit(f"cones: unread end of {instance} in {path}")
        index += 2
        instances[instance] = (cell, pins)
    ports = {}
    for port, direction in directions.items():
        ports[port] = (direction, bits([port]))
    return ports, instances, assigns


# Simulation

class Netlist:
    def __init__(self, path, top, library, sources):
        self.ports, self.instances, assigns = read_netlist(path, top)
        self.library = library
        self.driver = {}
        self.loads = {}
        self.alias = {}
        for left, right in assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        for instance, (cell, pins) in self.instances.items():
            outputs = self.outputs(cell)
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    net = self.alias.get(net, net)
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if pin in outputs:
                        self.driver[net] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
        self.sources = sources
        self.values = {}

    def outputs(self, cell):
        if cell not in self.library:
            return {pin for pin in ("out_valid", "out_data", "out_reliability", "scan_out")}
        return set(self.library[cell][1])

    def pin_net(self, instance, pin_bit):
        cell, pins = self.instances[instance]
        match = re.match(r"(\w+)\[(\d+)\]$", pin_bit)
        if pin_bit in pins:
            return self.alias.get(pins[pin_bit][0], pins[pin_bit][0])
        name, bit = match.group(1), int(match.group(2))
        nets = pins[name]
        net = nets[len(nets) - 1 - bit]
        return self.alias.get(net, net)

    def kind(self, instance):
        cell = self.instances[instance][0]
        if cell not in self.library:
            return "block"
        sequential, _ = self.library[cell]
        return "sequential" if sequential else "logic"

    def value(self, net):
        """The net's values, computed on demand without recursion."""
        net = self.alias.get(net, net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = self.sources.get(("port", current), self.sources.get(("undriven", current)))
                if self.values[current] is None:
                    self.values[current] = self.sources.setdefault(("undriven", current), random.getrandbits(WIDTH))
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell, pins = self.instances[instance]
            kind = self.kind(instance)
            if kind == "block":
                self.values[current] = self.sources.setdefault(("block", instance, pin), random.getrandbits(WIDTH))
                stack.pop()
                continue
            if kind == "sequential":
                state = self.sources.setdefault(("register", instance), random.getrandbits(WIDTH))
                self.values[current] = (~state & MASK) if pin in ("QN", "GCLK_N") else state
                stack.pop()
                continue
            function = self.library[cell][1][pin]
            inputs = {}
            waiting = False
            for name in re.findall(r"[A-Za-z_]\w*", function):
                input_net = self.alias.get(pins[name][0], pins[name][0])
                if input_net not in self.values:
                    stack.append(input_net)
                    waiting = True
                else:
                    inputs[name] = self.values[input_net]
            if waiting:
                continue
            self.values[current] = compiled(function)(inputs, MASK)
            stack.pop()
        return self.values[net]


FUNCTIONS = {}


def compiled(function):
    if function not in FUNCTIONS:
        FUNCTIONS[function] = compile_function(function)
    return FUNCTIONS[function]


# The patch

def is_repeater(cell):
    return re.match(r"(BUF|HB|INV|CKINV)", cell) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--top", default="decoder_top")
    parser.add_argument("--liberty", required=True, help="glob of the kit's Liberty files")
    parser.add_argument("--patch", required=True, help="patch file for the ECO script")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    library = liberty_cells(sorted(glob.glob(arguments.liberty)))
    sources = {}
    new = Netlist(arguments.new, arguments.top, library, sources)
    routed = Netlist(arguments.routed, arguments.top, library, sources)
    for netlist in (new, routed):
        for cell, pins in netlist.instances.values():
            if cell not in library and pins and not cell.startswith("decoder_tile"):
                raise SystemExit(f"cones: no Liberty function for {cell}")

    # Sources in a fixed order, so that a run repeats
    for port in sorted(new.ports):
        direction, nets = new.ports[port]
        if direction == "input":
            for net in nets:
                sources[("port", net)] = random.getrandbits(WIDTH)
    for instance in sorted(set(new.instances) | set(routed.instances)):
        netlist = new if instance in new.instances else routed
        if netlist.kind(instance) == "sequential":
            sources[("register", instance)] = random.getrandbits(WIDTH)
    for instance in sorted(new.instances):
        if new.kind(instance) == "block":
            for pin in sorted(new.instances[instance][1]):
                nets = new.instances[instance][1][pin]
                if pin in new.outputs(new.instances[instance][0]):
                    for bit in range(len(nets)):
                        pin_bit = pin if len(nets) == 1 else f"{pin}[{bit}]"
                        sources[("block", instance, pin_bit)] = random.getrandbits(WIDTH)

    # Registers by the function of their data input (D in function, SE held at 0)
    def data_pin(netlist, instance):
        cell = netlist.instances[instance][0]
        if not re.match(r"(DFFHQN|SDFH)", cell):
            return None
        return netlist.pin_net(instance, "D")

    changed = []
    added = []
    for instance in sorted(new.instances):
        if new.kind(instance) != "sequential":
            continue
        new_data = data_pin(new, instance)
        if new_data is None:
            continue
        if instance not in routed.instances:
            added.append(instance)
            continue
        routed_data = data_pin(routed, instance)
        if routed_data is None:
            raise SystemExit(f"cones: {instance} is no data flip-flop in the routed netlist")
        if new.value(new_data) != routed.value(routed_data):
            changed.append(instance)
    removed = [instance for instance in routed.instances
               if routed.kind(instance) == "sequential" and instance not in new.instances
               and re.match(r"(DFFHQN|SDFH)", routed.instances[instance][0])]
    if removed:
        raise SystemExit(f"cones: the change removes registers, which this script does not handle: {removed[:5]}")

    # Every routed net by its signature; nets a logic cell drives come first
    known = {}
    for net, (instance, pin) in sorted(routed.driver.items()):
        kind = routed.kind(instance)
        if kind == "sequential" and not re.match(r"(DFFHQN|SDFH|DFFASRHQN)", routed.instances[instance][0]):
            continue
        value = routed.value(net)
        if value in (0, MASK):
            continue
        rank = 1 if kind == "logic" and is_repeater(routed.instances[instance][0]) else 0
        entry = (rank, instance, pin)
        if value not in known or entry < known[value]:
            known[value] = entry

    clocks = {}
    for port in ("clk", "reg_clk"):
        clocks[new.value(port)] = port

    lines = [f"# Functional patch written by eco/cones.py from {arguments.new} and {arguments.routed}"]
    copied = {}
    new_nets = {}
    counts = {"cells": 0, "reused": 0}

    def reference(net):
        """The routed pin, port or new net that carries this net of the new netlist."""
        net = new.alias.get(net, net)
        if net in new_nets:
            return new_nets[net]
        if net.startswith("const:"):
            raise SystemExit(f"cones: a constant {net} feeds a changed cone; tie it in the RTL's synthesis")
        if net not in new.driver:
            if ("port", net) in sources:
                new_nets[net] = f"port {net}"
                return new_nets[net]
            raise SystemExit(f"cones: {net} has no driver in the new netlist")
        instance, pin = new.driver[net]
        kind = new.kind(instance)
        if kind == "block":
            new_nets[net] = f"pin {instance} {pin}"
            return new_nets[net]
        if kind == "sequential":
            if instance in added:
                new_nets[net] = f"pin {instance} {pin}"
            elif instance in routed.instances:
                new_nets[net] = f"pin {instance} {pin}"
            else:
                raise SystemExit(f"cones: {instance} is in neither netlist")
            return new_nets[net]
        value = new.value(net)
        if value in known:
            rank, routed_instance, routed_pin = known[value]
            counts["reused"] += 1
            new_nets[net] = f"pin {routed_instance} {routed_pin}"
            return new_nets[net]
        cell, pins = new.instances[instance]
        name = f"{arguments.prefix}_{len(copied)}"
        copied[instance] = name
        new_nets[net] = f"pin {name} {pin}"
        connections = []
        for input_pin in sorted(pins):
            if input_pin in new.outputs(cell):
                continue
            connections.append((input_pin, reference(pins[input_pin][0])))
        lines.append(f"cell {name} {cell}")
        for input_pin, source in connections:
            lines.append(f"connect {name} {input_pin} {source}")
        counts["cells"] += 1
        return new_nets[net]

    for instance in added:
        cell, pins = new.instances[instance]
        clock = clocks.get(new.value(new.pin_net(instance, "CLK")))
        if clock is None:
            raise SystemExit(f"cones: {instance} is clocked by neither clk nor reg_clk")
        lines.append(f"register {instance} {cell} {clock}")
    for instance in added + changed:
        lines.append(f"data {instance} {reference(new.pin_net(instance, 'D'))}")

    with open(arguments.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cones: {len(added)} registers added, {len(changed)} changed: {' '.join(changed)}")
    print(f"cones: {counts['cells']} cells copied, {counts['reused']} nets of the routed netlist reused")
    if not added and not changed:
        print("cones: the netlists have the same registers and functions", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
