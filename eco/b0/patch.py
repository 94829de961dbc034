#!/usr/bin/env python3
"""Functional patch that takes the A0 layout netlist to the B0 synthesized netlist."""

import argparse
import random
import re
import sys
from collections import defaultdict

STATE = re.compile(r"^(sg13g2_s?dfr|sg13g2_sdfbbp|sg13g2_dl[lh]|sg13g2_s?lgcp|RM_)")
PASSING = re.compile(r"^(assign|sg13g2_buf|sg13g2_dlygate)")


def holds_state(master):
    return bool(STATE.match(master))


def read_liberty(path):
    outputs = defaultdict(dict)
    cell = None
    pin = None
    direction = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            pin = None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match and cell:
            pin = match.group(1)
            direction = None
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            direction = match.group(1)
            if direction == "output":
                outputs[cell][pin] = None
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and pin and direction == "output":
            outputs[cell][pin] = compile_function(match.group(1))
    return outputs


def compile_function(text):
    if "IQ" in text or "int_" in text:
        return None
    if text.strip() in ("0", "1"):
        constant = int(text.strip())
        return lambda v, mask: mask if constant else 0
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval("lambda v, mask: (" + expression + ") & mask")


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        current += character
    if current.strip():
        parts.append(current)
    return parts


class Netlist:
    def __init__(self, library):
        self.library = library
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = []
        self.outputs = []
        self.widths = {}

    def copy(self):
        other = Netlist(self.library)
        other.cells = dict(self.cells)
        other.driver = dict(self.driver)
        other.loads = defaultdict(list, {net: list(loads) for net, loads in self.loads.items()})
        other.inputs, other.outputs, other.widths = self.inputs, self.outputs, self.widths
        return other

    def name(self, token):
        token = token.strip()
        return token[1:].strip() if token.startswith("\\") else token

    def bits(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            return [bit for part in split_top(text[1:-1]) for bit in self.bits(part)]
        match = re.match(r"^(\d+)'([bh])([0-9a-fA-F]+)$", text)
        if match:
            value = int(match.group(3), 2 if match.group(2) == "b" else 16)
            return ["1'b%d" % ((value >> i) & 1) for i in reversed(range(int(match.group(1))))]
        name = self.name(text)
        match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
        if match and not text.startswith("\\"):
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        elif name in self.widths:
            high, low = self.widths[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        names = r"((?:\\\S+|\w+)(?:\s*,\s*(?:\\\S+|\w+))*)"

        for match in re.finditer(r"\b(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?" + names + r"\s*;", text):
            for token in match.group(5).split(","):
                if match.group(2):
                    self.widths[self.name(token)] = (int(match.group(3)), int(match.group(4)))
        for match in re.finditer(r"\b(input|output)\s+(\[\d+:\d+\]\s+)?" + names + r"\s*;", text):
            ports = self.inputs if match.group(1) == "input" else self.outputs
            for token in match.group(3).split(","):
                ports.extend(self.bits(token))

        for match in re.finditer(r"\bassign\s+(.*?)\s*=\s*(.*?)\s*;", text, re.S):
            for target, source in zip(self.bits(match.group(1)), self.bits(match.group(2))):
                self.add("assign_%d" % len(self.cells), "assign", {"A": source, "X": target})

        for match in re.finditer(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.S):
            master, name, body = match.group(1), self.name(match.group(2)), match.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(", body):
                end = pin.end()
                depth = 1
                while depth:
                    depth += {"(": 1, ")": -1}.get(body[end], 0)
                    end += 1
                bits = self.bits(body[pin.end():end - 1])
                if len(bits) == 1:
                    pins[pin.group(1)] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin.group(1), index)] = bit
            self.add(name, master, pins)
        return self

    def is_output(self, master, pin):
        if master == "assign":
            return pin == "X"
        if master.startswith("RM_"):
            return "DOUT" in pin
        return pin in self.library[master]

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if not self.is_output(master, pin)}

    def add(self, name, master, pins):
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if self.is_output(master, pin):
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def move(self, name, pin, net):
        master, pins = self.cells[name]
        old = pins[pin]
        self.cells[name] = (master, dict(pins, **{pin: net}))
        self.loads[old].remove((name, pin))
        self.loads[net].append((name, pin))

    def registers(self):
        return {name: cell for name, cell in self.cells.items() if holds_state(cell[0]) and not cell[0].startswith("RM_")}

    def endpoints(self):
        points = []
        for name, (master, pins) in self.cells.items():
            if master.startswith("RM_"):
                points.extend(((name, pin), net) for pin, net in pins.items()
                              if not self.is_output(master, pin) and "CLK" not in pin)
            elif holds_state(master):
                points.extend(((name, pin), pins[pin]) for pin in ("D", "RESET_B", "SET_B", "GATE") if pin in pins)
        points.extend((("port", port), port) for port in self.outputs)
        return points

    def fanout(self, start):
        reached = set()
        stack = [start]
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, pin in self.loads.get(net, []):
                master, pins = self.cells[name]
                if not holds_state(master):
                    stack.extend(n for p, n in pins.items() if self.is_output(master, p))
        return reached


class Simulation:
    """Values of every net as bit-parallel patterns, from the values of the state and ports."""

    def __init__(self, netlist, anchors, mask):
        self.netlist = netlist
        self.anchors = anchors
        self.mask = mask
        self.values = {"1'b0": 0, "1'b1": mask}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.anchors.get(("port", current), 0)
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.cells[name]
            if holds_state(master):
                self.values[current] = self.anchors.get((name, pin), 0)
                stack.pop()
                continue
            inputs = self.netlist.inputs_of(name)
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                if len(stack) > len(self.netlist.cells):
                    sys.exit("patch: combinational loop through %s" % current)
                stack.extend(missing)
                continue
            function = (lambda v, mask: v["A"]) if master == "assign" else self.netlist.library[master][pin]
            self.values[current] = function({p: self.values[n] for p, n in inputs.items()}, self.mask)
            stack.pop()
        return self.values[net]

    def table(self):
        nets = defaultdict(list)
        for net in self.netlist.driver:
            if not net.startswith("1'b"):
                nets[self.value(net)].append(net)
        return nets


class Patch:
    def __init__(self, a0, b0, changed, inserted, patterns):
        self.a0 = a0
        self.b0 = b0
        self.inserted = inserted
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.new_registers = sorted(name for name in b0.registers() if changed.search(name))
        if not self.new_registers:
            sys.exit("patch: no B0 register is new")
        self.renamed = self.pair_registers(changed)
        self.added = []
        self.moved = []
        self.count = 0

        # Random values of the state and the inputs, shared by both netlists
        random.seed(1)
        anchors = {("port", port): random.getrandbits(patterns) for port in b0.inputs}
        for name, (master, pins) in b0.cells.items():
            if holds_state(master):
                for pin in pins:
                    if b0.is_output(master, pin):
                        anchors[(name, pin)] = random.getrandbits(patterns)
        self.anchors = anchors
        self.b0_values = Simulation(b0, anchors, self.mask)
        quiet = dict(anchors)
        for name in self.new_registers:
            quiet[(name, "Q")] = 0
        self.b0_quiet = Simulation(b0, quiet, self.mask)

    def pair_registers(self, changed):
        # Registers named by number differ between the two netlists. They are
        # paired by the net on their D pin, else in the order of their numbers.
        a0_registers = self.a0.registers()
        b0_registers = self.b0.registers()
        number = lambda name: int(re.sub(r"\D", "", name) or 0)
        a0_left = sorted(set(a0_registers) - set(b0_registers), key=number)
        b0_left = sorted((n for n in set(b0_registers) - set(a0_registers) if not changed.search(n)), key=number)
        renamed = {}
        for name in list(b0_left):
            partners = [a for a in a0_left if a0_registers[a][1].get("D") == b0_registers[name][1].get("D")]
            if len(partners) == 1:
                renamed[partners[0]] = name
                a0_left.remove(partners[0])
                b0_left.remove(name)
        if len(a0_left) != len(b0_left):
            sys.exit("patch: registers %s and %s cannot be paired" % (a0_left, b0_left))
        renamed.update(zip(a0_left, b0_left))
        return renamed

    def patched(self):
        netlist = self.a0.copy()
        for name, master, pins in self.added:
            netlist.add(name, master, {pin: connection[1] for pin, connection in pins.items() if connection})
        for name, pin, connection in self.moved:
            netlist.move(name, pin, connection[1])
        anchors = dict(self.anchors)
        for old, new in self.renamed.items():
            for pin in ("Q", "Q_N"):
                if (new, pin) in anchors:
                    anchors[(old, pin)] = anchors[(new, pin)]
        return netlist, Simulation(netlist, anchors, self.mask)

    def reliable(self, value):
        ones = bin(value).count("1")
        return 16 <= ones <= self.patterns - 16

    def known(self, value, table):
        return self.reliable(value) and value in table

    def reached(self, netlist, start):
        found = set()
        for net in netlist.fanout(start):
            for name, pin in netlist.loads.get(net, []):
                if holds_state(netlist.cells[name][0]):
                    found.add((self.renamed.get(name, name), pin))
            if net in netlist.outputs:
                found.add(("port", net))
        return found

    def copy(self, net, netlist, table, memo, banned=frozenset()):
        """A connection for a B0 net: A0 nets of the same function, or the B0 gates copied."""
        if net in memo:
            return memo[net]
        if net.startswith("1'b"):
            memo[net] = ["const", net]
            return memo[net]
        driver = self.b0.driver.get(net)
        if driver and driver[0] in self.new_registers:
            memo[net] = ["new", net]
            return memo[net]
        value = self.b0_values.value(net)
        usable = [n for n in table.get(value, []) if n not in banned] if self.reliable(value) else []
        if usable:
            roots = sorted(self.roots(netlist, usable))
            memo[net] = ["a0"] + roots + sorted(set(usable) - set(roots))
            return memo[net]
        if driver is None:
            memo[net] = ["a0", net]
            return memo[net]
        name, pin = driver
        master, pins = self.b0.cells[name]
        if PASSING.match(master):
            memo[net] = self.copy(pins["A"], netlist, table, memo, banned)
            return memo[net]
        if holds_state(master):
            sys.exit("patch: B0 net %s comes from %s, which A0 lacks" % (net, name))
        self.count += 1
        cell = "eco_b0_cell_%d" % self.count
        output = "eco_b0_net_%d" % self.count
        connections = {}
        for p, n in pins.items():
            if self.b0.is_output(master, p):
                connections[p] = ["new", output] if p == pin else None
            else:
                connections[p] = self.copy(n, netlist, table, memo, banned)
        self.added.append((cell, master, connections))
        memo[net] = ["new", output]
        return memo[net]

    def roots(self, netlist, nets):
        members = set(nets)
        roots = []
        for net in nets:
            name, pin = netlist.driver[net]
            master = netlist.cells[name][0]
            if not PASSING.match(master) or netlist.inputs_of(name)["A"] not in members:
                roots.append(net)
        return roots

    def mismatches(self, netlist, values):
        differ = []
        names = {new: old for old, new in self.renamed.items()}
        for (name, pin), net in self.b0.endpoints():
            if name in self.new_registers:
                continue
            if name == "port":
                if re.search(self.inserted, pin):
                    continue
                a0_net = net
            else:
                a0_name = names.get(name, name)
                if a0_name not in netlist.cells:
                    sys.exit("patch: B0 endpoint %s has no A0 cell" % name)
                a0_net = netlist.cells[a0_name][1].get(pin)
            if self.b0_values.value(net) != values.value(a0_net):
                differ.append((name, pin, net))
        return differ

    def rewiring_points(self, table, differ):
        # The B0 nets nearest the new state whose function, with that state
        # at zero, is an A0 net's: that A0 net then takes the B0 function.
        points = []
        seen = set()
        for name, pin, start in differ:
            stack = [start]
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if self.known(self.b0_values.value(net), table):
                    continue
                driver = self.b0.driver.get(net)
                inputs = []
                if driver and not holds_state(self.b0.cells[driver[0]][0]):
                    inputs = list(self.b0.inputs_of(driver[0]).values())
                changed = [n for n in inputs if not self.known(self.b0_values.value(n), table)]
                stack.extend(changed)
                if any(self.known(self.b0_quiet.value(n), table) for n in changed):
                    continue
                quiet = self.b0_quiet.value(net)
                if self.known(quiet, table):
                    points.extend((net, a0_net) for a0_net in table[quiet] if (net, a0_net) not in points)
        return points

    def rewire(self, netlist, table, b0_net, a0_net):
        # The copy must not read anything behind the net that it replaces.
        source = self.copy(b0_net, netlist, table, {}, frozenset(netlist.fanout(a0_net)))

        # A load moves only where every register that it reaches is reached by
        # the B0 net as well. Other loads keep the A0 function.
        wanted = self.reached(self.b0, b0_net)
        for name, pin in list(netlist.loads[a0_net]):
            if name.startswith("eco_b0_") or name in self.new_registers:
                continue
            master, pins = netlist.cells[name]
            if holds_state(master):
                reaches = {(self.renamed.get(name, name), pin)}
            else:
                reaches = set()
                for p, n in pins.items():
                    if netlist.is_output(master, p):
                        reaches |= self.reached(netlist, n)
            if reaches <= wanted:
                self.moved.append((name, pin, source))
                print("  %s/%s takes the B0 function of %s" % (name, pin, b0_net))
            elif reaches & wanted:
                sys.exit("patch: %s/%s reaches registers inside and outside the change" % (name, pin))

    def run(self):
        # New registers and their input cones
        netlist, values = self.patched()
        table = values.table()
        memo = {}
        for name in self.new_registers:
            master, pins = self.b0.cells[name]
            connections = {}
            for pin, net in pins.items():
                if self.b0.is_output(master, pin):
                    connections[pin] = ["new", net]
                elif pin == "CLK":
                    connections[pin] = ["clock", net]
                else:
                    connections[pin] = self.copy(net, netlist, table, memo)
            self.added.append((name, master, connections))

        # Old logic that reads the new state
        for round_number in range(1, 8):
            netlist, values = self.patched()
            differ = self.mismatches(netlist, values)
            if not differ:
                return
            print("round %d: %d endpoints differ" % (round_number, len(differ)))
            for name, pin, net in differ[:10]:
                print("  %s/%s" % (name, pin))
            table = values.table()
            points = self.rewiring_points(table, differ)
            if not points:
                sys.exit("patch: no rewiring point found")
            for b0_net, a0_net in points:
                self.rewire(netlist, table, b0_net, a0_net)
        sys.exit("patch: endpoints still differ after seven rounds")

    def write(self, path, sources):
        braced = lambda items: " ".join("{%s}" % item for item in items)
        with open(path, "w") as out:
            out.write("# Generated by eco/b0/patch.py from %s and %s\n" % sources)
            out.write("set patch_registers {\n")
            for name in self.new_registers:
                out.write("  {%s}\n" % name)
            out.write("}\n")
            out.write("set patch_cells {\n")
            for name, master, pins in self.added:
                connections = " ".join("%s {%s}" % (pin, braced(c)) for pin, c in pins.items() if c)
                out.write("  {{%s} %s {%s}}\n" % (name, master, connections))
            out.write("}\n")
            out.write("set patch_moves {\n")
            for name, pin, connection in self.moved:
                out.write("  {{%s} %s {%s}}\n" % (name, pin, braced(connection)))
            out.write("}\n")
        print("patch: %d registers, %d gates, %d pins moved" % (
            len(self.new_registers), len(self.added) - len(self.new_registers), len(self.moved)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--a0", required=True, help="netlist of the A0 layout")
    parser.add_argument("--b0", required=True, help="synthesized B0 netlist")
    parser.add_argument("--changed", required=True, help="pattern of the new registers' names")
    parser.add_argument("--inserted", default="^scan_out", help="output ports that scan insertion rewired")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    a0 = Netlist(library).read(arguments.a0)
    b0 = Netlist(library).read(arguments.b0)
    patch = Patch(a0, b0, re.compile(arguments.changed), arguments.inserted, arguments.patterns)
    patch.run()
    patch.write(arguments.out, (arguments.a0, arguments.b0))


if __name__ == "__main__":
    main()
